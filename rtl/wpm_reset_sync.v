module wpm_reset_sync (
  input  wire clk,
  input  wire rst_pin_n,
  output wire reset
);

  reg meta_n;
  reg sync_n;

  always @(posedge clk) begin
    meta_n <= rst_pin_n;
    sync_n <= meta_n;
  end

  assign reset = ~sync_n;

endmodule
