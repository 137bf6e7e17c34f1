module wpm_line_buffer (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         write_grant,
  input  wire [4:0]   slice_bank,
  input  wire [39:0]  slice_row,
  input  wire [511:0] write_data,
  input  wire [63:0]  write_byte_en,

  input  wire         read_issue,
  input  wire         read_bank,
  input  wire [7:0]   read_row,

  input  wire         beat_issued,
  output wire [511:0] beat_data,
  output wire [63:0]  beat_byte_en
);

  // slices 0 to 3 carry data, slice 4 the byte enables
  localparam SLICES = 5;

  wire [1:0] bank_read;

  assign bank_read[0] = read_issue & ~read_bank;
  assign bank_read[1] = read_issue & read_bank;

  wire [575:0] slice_wdata = {write_byte_en, write_data};
  wire [575:0] slice_rdata;

  genvar s;

  generate
    for (s = 0; s < SLICES; s = s + 1) begin : slice
      localparam WIDTH = (s == 4) ? 64 : 128;

      wire [1:0] bank_write;
      wire [7:0] write_row = slice_row[8*s +: 8];

      assign bank_write[0] = write_grant & ~slice_bank[s];
      assign bank_write[1] = write_grant & slice_bank[s];

      // sram controls, one copy per slice
      reg  [7:0]       addr0;
      reg  [7:0]       addr1;
      reg  [1:0]       ce;
      reg  [1:0]       we;
      reg  [1:0]       read_active;
      reg              beat_read;
      reg  [WIDTH-1:0] rdata;
      wire [WIDTH-1:0] macro_rdata0;
      wire [WIDTH-1:0] macro_rdata1;
      wire [WIDTH-1:0] wdata = slice_wdata[128*s +: WIDTH];
      wire             rdata_clk;

      always @(posedge clk) begin
        if (reset) begin
          ce          <= 2'b00;
          we          <= 2'b00;
          read_active <= 2'b00;
          beat_read   <= 1'b0;
        end else begin
          ce          <= bank_write | bank_read;
          we          <= bank_write;
          read_active <= ce & ~we;
          beat_read   <= beat_issued;
        end
      end

      always @(posedge clk) begin
        addr0 <= bank_write[0] ? write_row : read_row;
        addr1 <= bank_write[1] ? write_row : read_row;
      end

      // read register beside the macros, loaded for every beat, and zero for a beat that read no line
      wpm_clock_gate u_rdata_gate (
        .clk     (clk),
        .enable  (beat_read),
        .scan_en (scan_en),
        .gclk    (rdata_clk)
      );

      always @(posedge rdata_clk) begin
        rdata <= (macro_rdata0 & {WIDTH{read_active[0]}}) | (macro_rdata1 & {WIDTH{read_active[1]}});
      end

      if (s == 4) begin : byte_enable_bank
        wpm_sram_256x64 u_bank0 (
          .clk   (clk),
          .ce    (ce[0]),
          .we    (we[0]),
          .addr  (addr0),
          .wdata (wdata),
          .rdata (macro_rdata0)
        );

        wpm_sram_256x64 u_bank1 (
          .clk   (clk),
          .ce    (ce[1]),
          .we    (we[1]),
          .addr  (addr1),
          .wdata (wdata),
          .rdata (macro_rdata1)
        );

        assign slice_rdata[128*s +: 64] = rdata;
      end else begin : data_bank
        wpm_sram_256x128 u_bank0 (
          .clk   (clk),
          .ce    (ce[0]),
          .we    (we[0]),
          .addr  (addr0),
          .wdata (wdata),
          .rdata (macro_rdata0)
        );

        wpm_sram_256x128 u_bank1 (
          .clk   (clk),
          .ce    (ce[1]),
          .we    (we[1]),
          .addr  (addr1),
          .wdata (wdata),
          .rdata (macro_rdata1)
        );

        assign slice_rdata[128*s +: 128] = rdata;
      end
    end
  endgenerate

  assign beat_data    = slice_rdata[511:0];
  assign beat_byte_en = slice_rdata[575:512];

endmodule
