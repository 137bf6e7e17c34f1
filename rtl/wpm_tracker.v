module wpm_tracker #(
  parameter ENTRIES = 512,
  parameter GROUPS  = 8
) (
  input  wire                  clk,
  input  wire                  reset,
  input  wire                  scan_en,
  input  wire [23:0]           timeout_period,
  input  wire                  timeout_restart,
  input  wire                  write_held,

  // allocate port
  input  wire [GROUPS-1:0]     alloc_hit,
  input  wire [8*GROUPS-1:0]   alloc_row,
  input  wire [8*GROUPS-1:0]   alloc_col,
  input  wire [GROUPS-1:0]     alloc_gen,
  input  wire [GROUPS-1:0]     alloc_poison,

  // response ports
  input  wire [GROUPS-1:0]     lane0_hit,
  input  wire [8*GROUPS-1:0]   lane0_row,
  input  wire [8*GROUPS-1:0]   lane0_col,
  input  wire [6*GROUPS-1:0]   lane0_effect,
  input  wire [GROUPS-1:0]     lane1_hit,
  input  wire [8*GROUPS-1:0]   lane1_row,
  input  wire [8*GROUPS-1:0]   lane1_col,
  input  wire [6*GROUPS-1:0]   lane1_effect,
  input  wire [GROUPS-1:0]     lane_pair,

  // pull port
  input  wire [GROUPS-1:0]     pull_hit,
  input  wire [8*GROUPS-1:0]   pull_row,
  input  wire [8*GROUPS-1:0]   pull_col,

  // snoop reports
  input  wire [GROUPS-1:0]     snoop_hit,
  input  wire [8*GROUPS-1:0]   snoop_row,
  input  wire [8*GROUPS-1:0]   snoop_col,
  input  wire [GROUPS-1:0]     snoop_gen,

  // per port reductions, completions one cycle late
  output wire                  lane0_repeat,
  output wire                  lane0_ready,
  output wire                  lane0_done,
  output wire [1:0]            lane0_status,
  output wire                  lane1_repeat,
  output wire                  lane1_ready,
  output wire                  lane1_done,
  output wire [1:0]            lane1_status,
  output wire                  pull_snooped,
  output wire                  pull_poison,
  output wire                  pull_done,
  output wire [1:0]            pull_status,
  output wire                  alloc_done,
  output wire [1:0]            alloc_status,

  // sweep result
  output reg                   timeout_event,
  output reg                   timeout_allocated,
  output reg  [8:0]            timeout_index
);

  // effect bits
  localparam GO       = 0;
  localparam PULL     = 1;
  localparam DROP     = 2;
  localparam EXT_NEED = 3;
  localparam EXT_DONE = 4;
  localparam ERROR    = 5;

  localparam integer LAST = ENTRIES - 1;

  // sweep pointer with its copies
  reg  [8:0]          sweep_at;
  reg  [GROUPS-1:0]   sweep_hit;
  reg  [8*GROUPS-1:0] sweep_row;
  reg  [8*GROUPS-1:0] sweep_col;

  wire [8:0] sweep_next = (reset | (sweep_at == LAST[8:0])) ? 9'd0 : sweep_at + 9'd1;

  wire [GROUPS-1:0] sweep_group = {{(GROUPS-1){1'b0}}, 1'b1} << sweep_next[8:6];

  always @(posedge clk) begin
    sweep_at  <= sweep_next;
    sweep_hit <= sweep_group;
    sweep_row <= {GROUPS{8'd1 << sweep_next[5:3]}};
    sweep_col <= {GROUPS{8'd1 << sweep_next[2:0]}};
  end

  // aging tick
  // counts down from the period to 1 and reloads, also after a TIMEOUT write or while aging is off, and
  // flops hold whether bytes 0 and 1 are zero, so that no borrow ripples from one byte into the next
  reg  [23:0]       tick_count;
  reg  [1:0]        tick_zero;
  reg               tick_on;
  reg  [GROUPS-1:0] tick;

  wire tick_due  = tick_on & (tick_count == 24'd1);
  wire tick_load = timeout_restart | tick_due | ~tick_on;

  wire [23:0] tick_down;

  assign tick_down[7:0]   = tick_count[7:0] - 8'd1;
  assign tick_down[15:8]  = tick_count[15:8] - {7'd0, tick_zero[0]};
  assign tick_down[23:16] = tick_count[23:16] - {7'd0, tick_zero[0] & tick_zero[1]};

  wire [23:0] tick_next = tick_load ? timeout_period : tick_down;

  always @(posedge clk) begin
    if (reset) begin
      tick_count <= 24'd0;
      tick_zero  <= 2'b11;
      tick_on    <= 1'b0;
    end else begin
      tick_count <= tick_next;
      tick_zero  <= {tick_next[15:8] == 8'd0, tick_next[7:0] == 8'd0};
      tick_on    <= timeout_period != 24'd0;
    end
  end

  // A free entry skips a tick if the write port held its head line for completion queue room in
  // any cycle of the period, because that line or one behind it may be the one its early events wait for.
  reg               held_in_period;
  reg  [GROUPS-1:0] free_tick;

  wire held_now = held_in_period | write_held;

  always @(posedge clk) begin
    if (reset) begin
      tick           <= {GROUPS{1'b0}};
      free_tick      <= {GROUPS{1'b0}};
      held_in_period <= 1'b0;
    end else begin
      tick           <= {GROUPS{tick_due}};
      free_tick      <= {GROUPS{tick_due & ~held_now}};
      held_in_period <= held_now & ~tick_load;
    end
  end

  // one clock gate per group of 64 entries
  wire [GROUPS-1:0] group_clk;

  genvar gi;
  genvar e;

  generate
    for (gi = 0; gi < GROUPS; gi = gi + 1) begin : group
      wire touched = reset | alloc_hit[gi] | lane0_hit[gi] | lane1_hit[gi] | pull_hit[gi] | snoop_hit[gi] | sweep_hit[gi] | tick[gi];

      wpm_clock_gate u_gate (
        .clk     (clk),
        .enable  (touched),
        .scan_en (scan_en),
        .gclk    (group_clk[gi])
      );
    end
  endgenerate

  // per entry terms for the reductions
  // Each lane reads out a three-bit code: repeat (100 or 110), ready (010), or completed with its
  // status in the upper two bits (xx1). Repeat and ready are then decoded after the reduction.
  wire [ENTRIES-1:0] lane0_code2_term;
  wire [ENTRIES-1:0] lane0_code1_term;
  wire [ENTRIES-1:0] lane0_done_term;
  wire [ENTRIES-1:0] lane1_code2_term;
  wire [ENTRIES-1:0] lane1_code1_term;
  wire [ENTRIES-1:0] lane1_done_term;
  wire [ENTRIES-1:0] pull_snooped_term;
  wire [ENTRIES-1:0] pull_poison_term;
  wire [ENTRIES-1:0] pull_done_term;
  wire [ENTRIES-1:0] pull_error_term;
  wire [ENTRIES-1:0] alloc_done_term;
  wire [ENTRIES-1:0] alloc_status1_term;
  wire [ENTRIES-1:0] alloc_status0_term;
  wire [ENTRIES-1:0] sweep_fire_term;
  wire [ENTRIES-1:0] sweep_mark_term;

  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : entry
      localparam G = e / 64;
      localparam R = (e % 64) / 8;
      localparam C = e % 8;

      reg       allocated;
      reg       gen;
      reg       go;
      reg       pulled;
      reg       sent;
      reg       dropped;
      reg       ext_need;
      reg       ext_done;
      reg       snooped;
      reg       poison;
      reg       err;
      reg [1:0] age;
      reg       timed_out;

      wire alloc_sel = alloc_hit[G] & alloc_row[8*G + R] & alloc_col[8*G + C];
      wire lane0_sel = lane0_hit[G] & lane0_row[8*G + R] & lane0_col[8*G + C];
      wire lane1_sel = lane1_hit[G] & lane1_row[8*G + R] & lane1_col[8*G + C];
      wire pull_sel  = pull_hit[G] & pull_row[8*G + R] & pull_col[8*G + C];
      wire snoop_sel = snoop_hit[G] & snoop_row[8*G + R] & snoop_col[8*G + C];
      wire sweep_sel = sweep_hit[G] & sweep_row[8*G + R] & sweep_col[8*G + C];

      wire [5:0] effect0 = lane0_effect[6*G +: 6];
      wire [5:0] effect1 = lane1_effect[6*G +: 6];

      // each lane against the current state
      wire clash0 = (effect0[GO] & go) | (effect0[PULL] & (pulled | dropped)) | (effect0[DROP] & pulled) | (effect0[EXT_DONE] & ext_done);
      wire clash1 = (effect1[GO] & go) | (effect1[PULL] & (pulled | dropped)) | (effect1[DROP] & pulled) | (effect1[EXT_DONE] & ext_done);

      // lane 1 also repeats what lane 0 sets here, which lane_pair gives from the decoder
      wire repeat0 = lane0_sel & clash0;
      wire apply0  = lane0_sel & ~clash0;
      wire repeat1 = lane1_sel & (clash1 | (lane_pair[G] & ~clash0));
      wire apply1  = lane1_sel & ~repeat1;

      wire go_b       = go | (apply0 & effect0[GO]) | (apply1 & effect1[GO]);
      wire pulled_b   = pulled | (apply0 & effect0[PULL]) | (apply1 & effect1[PULL]);
      wire dropped_b  = dropped | (apply0 & effect0[DROP]) | (apply1 & effect1[DROP]);
      wire ext_need_b = ext_need | (apply0 & effect0[EXT_NEED]) | (apply1 & effect1[EXT_NEED]);
      wire ext_done_b = ext_done | (apply0 & effect0[EXT_DONE]) | (apply1 & effect1[EXT_DONE]);
      wire err_b      = err | (apply0 & effect0[ERROR]) | (apply1 & effect1[ERROR]);

      wire allocated_b = allocated | alloc_sel;
      wire sent_b      = sent | pull_sel;
      wire gen_b       = alloc_sel ? alloc_gen[G] : gen;
      wire poison_b    = alloc_sel ? alloc_poison[G] : poison;

      // completion, taken by pull, then lane 0, lane 1, allocate
      wire done = allocated_b & go_b & (sent_b | dropped_b) & (~ext_need_b | ext_done_b);

      wire status1 = err_b | (snooped & sent_b);
      wire status0 = err_b | (~(snooped & sent_b) & dropped_b);

      wire claim_pull  = done & pull_sel;
      wire claim_lane0 = done & apply0 & ~pull_sel;
      wire claim_lane1 = done & apply1 & ~pull_sel & ~apply0;
      wire claim_alloc = done & alloc_sel & ~pull_sel & ~apply0 & ~apply1;

      // a report is ignored once the pull port sends, so snooped and sent together mean bogus
      wire snoop_take = snoop_sel & (allocated ? ((snoop_gen[G] == gen) & ~sent & ~pull_sel) : (snoop_gen[G] != gen));

      // sweep
      wire active      = allocated | go | pulled | dropped | ext_done | snooped;
      wire sweep_due   = sweep_sel & (age == 2'd3) & ~timed_out;
      wire sweep_mark  = sweep_due & allocated;
      wire sweep_clear = sweep_due & ~allocated & ~alloc_sel & ~lane0_sel & ~lane1_sel;

      always @(posedge group_clk[G]) begin
        if (reset) begin
          allocated <= 1'b0;
          gen       <= 1'b1;
          go        <= 1'b0;
          pulled    <= 1'b0;
          sent      <= 1'b0;
          dropped   <= 1'b0;
          ext_need  <= 1'b0;
          ext_done  <= 1'b0;
          snooped   <= 1'b0;
          poison    <= 1'b0;
          err       <= 1'b0;
          age       <= 2'd0;
          timed_out <= 1'b0;
        end else if (done | sweep_clear) begin
          allocated <= 1'b0;
          gen       <= gen_b;
          go        <= 1'b0;
          pulled    <= 1'b0;
          sent      <= 1'b0;
          dropped   <= 1'b0;
          ext_need  <= 1'b0;
          ext_done  <= 1'b0;
          snooped   <= sweep_clear & snoop_take;
          poison    <= 1'b0;
          err       <= 1'b0;
          age       <= 2'd0;
          timed_out <= 1'b0;
        end else begin
          allocated <= allocated_b;
          gen       <= gen_b;
          go        <= go_b;
          pulled    <= pulled_b;
          sent      <= sent_b;
          dropped   <= dropped_b;
          ext_need  <= ext_need_b;
          ext_done  <= ext_done_b;
          snooped   <= snooped | snoop_take;
          poison    <= poison_b;
          err       <= err_b;
          if ((allocated ? tick[G] : free_tick[G]) & active & (age != 2'd3)) begin
            age <= age + 2'd1;
          end
          timed_out <= timed_out | sweep_mark;
        end
      end

      assign lane0_code2_term[e]  = repeat0 | (claim_lane0 & status1);
      assign lane0_code1_term[e]  = lane0_sel & allocated_b & (~claim_lane0 | status0);
      assign lane0_done_term[e]   = claim_lane0;
      assign lane1_code2_term[e]  = repeat1 | (claim_lane1 & status1);
      assign lane1_code1_term[e]  = lane1_sel & allocated_b & (~claim_lane1 | status0);
      assign lane1_done_term[e]   = claim_lane1;
      assign pull_snooped_term[e] = pull_sel & snooped;
      assign pull_poison_term[e]  = pull_sel & poison;
      assign pull_done_term[e]    = claim_pull;
      // a pulled entry is never dropped, so its status is error, bogus or ok
      assign pull_error_term[e]   = pull_sel & err_b;
      assign alloc_done_term[e]    = claim_alloc;
      assign alloc_status1_term[e] = alloc_sel & status1;
      assign alloc_status0_term[e] = alloc_sel & status0;
      assign sweep_fire_term[e]    = sweep_mark | sweep_clear;
      assign sweep_mark_term[e]    = sweep_mark;
    end
  endgenerate

  // and-or reductions in groups, one selected entry per port
  // Completions and their status are registered in each group and joined in the next cycle. The
  // lanes' repeat and ready, and the pull's snooped and poison bits, are joined in the same cycle.
  wire [GROUPS-1:0] lane0_code2_group;
  wire [GROUPS-1:0] lane0_code1_group;
  wire [GROUPS-1:0] lane0_done_group;
  wire [GROUPS-1:0] lane1_code2_group;
  wire [GROUPS-1:0] lane1_code1_group;
  wire [GROUPS-1:0] lane1_done_group;
  wire [GROUPS-1:0] pull_snooped_group;

  reg [GROUPS-1:0] pull_found;
  reg [GROUPS-1:0] pull_found_snooped;
  reg [GROUPS-1:0] pull_found_error;
  reg [GROUPS-1:0] lane0_found;
  reg [GROUPS-1:0] lane0_found_status1;
  reg [GROUPS-1:0] lane0_found_status0;
  reg [GROUPS-1:0] lane1_found;
  reg [GROUPS-1:0] lane1_found_status1;
  reg [GROUPS-1:0] lane1_found_status0;
  reg [GROUPS-1:0] alloc_found;
  reg [GROUPS-1:0] alloc_found_status1;
  reg [GROUPS-1:0] alloc_found_status0;

  generate
    for (gi = 0; gi < GROUPS; gi = gi + 1) begin : found
      localparam FIRST = 64 * gi;
      localparam SIZE  = (gi == GROUPS - 1) ? ENTRIES - FIRST : 64;

      assign lane0_code2_group[gi]  = |lane0_code2_term[FIRST +: SIZE];
      assign lane0_code1_group[gi]  = |lane0_code1_term[FIRST +: SIZE];
      assign lane0_done_group[gi]   = |lane0_done_term[FIRST +: SIZE];
      assign lane1_code2_group[gi]  = |lane1_code2_term[FIRST +: SIZE];
      assign lane1_code1_group[gi]  = |lane1_code1_term[FIRST +: SIZE];
      assign lane1_done_group[gi]   = |lane1_done_term[FIRST +: SIZE];
      assign pull_snooped_group[gi] = |pull_snooped_term[FIRST +: SIZE];

      always @(posedge clk) begin
        if (reset) begin
          pull_found[gi]  <= 1'b0;
          lane0_found[gi] <= 1'b0;
          lane1_found[gi] <= 1'b0;
          alloc_found[gi] <= 1'b0;
        end else begin
          pull_found[gi]  <= |pull_done_term[FIRST +: SIZE];
          lane0_found[gi] <= lane0_done_group[gi];
          lane1_found[gi] <= lane1_done_group[gi];
          alloc_found[gi] <= |alloc_done_term[FIRST +: SIZE];
        end
      end

      always @(posedge clk) begin
        pull_found_snooped[gi]  <= pull_snooped_group[gi];
        pull_found_error[gi]    <= |pull_error_term[FIRST +: SIZE];
        lane0_found_status1[gi] <= lane0_code2_group[gi];
        lane0_found_status0[gi] <= lane0_code1_group[gi];
        lane1_found_status1[gi] <= lane1_code2_group[gi];
        lane1_found_status0[gi] <= lane1_code1_group[gi];
        alloc_found_status1[gi] <= |alloc_status1_term[FIRST +: SIZE];
        alloc_found_status0[gi] <= |alloc_status0_term[FIRST +: SIZE];
      end
    end
  endgenerate

  assign lane0_repeat = |lane0_code2_group & ~(|lane0_done_group);
  assign lane0_ready  = |lane0_code1_group | (|lane0_done_group);
  assign lane1_repeat = |lane1_code2_group & ~(|lane1_done_group);
  assign lane1_ready  = |lane1_code1_group | (|lane1_done_group);
  assign pull_snooped = |pull_snooped_group;
  assign pull_poison  = |pull_poison_term;

  // status is read only with its done bit
  assign pull_done       = |pull_found;
  assign pull_status[1]  = |pull_found_error | (|pull_found_snooped);
  assign pull_status[0]  = |pull_found_error;
  assign lane0_done      = |lane0_found;
  assign lane0_status[1] = |lane0_found_status1;
  assign lane0_status[0] = |lane0_found_status0;
  assign lane1_done      = |lane1_found;
  assign lane1_status[1] = |lane1_found_status1;
  assign lane1_status[0] = |lane1_found_status0;
  assign alloc_done      = |alloc_found;
  assign alloc_status[1] = |alloc_found_status1;
  assign alloc_status[0] = |alloc_found_status0;

  always @(posedge clk) begin
    if (reset) begin
      timeout_event     <= 1'b0;
      timeout_allocated <= 1'b0;
    end else begin
      timeout_event     <= |sweep_fire_term;
      timeout_allocated <= |sweep_mark_term;
    end
  end

  always @(posedge clk) begin
    timeout_index <= sweep_at;
  end

endmodule
