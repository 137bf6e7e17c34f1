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
  output wire                  beat_hold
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
  reg                 d2h_taken;

  wire [SLOTS-1:0] hole = issued_hole | removed_hole;
  wire [SLOTS-1:0] occupied = live | hole;

  // candidates
  wire credit_ok = (credit_count != 3'd0) | d2h_taken;
  wire issue_ok  = credit_ok & completion_room;

  wire [SLOTS-1:0] candidate = live & ready & {SLOTS{issue_ok}};
  wire [SLOTS-1:0] conflict;

  genvar j;

  generate
    for (j = 0; j < SLOTS; j = j + 1) begin : bank_of
      assign conflict[j] = ~drain[j] & (slot_index[9*j] == write_bank);
    end
  endgenerate

  wire [SLOTS-1:0] other_bank = candidate & ~conflict;
  wire             want       = write_want & completion_room;
  wire             contest    = want & ~(|other_bank) & (|candidate);

  // write and pull alternate on a conflict
  assign write_grant = want & (~contest | turn_write);

  wire [SLOTS-1:0] eligible = write_grant ? other_bank : candidate;

  // oldest eligible pull
  wire [SLOTS-1:0] below_1  = {eligible[SLOTS-2:0], 1'b0};
  wire [SLOTS-1:0] below_2  = below_1 | {below_1[SLOTS-2:0], 1'b0};
  wire [SLOTS-1:0] below_4  = below_2 | {below_2[SLOTS-3:0], 2'b00};
  wire [SLOTS-1:0] below_8  = below_4 | {below_4[SLOTS-5:0], 4'h0};
  wire [SLOTS-1:0] below_16 = below_8 | {below_8[SLOTS-9:0], 8'h00};
  wire [SLOTS-1:0] below    = below_16 | {below_16[SLOTS-17:0], 16'h0000};
  wire [SLOTS-1:0] pick     = eligible & ~below;
  wire             issue    = |eligible;

  reg  [8:0]  issue_index;
  reg  [11:0] issue_uqid;
  reg         issue_drain;
  integer     k;

  always @(*) begin
    issue_index = 9'd0;
    issue_uqid  = 12'd0;
    issue_drain = 1'b0;
    for (k = 0; k < SLOTS; k = k + 1) begin
      issue_index = issue_index | (slot_index[9*k +: 9] & {9{pick[k]}});
      issue_uqid  = issue_uqid | (slot_uqid[12*k +: 12] & {12{pick[k]}});
      issue_drain = issue_drain | (drain[k] & pick[k]);
    end
  end

  assign read_issue = issue & ~issue_drain;
  assign read_bank  = issue_index[0];
  assign read_row   = issue_index[8:1];

  // pushes, lane 0 older
  wire push0 = lane_drain_pull[0] | (lane_pull[0] & ~lane0_repeat);
  wire push1 = lane_drain_pull[1] | (lane_pull[1] & ~lane1_repeat);

  wire        first_valid  = push0 | push1;
  wire        first_ready  = push0 ? (lane_drain_pull[0] | lane0_ready) : (lane_drain_pull[1] | lane1_ready);
  wire        first_drain  = push0 ? lane_drain_pull[0] : lane_drain_pull[1];
  wire [8:0]  first_index  = push0 ? lane0_index : lane1_index;
  wire [11:0] first_uqid   = push0 ? lane0_uqid : lane1_uqid;
  wire        second_valid = push0 & push1;
  wire        second_ready = lane_drain_pull[1] | lane1_ready;
  wire        second_drain = lane_drain_pull[1];
  wire [8:0]  second_index = lane1_index;
  wire [11:0] second_uqid  = lane1_uqid;

  // existing slots: issue, timeout removal, line stored
  wire [SLOTS-1:0] alloc_match;
  wire [SLOTS-1:0] remove_match;

  generate
    for (j = 0; j < SLOTS; j = j + 1) begin : compare
      assign alloc_match[j]  = alloc_valid & (slot_index[9*j +: 9] == alloc_index);
      assign remove_match[j] = remove_valid & ~drain[j] & (slot_index[9*j +: 9] == remove_index);
    end
  endgenerate

  wire [SLOTS-1:0] live_updated    = live & ~pick & ~remove_match;
  wire [SLOTS-1:0] issued_updated  = live & pick;
  wire [SLOTS-1:0] removed_updated = live & remove_match & ~pick;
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

      if (j < SLOTS) begin : slot
        wire keep = occupied[j];

        assign ext_live[j]             = keep ? live_updated[j] : (at_first | at_second);
        assign ext_issued[j]           = keep & issued_updated[j];
        assign ext_removed[j]          = keep & removed_updated[j];
        assign ext_ready[j]            = keep ? ready_updated[j] : ((at_first & first_ready) | (at_second & second_ready));
        assign ext_drain[j]            = keep ? drain[j] : ((at_first & first_drain) | (at_second & second_drain));
        assign ext_index[9*j +: 9]     = keep ? slot_index[9*j +: 9] : ((first_index & {9{at_first}}) | (second_index & {9{at_second}}));
        assign ext_uqid[12*j +: 12]    = keep ? slot_uqid[12*j +: 12] : ((first_uqid & {12{at_first}}) | (second_uqid & {12{at_second}}));
      end else begin : spill
        assign ext_live[j]             = at_first | at_second;
        assign ext_issued[j]           = 1'b0;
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

  wire any_issued  = |issued_hole;
  wire any_removed = |removed_hole;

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
      count        <= 6'd0;
      turn_write   <= 1'b0;
    end else begin
      live         <= next_live;
      issued_hole  <= next_issued;
      removed_hole <= next_removed;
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

  // stall the lanes while six pulls in flight could still overflow the table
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

  // the fifth credit covers the registered ready, and its beat may wait at the bank mux
  reg  [2:0] queue_count;
  wire [2:0] position = queue_count - {2'b00, d2h_taken};
  wire       queue_full = position == QUEUE[2:0];

  assign beat_hold = beat3_valid & queue_full;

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

  // d2h output queue, slot 0 is the head
  localparam BEAT  = 512 + 64 + 12 + 2;

  reg  [QUEUE-1:0] queue_valid;
  reg  [4:0]       d2h_select;

  wire [BEAT-1:0] incoming = {beat3_poison, beat3_bogus, beat3_uqid, beat_byte_en, beat_data};

  wire [BEAT*(QUEUE+1)-1:0] queue_beat;
  wire [QUEUE-1:0]        load_here;

  wire [QUEUE-1:0] valid_shifted = d2h_taken ? {1'b0, queue_valid[QUEUE-1:1]} : queue_valid;

  assign queue_beat[BEAT*QUEUE +: BEAT] = {BEAT{1'b0}};

  generate
    for (j = 0; j < QUEUE; j = j + 1) begin : queue
      reg  [BEAT-1:0] beat;
      wire            slot_clk;

      assign load_here[j] = beat3_valid & (position == j);

      wpm_clock_gate u_gate (
        .clk     (clk),
        .enable  (load_here[j] | (d2h_taken & valid_shifted[j])),
        .scan_en (scan_en),
        .gclk    (slot_clk)
      );

      always @(posedge slot_clk) begin
        beat <= load_here[j] ? incoming : queue_beat[BEAT*(j+1) +: BEAT];
      end

      assign queue_beat[BEAT*j +: BEAT] = beat;
    end
  endgenerate


  always @(posedge clk) begin
    if (reset) begin
      queue_valid  <= {QUEUE{1'b0}};
      queue_count  <= 3'd0;
      d2h_taken    <= 1'b0;
      d2h_select   <= 5'd0;
      credit_count <= CREDITS;
    end else begin
      queue_valid  <= valid_shifted | load_here;
      queue_count  <= position + {2'b00, beat3_valid & ~queue_full};
      d2h_taken    <= d2h_valid & d2h_ready;
      d2h_select   <= {5{d2h_valid & d2h_ready}};
      credit_count <= credit_count - {2'b00, issue} + {2'b00, d2h_taken};
    end
  end

  // output stage: registered ready selects the next beat until the queue has advanced
  wire [BEAT-1:0] head_beat = queue_beat[0 +: BEAT];
  wire [BEAT-1:0] next_beat = queue_beat[BEAT +: BEAT];

  assign d2h_valid = d2h_taken ? queue_valid[1] : queue_valid[0];

  generate
    for (j = 0; j < 4; j = j + 1) begin : data_slice
      assign d2h_data[128*j +: 128] = d2h_select[j] ? next_beat[128*j +: 128] : head_beat[128*j +: 128];
    end
  endgenerate

  assign d2h_byte_en = d2h_select[4] ? next_beat[512 +: 64] : head_beat[512 +: 64];
  assign d2h_uqid    = d2h_select[4] ? next_beat[576 +: 12] : head_beat[576 +: 12];
  assign d2h_bogus   = d2h_select[4] ? next_beat[588] : head_beat[588];
  assign d2h_poison  = d2h_select[4] ? next_beat[589] : head_beat[589];

  assign beat_sent = d2h_taken;

endmodule
