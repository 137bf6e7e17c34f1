module wpm_pull_sched #(
  parameter GROUPS = 8
) (
  input  wire                  clk,
  input  wire                  reset,
  input  wire                  scan_en,

  // pulls from the decoded responses
  input  wire [1:0]            lane_pull,
  input  wire [1:0]            lane_drain_pull,
  input  wire [8:0]            lane0_index,
  input  wire [11:0]           lane0_uqid,
  input  wire [8:0]            lane1_index,
  input  wire [11:0]           lane1_uqid,
  input  wire                  lane0_repeat,
  input  wire                  lane0_ready,
  input  wire                  lane1_repeat,
  input  wire                  lane1_ready,

  // line stored
  input  wire                  alloc_valid,
  input  wire [8:0]            alloc_index,

  // free entry timed out
  input  wire                  remove_valid,
  input  wire [8:0]            remove_index,

  // bank arbitration against the write
  input  wire                  write_want,
  input  wire                  write_bank,
  output wire                  write_grant,
  input  wire                  completion_room,
  input  wire                  completion_room_next,

  // sram read
  output wire                  read_issue,
  output wire                  read_bank,
  output wire [7:0]            read_row,
  input  wire [511:0]          beat_data,
  input  wire [63:0]           beat_byte_en,

  // pull port of the tracker
  output reg  [8:0]            pull_index,
  output reg  [GROUPS-1:0]     pull_hit,
  output reg  [8*GROUPS-1:0]   pull_row,
  output reg  [8*GROUPS-1:0]   pull_col,
  input  wire                  pull_snooped,
  input  wire                  pull_poison,

  // d2h port
  output wire                  d2h_valid,
  input  wire                  d2h_ready,
  output wire [511:0]          d2h_data,
  output wire [63:0]           d2h_byte_en,
  output wire [11:0]           d2h_uqid,
  output wire                  d2h_bogus,
  output wire                  d2h_poison,

  input  wire                  h2d_ready,
  output wire                  table_room,
  output wire [5:0]            table_count,
  output wire                  beat_sent,
  output wire                  beat_issued
);

  localparam SLOTS   = 32;
  localparam integer QUEUE = 4;
  localparam [2:0] CREDITS = 3'd5;

  // pull table in arrival order, slot 0 oldest
  reg  [SLOTS-1:0]    live;
  reg  [SLOTS-1:0]    ready;
  reg  [SLOTS-1:0]    drain;
  reg  [SLOTS-1:0]    issued_hole;
  reg  [SLOTS-1:0]    removed_hole;
  reg  [9*SLOTS-1:0]  slot_index;
  reg  [12*SLOTS-1:0] slot_uqid;
  reg  [5:0]          count;

  reg                 turn_write;
  reg  [2:0]          credit_count;
  reg                 issue_ok;
  reg                 d2h_taken;

  wire [SLOTS-1:0] hole = issued_hole | removed_hole;
  wire [SLOTS-1:0] occupied = live | hole;

  // pushes wait one cycle in a stage, from which they can already issue as the youngest pulls
  reg  [1:0]  stage_live;
  reg  [1:0]  stage_ready;
  reg  [1:0]  stage_drain;
  reg  [17:0] stage_index;
  reg  [23:0] stage_uqid;

  always @(posedge clk) begin
    if (reset) begin
      stage_live <= 2'b00;
    end else begin
      stage_live[0] <= lane_drain_pull[0] | (lane_pull[0] & ~lane0_repeat);
      stage_live[1] <= lane_drain_pull[1] | (lane_pull[1] & ~lane1_repeat);
    end
  end

  always @(posedge clk) begin
    stage_ready <= lane_drain_pull | {lane1_ready, lane0_ready};
    stage_drain <= lane_drain_pull;
    stage_index <= {lane1_index, lane0_index};
    stage_uqid  <= {lane1_uqid, lane0_uqid};
  end

  // candidates, the stage after the last slot
  localparam POOL = SLOTS + 2;

  wire [POOL-1:0]    pool_drain = {stage_drain, drain};
  wire [9*POOL-1:0]  pool_index = {stage_index, slot_index};
  wire [12*POOL-1:0] pool_uqid  = {stage_uqid, slot_uqid};
  wire [POOL-1:0]    pool_bank;
  wire [POOL-1:0]    candidate  = {stage_live, live} & {stage_ready, ready} & {POOL{issue_ok}};

  genvar j;

  generate
    for (j = 0; j < POOL; j = j + 1) begin : bank_of
      assign pool_bank[j] = pool_index[9*j];
    end
  endgenerate

  // oldest of a set of candidates
  function [POOL-1:0] oldest;
    input [POOL-1:0] set;
    reg   [POOL-1:0] below;
    integer          step;
    begin
      below = {set[POOL-2:0], 1'b0};
      for (step = 1; step < POOL; step = step * 2) begin
        below = below | (below << step);
      end
      oldest = set & ~below;
    end
  endfunction

  // the pull for each outcome of the bank arbitration comes from flops alone, so the write head only
  // chooses among them: any candidate, or one that can go beside a write to bank 0 or to bank 1
  wire [POOL-1:0] beside0 = candidate & (pool_drain | pool_bank);
  wire [POOL-1:0] beside1 = candidate & (pool_drain | ~pool_bank);

  wire [POOL-1:0] pick_any     = oldest(candidate);
  wire [POOL-1:0] pick_beside0 = oldest(beside0);
  wire [POOL-1:0] pick_beside1 = oldest(beside1);

  reg  [8:0] index_any;
  reg  [8:0] index_beside0;
  reg  [8:0] index_beside1;
  reg        drain_any;
  reg        drain_beside0;
  reg        drain_beside1;
  integer    k;

  always @(*) begin
    index_any     = 9'd0;
    index_beside0 = 9'd0;
    index_beside1 = 9'd0;
    drain_any     = 1'b0;
    drain_beside0 = 1'b0;
    drain_beside1 = 1'b0;
    for (k = 0; k < POOL; k = k + 1) begin
      index_any     = index_any | (pool_index[9*k +: 9] & {9{pick_any[k]}});
      index_beside0 = index_beside0 | (pool_index[9*k +: 9] & {9{pick_beside0[k]}});
      index_beside1 = index_beside1 | (pool_index[9*k +: 9] & {9{pick_beside1[k]}});
      drain_any     = drain_any | (pool_drain[k] & pick_any[k]);
      drain_beside0 = drain_beside0 | (pool_drain[k] & pick_beside0[k]);
      drain_beside1 = drain_beside1 | (pool_drain[k] & pick_beside1[k]);
    end
  end

  wire beside = write_bank ? |beside1 : |beside0;
  wire want   = write_want & completion_room;

  // write and pull alternate on a conflict
  wire contest = want & ~beside & (|candidate);

  assign write_grant = want & (~contest | turn_write);

  wire [POOL-1:0] pick        = write_grant ? (write_bank ? pick_beside1 : pick_beside0) : pick_any;
  wire [8:0]      issue_index = write_grant ? (write_bank ? index_beside1 : index_beside0) : index_any;
  wire            issue_drain = write_grant ? (write_bank ? drain_beside1 : drain_beside0) : drain_any;
  wire            issue       = write_grant ? beside : (|candidate);
  wire [1:0]      stage_pick  = pick[POOL-1:SLOTS];

  reg [11:0] issue_uqid;

  always @(*) begin
    issue_uqid = 12'd0;
    for (k = 0; k < POOL; k = k + 1) begin
      issue_uqid = issue_uqid | (pool_uqid[12*k +: 12] & {12{pick[k]}});
    end
  end

  assign read_issue = issue & ~issue_drain;
  assign read_bank  = issue_index[0];
  assign read_row   = issue_index[8:1];

  // stage into the table, lane 0 older, an issued one as a hole
  wire [1:0] stage_alloc_match;

  assign stage_alloc_match[0] = alloc_valid & (stage_index[0 +: 9] == alloc_index);
  assign stage_alloc_match[1] = alloc_valid & (stage_index[9 +: 9] == alloc_index);

  wire [1:0] stage_ready_updated = stage_ready | stage_alloc_match;

  wire        first_valid   = |stage_live;
  wire        first_issued  = stage_live[0] ? stage_pick[0] : stage_pick[1];
  wire        first_ready   = stage_live[0] ? stage_ready_updated[0] : stage_ready_updated[1];
  wire        first_drain   = stage_live[0] ? stage_drain[0] : stage_drain[1];
  wire [8:0]  first_index   = stage_live[0] ? stage_index[0 +: 9] : stage_index[9 +: 9];
  wire [11:0] first_uqid    = stage_live[0] ? stage_uqid[0 +: 12] : stage_uqid[12 +: 12];
  wire        second_valid  = &stage_live;
  wire        second_issued = stage_pick[1];
  wire        second_ready  = stage_ready_updated[1];
  wire        second_drain  = stage_drain[1];
  wire [8:0]  second_index  = stage_index[9 +: 9];
  wire [11:0] second_uqid   = stage_uqid[12 +: 12];

  // existing slots: issue, timeout removal, line stored
  // a removed pull is always in the table, because the sweep leaves an entry that a lane names
  wire [SLOTS-1:0] alloc_match;
  wire [SLOTS-1:0] remove_match;

  generate
    for (j = 0; j < SLOTS; j = j + 1) begin : compare
      assign alloc_match[j]  = alloc_valid & (slot_index[9*j +: 9] == alloc_index);
      assign remove_match[j] = remove_valid & ~drain[j] & (slot_index[9*j +: 9] == remove_index);
    end
  endgenerate

  wire [SLOTS-1:0] slot_pick       = pick[SLOTS-1:0];
  wire [SLOTS-1:0] live_updated    = live & ~slot_pick & ~remove_match;
  wire [SLOTS-1:0] issued_updated  = live & slot_pick;
  wire [SLOTS-1:0] removed_updated = live & remove_match & ~slot_pick;
  wire [SLOTS-1:0] ready_updated   = ready | alloc_match;

  // pushes placed behind the last slot, then everything closes over the holes
  localparam EXTENT = SLOTS + 2;

  wire [EXTENT-1:0]    ext_live;
  wire [EXTENT-1:0]    ext_issued;
  wire [EXTENT-1:0]    ext_removed;
  wire [EXTENT-1:0]    ext_ready;
  wire [EXTENT-1:0]    ext_drain;
  wire [9*EXTENT-1:0]  ext_index;
  wire [12*EXTENT-1:0] ext_uqid;

  wire [5:0] count_plus_one = count + 6'd1;

  generate
    for (j = 0; j < EXTENT; j = j + 1) begin : extend
      wire at_first  = (count == j) & first_valid;
      wire at_second = (count_plus_one == j) & second_valid;
      wire pushed    = (at_first & ~first_issued) | (at_second & ~second_issued);
      wire holed     = (at_first & first_issued) | (at_second & second_issued);

      if (j < SLOTS) begin : slot
        wire keep = occupied[j];

        assign ext_live[j]             = keep ? live_updated[j] : pushed;
        assign ext_issued[j]           = keep ? issued_updated[j] : holed;
        assign ext_removed[j]          = keep & removed_updated[j];
        assign ext_ready[j]            = keep ? ready_updated[j] : ((at_first & first_ready) | (at_second & second_ready));
        assign ext_drain[j]            = keep ? drain[j] : ((at_first & first_drain) | (at_second & second_drain));
        assign ext_index[9*j +: 9]     = keep ? slot_index[9*j +: 9] : ((first_index & {9{at_first}}) | (second_index & {9{at_second}}));
        assign ext_uqid[12*j +: 12]    = keep ? slot_uqid[12*j +: 12] : ((first_uqid & {12{at_first}}) | (second_uqid & {12{at_second}}));
      end else begin : spill
        assign ext_live[j]             = pushed;
        assign ext_issued[j]           = holed;
        assign ext_removed[j]          = 1'b0;
        assign ext_ready[j]            = (at_first & first_ready) | (at_second & second_ready);
        assign ext_drain[j]            = (at_first & first_drain) | (at_second & second_drain);
        assign ext_index[9*j +: 9]     = (first_index & {9{at_first}}) | (second_index & {9{at_second}});
        assign ext_uqid[12*j +: 12]    = (first_uqid & {12{at_first}}) | (second_uqid & {12{at_second}});
      end
    end
  endgenerate

  // holes below each slot, at most one of each kind
  wire [SLOTS-1:0] issued_below_1  = {issued_hole[SLOTS-2:0], 1'b0};
  wire [SLOTS-1:0] issued_below_2  = issued_below_1 | {issued_below_1[SLOTS-2:0], 1'b0};
  wire [SLOTS-1:0] issued_below_4  = issued_below_2 | {issued_below_2[SLOTS-3:0], 2'b00};
  wire [SLOTS-1:0] issued_below_8  = issued_below_4 | {issued_below_4[SLOTS-5:0], 4'h0};
  wire [SLOTS-1:0] issued_below_16 = issued_below_8 | {issued_below_8[SLOTS-9:0], 8'h00};
  wire [SLOTS-1:0] issued_below    = issued_below_16 | {issued_below_16[SLOTS-17:0], 16'h0000};

  wire [SLOTS-1:0] removed_below_1  = {removed_hole[SLOTS-2:0], 1'b0};
  wire [SLOTS-1:0] removed_below_2  = removed_below_1 | {removed_below_1[SLOTS-2:0], 1'b0};
  wire [SLOTS-1:0] removed_below_4  = removed_below_2 | {removed_below_2[SLOTS-3:0], 2'b00};
  wire [SLOTS-1:0] removed_below_8  = removed_below_4 | {removed_below_4[SLOTS-5:0], 4'h0};
  wire [SLOTS-1:0] removed_below_16 = removed_below_8 | {removed_below_8[SLOTS-9:0], 8'h00};
  wire [SLOTS-1:0] removed_below    = removed_below_16 | {removed_below_16[SLOTS-17:0], 16'h0000};

  // every issue leaves one hole and a removal another, so whether there is one is kept in a flop
  reg any_issued;
  reg any_removed;

  // holes below each position past the last slot
  wire [EXTENT-1:0] issued_under  = {any_issued, any_issued, issued_below};
  wire [EXTENT-1:0] removed_under = {any_removed, any_removed, removed_below};
  wire [EXTENT-1:0] stays         = {2'b11, ~hole};

  wire [SLOTS-1:0]    next_live;
  wire [SLOTS-1:0]    next_issued;
  wire [SLOTS-1:0]    next_removed;
  wire [SLOTS-1:0]    next_ready;
  wire [SLOTS-1:0]    next_drain;
  wire [9*SLOTS-1:0]  next_index;
  wire [12*SLOTS-1:0] next_uqid;

  generate
    for (j = 0; j < SLOTS; j = j + 1) begin : close
      wire from0 = stays[j] & ~issued_under[j] & ~removed_under[j];
      wire from1 = stays[j + 1] & (issued_under[j + 1] ^ removed_under[j + 1]);
      wire from2 = stays[j + 2] & issued_under[j + 2] & removed_under[j + 2];

      assign next_live[j]          = (from0 & ext_live[j]) | (from1 & ext_live[j + 1]) | (from2 & ext_live[j + 2]);
      assign next_issued[j]        = (from0 & ext_issued[j]) | (from1 & ext_issued[j + 1]) | (from2 & ext_issued[j + 2]);
      assign next_removed[j]       = (from0 & ext_removed[j]) | (from1 & ext_removed[j + 1]) | (from2 & ext_removed[j + 2]);
      assign next_ready[j]         = (from0 & ext_ready[j]) | (from1 & ext_ready[j + 1]) | (from2 & ext_ready[j + 2]);
      assign next_drain[j]         = (from0 & ext_drain[j]) | (from1 & ext_drain[j + 1]) | (from2 & ext_drain[j + 2]);
      assign next_index[9*j +: 9]  = (ext_index[9*j +: 9] & {9{from0}}) | (ext_index[9*(j+1) +: 9] & {9{from1}}) | (ext_index[9*(j+2) +: 9] & {9{from2}});
      assign next_uqid[12*j +: 12] = (ext_uqid[12*j +: 12] & {12{from0}}) | (ext_uqid[12*(j+1) +: 12] & {12{from1}}) | (ext_uqid[12*(j+2) +: 12] & {12{from2}});
    end
  endgenerate

  wire [5:0] holes_closed = {5'd0, any_issued} + {5'd0, any_removed};
  wire [5:0] pushes       = {5'd0, first_valid} + {5'd0, second_valid};

  always @(posedge clk) begin
    if (reset) begin
      live         <= {SLOTS{1'b0}};
      issued_hole  <= {SLOTS{1'b0}};
      removed_hole <= {SLOTS{1'b0}};
      any_issued   <= 1'b0;
      any_removed  <= 1'b0;
      count        <= 6'd0;
      turn_write   <= 1'b0;
    end else begin
      live         <= next_live;
      issued_hole  <= next_issued;
      removed_hole <= next_removed;
      any_issued   <= issue;
      any_removed  <= |removed_updated;
      count        <= count - holes_closed + pushes;
      if (contest) begin
        turn_write <= ~turn_write;
      end
    end
  end

  always @(posedge clk) begin
    ready      <= next_ready;
    drain      <= next_drain;
    slot_index <= next_index;
    slot_uqid  <= next_uqid;
  end

  // stall the lanes while the pulls in the stage, in decode, in the input stage and those that can still
  // transfer could overflow the table
  assign table_room  = count <= (h2d_ready ? 6'd22 : 6'd24);
  assign table_count = count;

  // beat pipeline beside the sram access
  reg         beat1_valid;
  reg         beat1_drain;
  reg  [11:0] beat1_uqid;
  reg         beat2_valid;
  reg  [11:0] beat2_uqid;
  reg         beat2_bogus;
  reg         beat2_poison;
  reg         beat3_valid;
  reg  [11:0] beat3_uqid;
  reg         beat3_bogus;
  reg         beat3_poison;
  wire [GROUPS-1:0] issue_group = {{(GROUPS-1){1'b0}}, 1'b1} << issue_index[8:6];

  // the fifth credit covers the registered ready, and its beat may wait in the read register
  reg  [2:0] queue_count;
  wire       queue_full = queue_count == QUEUE[2:0];

  wire beat_hold = beat3_valid & queue_full;

  assign beat_issued = beat1_valid;

  always @(posedge clk) begin
    if (reset) begin
      beat1_valid <= 1'b0;
      beat2_valid <= 1'b0;
      beat3_valid <= 1'b0;
      pull_hit    <= {GROUPS{1'b0}};
    end else begin
      beat1_valid <= issue;
      beat2_valid <= beat1_valid;
      beat3_valid <= beat2_valid | beat_hold;
      pull_hit    <= issue_group & {GROUPS{read_issue}};
    end
  end

  always @(posedge clk) begin
    beat1_drain  <= issue_drain;
    beat1_uqid   <= issue_uqid;
    pull_index   <= issue_index;
    pull_row     <= {GROUPS{8'd1 << issue_index[5:3]}};
    pull_col     <= {GROUPS{8'd1 << issue_index[2:0]}};
    beat2_uqid   <= beat1_uqid;
    beat2_bogus  <= beat1_drain | pull_snooped;
    beat2_poison <= beat1_drain | pull_poison;
    if (~beat_hold) begin
      beat3_uqid   <= beat2_uqid;
      beat3_bogus  <= beat2_bogus;
      beat3_poison <= beat2_poison;
    end
  end

  // d2h output queue, loaded in turn and read at a registered pointer
  localparam BEAT = 512 + 64 + 12 + 2;
  localparam COPIES = 20;

  reg  [QUEUE-1:0]        queue_valid;
  reg  [QUEUE-1:0]        write_at;
  // one-hot read pointer, with a copy for every 32 bits of data and byte enables, one for the beat's
  // own fields and one for d2h_valid
  reg  [QUEUE*COPIES-1:0] read_at;

  wire [BEAT-1:0]       incoming  = {beat3_poison, beat3_bogus, beat3_uqid, beat_byte_en, beat_data};
  wire                  load      = beat3_valid & ~queue_full;
  wire                  transfer  = d2h_valid & d2h_ready;
  wire [QUEUE-1:0]      read_head = read_at[QUEUE*(COPIES-1) +: QUEUE];
  wire [BEAT*QUEUE-1:0] queue_beat;
  wire [QUEUE*COPIES-1:0] read_next;

  generate
    for (j = 0; j < COPIES; j = j + 1) begin : read_copy
      assign read_next[QUEUE*j +: QUEUE] = {read_at[QUEUE*j +: QUEUE-1], read_at[QUEUE*j + QUEUE-1]};
    end
  endgenerate

  // A queue entry spans the whole strip, so each region of the floorplan gets a gate of its own:
  // data 0 and 1 west of the control region, data 2 and 3 east of it, the byte enables at the east
  // end, and the beat's own fields in the control region.
  generate
    for (j = 0; j < QUEUE; j = j + 1) begin : queue
      reg  [255:0] beat_west;
      reg  [255:0] beat_east;
      reg  [63:0]  beat_byte_enables;
      reg  [13:0]  beat_fields;
      wire         west_clk;
      wire         east_clk;
      wire         byte_en_clk;
      wire         fields_clk;
      wire         entry_load = load & write_at[j];

      wpm_clock_gate u_west_gate (
        .clk     (clk),
        .enable  (entry_load),
        .scan_en (scan_en),
        .gclk    (west_clk)
      );

      wpm_clock_gate u_east_gate (
        .clk     (clk),
        .enable  (entry_load),
        .scan_en (scan_en),
        .gclk    (east_clk)
      );

      wpm_clock_gate u_byte_en_gate (
        .clk     (clk),
        .enable  (entry_load),
        .scan_en (scan_en),
        .gclk    (byte_en_clk)
      );

      wpm_clock_gate u_fields_gate (
        .clk     (clk),
        .enable  (entry_load),
        .scan_en (scan_en),
        .gclk    (fields_clk)
      );

      always @(posedge west_clk) begin
        beat_west <= incoming[255:0];
      end

      always @(posedge east_clk) begin
        beat_east <= incoming[511:256];
      end

      always @(posedge byte_en_clk) begin
        beat_byte_enables <= incoming[575:512];
      end

      always @(posedge fields_clk) begin
        beat_fields <= incoming[589:576];
      end

      assign queue_beat[BEAT*j +: BEAT] = {beat_fields, beat_byte_enables, beat_east, beat_west};
    end
  endgenerate

  // a pull may issue in the next cycle if a credit is left or the beat shown now is taken, and the
  // completion queue has room, which is registered so that neither count feeds the arbitration
  wire [2:0] credit_next = credit_count - {2'b00, issue} + {2'b00, d2h_taken};

  // both counts come from flops, so that the late d2h_ready only selects one
  wire [2:0] count_kept           = queue_count + {2'b00, load};
  wire [2:0] count_after_transfer = count_kept - 3'd1;

  always @(posedge clk) begin
    if (reset) begin
      queue_valid  <= {QUEUE{1'b0}};
      write_at     <= {{(QUEUE-1){1'b0}}, 1'b1};
      read_at      <= {COPIES{{(QUEUE-1){1'b0}}, 1'b1}};
      queue_count  <= 3'd0;
      d2h_taken    <= 1'b0;
      credit_count <= CREDITS;
      issue_ok     <= 1'b0;
    end else begin
      queue_valid  <= (queue_valid & ~(read_head & {QUEUE{transfer}})) | (write_at & {QUEUE{load}});
      if (load) begin
        write_at <= {write_at[QUEUE-2:0], write_at[QUEUE-1]};
      end
      if (transfer) begin
        read_at <= read_next;
      end
      queue_count  <= transfer ? count_after_transfer : count_kept;
      d2h_taken    <= transfer;
      credit_count <= credit_next;
      issue_ok     <= ((credit_next != 3'd0) | transfer) & completion_room_next;
    end
  end

  // output stage: the registered pointer selects the head, so d2h_ready reaches flops alone
  assign d2h_valid = |(queue_valid & read_head);

  reg [BEAT-1:0] head_beat;
  integer        w;

  always @(*) begin
    head_beat = {BEAT{1'b0}};
    for (k = 0; k < QUEUE; k = k + 1) begin
      for (w = 0; w < 18; w = w + 1) begin
        head_beat[32*w +: 32] = head_beat[32*w +: 32] | (queue_beat[BEAT*k + 32*w +: 32] & {32{read_at[QUEUE*w + k]}});
      end
      head_beat[589:576] = head_beat[589:576] | (queue_beat[BEAT*k + 576 +: 14] & {14{read_at[QUEUE*18 + k]}});
    end
  end

  assign d2h_data    = head_beat[511:0];
  assign d2h_byte_en = head_beat[575:512];
  assign d2h_uqid    = head_beat[587:576];
  assign d2h_bogus   = head_beat[588];
  assign d2h_poison  = head_beat[589];

  assign beat_sent = d2h_taken;

endmodule
