module wpm_write_port #(
  parameter ENTRIES = 512,
  parameter GROUPS  = 8
) (
  input  wire                  clk,
  input  wire                  reset,
  input  wire                  scan_en,
  input  wire                  enable,

  input  wire                  wr_valid,
  output reg                   wr_ready,
  input  wire [8:0]            wr_index,
  input  wire                  wr_gen,
  input  wire [511:0]          wr_data,
  input  wire [63:0]           wr_byte_en,
  input  wire                  wr_poison,

  output wire                  write_want,
  output wire                  write_bank,
  input  wire                  write_grant,

  // one copy of the head for each line buffer slice, and the line granted in the last cycle
  output wire [4:0]            slice_bank,
  output wire [39:0]           slice_row,
  output wire [511:0]          write_data,
  output wire [63:0]           write_byte_en,

  output reg                   alloc_valid,
  output reg  [8:0]            alloc_index,
  output reg  [GROUPS-1:0]     alloc_hit,
  output reg  [8*GROUPS-1:0]   alloc_row,
  output reg  [8*GROUPS-1:0]   alloc_col,
  output reg  [GROUPS-1:0]     alloc_gen,
  output reg  [GROUPS-1:0]     alloc_poison,

  output reg                   range_error,
  output reg  [8:0]            range_index
);

  localparam integer LIMIT_VALUE = ENTRIES;
  localparam [9:0] LIMIT = LIMIT_VALUE[9:0];

  // two-entry skid buffer
  reg         enable_q;
  reg         write_ptr;
  reg         read_ptr;
  reg  [1:0]  count;

  // copies of read_ptr for the scheduler and for each slice, so that none of them drives the whole block
  reg         sched_read_ptr;
  reg  [4:0]  slice_read_ptr;

  // the sram takes a granted line one cycle after its grant, from the slot that was then the head
  reg  [4:0]  slice_write_ptr;

  reg  [8:0]   slot0_index;
  reg          slot0_gen;
  reg          slot0_poison;
  reg          slot0_in_range;
  reg  [8:0]   slot1_index;
  reg          slot1_gen;
  reg          slot1_poison;
  reg          slot1_in_range;

  wire enqueue = wr_valid & wr_ready;
  wire head_valid = count != 2'd0;

  wire [8:0] head_index    = read_ptr ? slot1_index : slot0_index;
  wire       head_gen      = read_ptr ? slot1_gen : slot0_gen;
  wire       head_poison   = read_ptr ? slot1_poison : slot0_poison;
  wire       head_in_range = read_ptr ? slot1_in_range : slot0_in_range;

  // an index beyond the tracker is taken, logged and dropped
  wire head_dropped = head_valid & ~head_in_range;
  wire dequeue = write_grant | head_dropped;

  wire [1:0] count_next = count + {1'b0, enqueue} - {1'b0, dequeue};

  // Each slot's data is written into the srams straight from its flops, which therefore sit in the
  // slices' channels, so each slice gets a gate of its own for each slot, and the slot's own fields
  // another in the control region.
  wire slot0_enable = enqueue & ~write_ptr;
  wire slot1_enable = enqueue & write_ptr;
  wire slot0_fields_clk;
  wire slot1_fields_clk;

  wpm_clock_gate u_slot0_fields_gate (
    .clk     (clk),
    .enable  (slot0_enable),
    .scan_en (scan_en),
    .gclk    (slot0_fields_clk)
  );

  wpm_clock_gate u_slot1_fields_gate (
    .clk     (clk),
    .enable  (slot1_enable),
    .scan_en (scan_en),
    .gclk    (slot1_fields_clk)
  );

  always @(posedge slot0_fields_clk) begin
    slot0_index    <= wr_index;
    slot0_gen      <= wr_gen;
    slot0_poison   <= wr_poison;
    slot0_in_range <= {1'b0, wr_index} < LIMIT;
  end

  always @(posedge slot1_fields_clk) begin
    slot1_index    <= wr_index;
    slot1_gen      <= wr_gen;
    slot1_poison   <= wr_poison;
    slot1_in_range <= {1'b0, wr_index} < LIMIT;
  end

  wire [575:0] wr_line = {wr_byte_en, wr_data};
  wire [575:0] slot0_line;
  wire [575:0] slot1_line;

  genvar s;

  generate
    for (s = 0; s < 5; s = s + 1) begin : slot_slice
      localparam WIDTH = (s == 4) ? 64 : 128;

      reg  [WIDTH-1:0] slot0_part;
      reg  [WIDTH-1:0] slot1_part;
      wire             slot0_clk;
      wire             slot1_clk;

      wpm_clock_gate u_slot0_gate (
        .clk     (clk),
        .enable  (slot0_enable),
        .scan_en (scan_en),
        .gclk    (slot0_clk)
      );

      wpm_clock_gate u_slot1_gate (
        .clk     (clk),
        .enable  (slot1_enable),
        .scan_en (scan_en),
        .gclk    (slot1_clk)
      );

      always @(posedge slot0_clk) begin
        slot0_part <= wr_line[128*s +: WIDTH];
      end

      always @(posedge slot1_clk) begin
        slot1_part <= wr_line[128*s +: WIDTH];
      end

      assign slot0_line[128*s +: WIDTH] = slot0_part;
      assign slot1_line[128*s +: WIDTH] = slot1_part;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      enable_q        <= 1'b0;
      write_ptr       <= 1'b0;
      read_ptr        <= 1'b0;
      sched_read_ptr  <= 1'b0;
      slice_read_ptr  <= 5'd0;
      slice_write_ptr <= 5'd0;
      count           <= 2'd0;
      wr_ready        <= 1'b0;
    end else begin
      enable_q        <= enable;
      write_ptr       <= write_ptr ^ enqueue;
      read_ptr        <= read_ptr ^ dequeue;
      sched_read_ptr  <= sched_read_ptr ^ dequeue;
      slice_read_ptr  <= slice_read_ptr ^ {5{dequeue}};
      slice_write_ptr <= slice_read_ptr;
      count           <= count_next;
      wr_ready        <= enable_q & (count_next != 2'd2);
    end
  end

  // bank request from the head
  assign write_want = head_valid & (sched_read_ptr ? slot1_in_range : slot0_in_range);
  assign write_bank = sched_read_ptr ? slot1_index[0] : slot0_index[0];

  // head row for each slice, and the granted line one cycle later
  generate
    for (s = 0; s < 5; s = s + 1) begin : slice
      localparam WIDTH = (s == 4) ? 64 : 128;

      wire [8:0]       index = slice_read_ptr[s] ? slot1_index : slot0_index;
      wire [WIDTH-1:0] line  = slice_write_ptr[s] ? slot1_line[128*s +: WIDTH] : slot0_line[128*s +: WIDTH];

      assign slice_bank[s]       = index[0];
      assign slice_row[8*s +: 8] = index[8:1];

      if (s == 4) begin : byte_enable_slice
        assign write_byte_en = line;
      end else begin : data_slice
        assign write_data[128*s +: 128] = line;
      end
    end
  endgenerate

  // allocate in the cycle of the sram write
  wire [GROUPS-1:0] head_group = {{(GROUPS-1){1'b0}}, 1'b1} << head_index[8:6];

  always @(posedge clk) begin
    if (reset) begin
      alloc_valid <= 1'b0;
      alloc_hit   <= {GROUPS{1'b0}};
      range_error <= 1'b0;
    end else begin
      alloc_valid <= write_grant;
      alloc_hit   <= head_group & {GROUPS{write_grant}};
      range_error <= head_dropped;
    end
  end

  always @(posedge clk) begin
    alloc_index <= head_index;
    alloc_row    <= {GROUPS{8'd1 << head_index[5:3]}};
    alloc_col    <= {GROUPS{8'd1 << head_index[2:0]}};
    alloc_gen    <= {GROUPS{head_gen}};
    alloc_poison <= {GROUPS{head_poison}};
    range_index  <= head_index;
  end

endmodule
