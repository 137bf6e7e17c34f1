module wpm_sync (
  input  wire clk,
  input  wire reset,
  input  wire d,
  output wire q
);

  reg meta;
  reg sync;

  always @(posedge clk) begin
    if (reset) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= d;
      sync <= meta;
    end
  end

  assign q = sync;

endmodule
