module wpm_line_buffer (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         write_grant,
  input  wire [4:0]   slice_want,
  input  wire [4:0]   slice_bank,
  input  wire [39:0]  slice_row,
  input  wire [511:0] write_data,
  input  wire [63:0]  write_byte_en,

  input  wire         read_issue,
  input  wire         read_bank,
  input  wire [7:0]   read_row,

  input  wire         beat_hold,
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
      reg  [1:0]       mux_select;
      reg  [WIDTH-1:0] wdata;
      reg  [WIDTH-1:0] rdata0;
      reg  [WIDTH-1:0] rdata1;
      wire [WIDTH-1:0] macro_rdata0;
      wire [WIDTH-1:0] macro_rdata1;
      wire             wdata_clk;
      wire             rdata0_clk;
      wire             rdata1_clk;

      always @(posedge clk) begin
        if (reset) begin
          ce          <= 2'b00;
          we          <= 2'b00;
          read_active <= 2'b00;
          mux_select  <= 2'b00;
        end else begin
          ce          <= bank_write | bank_read;
          we          <= bank_write;
          read_active <= ce & ~we;
          if (~beat_hold) begin
            mux_select <= read_active;
          end
        end
      end

      always @(posedge clk) begin
        addr0 <= bank_write[0] ? write_row : read_row;
        addr1 <= bank_write[1] ? write_row : read_row;
      end

      // loads the head line while it waits, so the late grant stays off the gate
      wpm_clock_gate u_wdata_gate (
        .clk     (clk),
        .enable  (slice_want[s]),
        .scan_en (scan_en),
        .gclk    (wdata_clk)
      );

      always @(posedge wdata_clk) begin
        wdata <= slice_wdata[128*s +: WIDTH];
      end

      // read registers beside the macros
      wpm_clock_gate u_rdata0_gate (
        .clk     (clk),
        .enable  (read_active[0]),
        .scan_en (scan_en),
        .gclk    (rdata0_clk)
      );

      wpm_clock_gate u_rdata1_gate (
        .clk     (clk),
        .enable  (read_active[1]),
        .scan_en (scan_en),
        .gclk    (rdata1_clk)
      );

      always @(posedge rdata0_clk) begin
        rdata0 <= macro_rdata0;
      end

      always @(posedge rdata1_clk) begin
        rdata1 <= macro_rdata1;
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

        assign slice_rdata[128*s +: 64] = (rdata0 & {WIDTH{mux_select[0]}}) | (rdata1 & {WIDTH{mux_select[1]}});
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

        // bank mux, zero when no line was read (drain beats)
        assign slice_rdata[128*s +: 128] = (rdata0 & {WIDTH{mux_select[0]}}) | (rdata1 & {WIDTH{mux_select[1]}});
      end
    end
  endgenerate

  assign beat_data    = slice_rdata[511:0];
  assign beat_byte_en = slice_rdata[575:512];

endmodule
