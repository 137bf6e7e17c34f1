module wpm_rsp_decode #(
  parameter ENTRIES = 512,
  parameter GROUPS  = 8
) (
  input  wire                  clk,
  input  wire                  reset,
  input  wire                  enable,

  input  wire [1:0]            h2d_valid,
  output reg                   h2d_ready,
  input  wire [63:0]           h2d_header,

  input  wire                  snp_valid,
  output reg                   snp_ready,
  input  wire [8:0]            snp_index,
  input  wire                  snp_gen,

  input  wire                  completion_room,
  input  wire                  table_room,

  // decoded responses, one bit or field per lane
  output reg  [1:0]            lane_pull,
  output reg  [1:0]            lane_drain_pull,
  output reg  [1:0]            lane_drained,
  output reg  [1:0]            lane_opcode_error,
  output reg  [1:0]            lane_range_error,
  output reg  [7:0]            lane_opcode,
  output reg  [23:0]           lane_cqid,
  output reg  [23:0]           lane_uqid,

  // cqid copies for the tracker, each driving one group of 64 entries
  output reg  [GROUPS-1:0]     lane0_hit,
  output reg  [8*GROUPS-1:0]   lane0_row,
  output reg  [8*GROUPS-1:0]   lane0_col,
  output reg  [6*GROUPS-1:0]   lane0_effect,
  output reg  [GROUPS-1:0]     lane1_hit,
  output reg  [8*GROUPS-1:0]   lane1_row,
  output reg  [8*GROUPS-1:0]   lane1_col,
  output reg  [6*GROUPS-1:0]   lane1_effect,
  output reg  [GROUPS-1:0]     lane_pair,

  output reg  [GROUPS-1:0]     snoop_hit,
  output reg  [8*GROUPS-1:0]   snoop_row,
  output reg  [8*GROUPS-1:0]   snoop_col,
  output reg  [GROUPS-1:0]     snoop_gen,
  output reg                   snoop_range_error,
  output reg  [8:0]            snoop_error_index
);

  localparam integer LIMIT_VALUE = ENTRIES;
  localparam [11:0] LIMIT = LIMIT_VALUE[11:0];

  // effect bits
  localparam GO       = 0;
  localparam PULL     = 1;
  localparam DROP     = 2;
  localparam EXT_NEED = 3;
  localparam EXT_DONE = 4;
  localparam ERROR    = 5;
  localparam KNOWN    = 6;

  reg enable_q;

  always @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= enable;
    end
  end

  // h2d input stage
  // the pins go straight into flops with no enable, because the link layer leaves little of the cycle
  // the decoder empties the stage every cycle, and a header counts only if h2d_ready was high with it
  reg  [1:0]  h2d_slot_valid;
  reg  [63:0] h2d_slot_header;
  reg         h2d_slot_ready;

  always @(posedge clk) begin
    h2d_slot_valid  <= h2d_valid;
    h2d_slot_header <= h2d_header;
  end

  always @(posedge clk) begin
    if (reset) begin
      h2d_ready      <= 1'b0;
      h2d_slot_ready <= 1'b0;
    end else begin
      h2d_ready      <= completion_room & table_room;
      h2d_slot_ready <= h2d_ready;
    end
  end

  wire [1:0]  head_valid  = h2d_slot_valid & {2{h2d_slot_ready}};
  wire [63:0] head_header = h2d_slot_header;

  // opcode decode
  function [6:0] decode;
    input [3:0] op;
    input [3:0] state;
    begin
      decode = 7'd0;
      decode[KNOWN] = 1'b1;
      case (op)
        4'b0001: decode[PULL] = 1'b1;
        4'b0100: begin
          decode[GO]    = 1'b1;
          decode[ERROR] = state == 4'b0100;
        end
        4'b0101: begin
          decode[GO]   = 1'b1;
          decode[PULL] = 1'b1;
        end
        4'b0110: decode[EXT_DONE] = 1'b1;
        4'b1000: begin
          decode[GO]   = 1'b1;
          decode[DROP] = 1'b1;
        end
        4'b1101: begin
          decode[GO]       = 1'b1;
          decode[PULL]     = 1'b1;
          decode[EXT_NEED] = 1'b1;
        end
        4'b1111: begin
          decode[GO]    = 1'b1;
          decode[PULL]  = 1'b1;
          decode[ERROR] = 1'b1;
        end
        default: decode[KNOWN] = 1'b0;
      endcase
    end
  endfunction

  wire [3:0]  opcode [0:1];
  wire [11:0] uqid   [0:1];
  wire [11:0] cqid   [0:1];
  wire [6:0]  decoded [0:1];
  wire [5:0]  effect [0:1];
  wire [1:0]  known;
  wire [1:0]  carries_pull;
  wire [1:0]  in_range;
  wire [1:0]  accept;

  genvar l;

  generate
    for (l = 0; l < 2; l = l + 1) begin : lane
      assign opcode[l]       = head_header[32*l +: 4];
      assign uqid[l]         = head_header[32*l + 4 +: 12];
      assign cqid[l]         = head_header[32*l + 18 +: 12];
      assign decoded[l]      = decode(opcode[l], head_header[32*l + 4 +: 4]);
      assign effect[l]       = decoded[l][5:0];
      assign known[l]        = decoded[l][KNOWN];
      assign carries_pull[l] = decoded[l][PULL];
      assign in_range[l]     = cqid[l] < LIMIT;
      assign accept[l]       = head_valid[l] & enable_q & known[l] & in_range[l];
    end
  endgenerate

  wire unused_header = ^{head_header[63:62], head_header[49:48], head_header[31:30], head_header[17:16]};

  // decoded response registers
  wire [GROUPS-1:0] lane0_group = {{(GROUPS-1){1'b0}}, 1'b1} << cqid[0][8:6];
  wire [GROUPS-1:0] lane1_group = {{(GROUPS-1){1'b0}}, 1'b1} << cqid[1][8:6];

  // lane 1 names lane 0's entry and sets a bit that lane 0 sets too
  wire same_entry = accept[0] & accept[1] & (cqid[0] == cqid[1]);
  wire overlap    = (effect[1][GO] & effect[0][GO]) | (effect[1][PULL] & (effect[0][PULL] | effect[0][DROP])) | (effect[1][DROP] & effect[0][PULL]) | (effect[1][EXT_DONE] & effect[0][EXT_DONE]);

  always @(posedge clk) begin
    if (reset) begin
      lane_pull         <= 2'b00;
      lane_drain_pull   <= 2'b00;
      lane_drained      <= 2'b00;
      lane_opcode_error <= 2'b00;
      lane_range_error  <= 2'b00;
      lane0_hit         <= {GROUPS{1'b0}};
      lane1_hit         <= {GROUPS{1'b0}};
    end else begin
      lane_pull         <= accept & carries_pull;
      lane_drain_pull   <= head_valid & ~{enable_q, enable_q} & known & in_range & carries_pull;
      lane_drained      <= head_valid & ~{enable_q, enable_q} & known & in_range;
      lane_opcode_error <= head_valid & ~known;
      lane_range_error  <= head_valid & known & ~in_range;
      lane0_hit         <= lane0_group & {GROUPS{accept[0]}};
      lane1_hit         <= lane1_group & {GROUPS{accept[1]}};
    end
  end

  always @(posedge clk) begin
    lane_opcode <= {opcode[1], opcode[0]};
    lane_cqid   <= {cqid[1], cqid[0]};
    lane_uqid   <= {uqid[1], uqid[0]};
    lane0_row    <= {GROUPS{8'd1 << cqid[0][5:3]}};
    lane0_col    <= {GROUPS{8'd1 << cqid[0][2:0]}};
    lane0_effect <= {GROUPS{effect[0]}};
    lane1_row    <= {GROUPS{8'd1 << cqid[1][5:3]}};
    lane1_col    <= {GROUPS{8'd1 << cqid[1][2:0]}};
    lane1_effect <= {GROUPS{effect[1]}};
    lane_pair    <= {GROUPS{same_entry & overlap}};
  end

  // snoop skid buffer
  reg        snp_write_ptr;
  reg        snp_read_ptr;
  reg  [1:0] snp_count;
  reg  [8:0] snp_slot0_index;
  reg        snp_slot0_gen;
  reg  [8:0] snp_slot1_index;
  reg        snp_slot1_gen;

  wire       snp_enqueue = snp_valid & snp_ready;
  wire       snp_dequeue = snp_count != 2'd0;
  wire [1:0] snp_count_next = snp_count + {1'b0, snp_enqueue} - {1'b0, snp_dequeue};

  always @(posedge clk) begin
    if (reset) begin
      snp_write_ptr <= 1'b0;
      snp_read_ptr  <= 1'b0;
      snp_count     <= 2'd0;
      snp_ready     <= 1'b0;
    end else begin
      snp_write_ptr <= snp_write_ptr ^ snp_enqueue;
      snp_read_ptr  <= snp_read_ptr ^ snp_dequeue;
      snp_count     <= snp_count_next;
      snp_ready     <= snp_count_next != 2'd2;
    end
  end

  always @(posedge clk) begin
    if (snp_enqueue & ~snp_write_ptr) begin
      snp_slot0_index <= snp_index;
      snp_slot0_gen   <= snp_gen;
    end
    if (snp_enqueue & snp_write_ptr) begin
      snp_slot1_index <= snp_index;
      snp_slot1_gen   <= snp_gen;
    end
  end

  wire [8:0] snp_head_index = snp_read_ptr ? snp_slot1_index : snp_slot0_index;
  wire       snp_head_gen   = snp_read_ptr ? snp_slot1_gen : snp_slot0_gen;
  wire       snp_in_range   = {3'b000, snp_head_index} < LIMIT;

  // reports are discarded while draining
  wire snp_accept = snp_dequeue & snp_in_range & enable_q;

  wire [GROUPS-1:0] snoop_group = {{(GROUPS-1){1'b0}}, 1'b1} << snp_head_index[8:6];

  always @(posedge clk) begin
    if (reset) begin
      snoop_hit         <= {GROUPS{1'b0}};
      snoop_range_error <= 1'b0;
    end else begin
      snoop_range_error <= snp_dequeue & ~snp_in_range & enable_q;
      snoop_hit         <= snoop_group & {GROUPS{snp_accept}};
    end
  end

  always @(posedge clk) begin
    snoop_error_index <= snp_head_index;
    snoop_row         <= {GROUPS{8'd1 << snp_head_index[5:3]}};
    snoop_col         <= {GROUPS{8'd1 << snp_head_index[2:0]}};
    snoop_gen         <= {GROUPS{snp_head_gen}};
  end

endmodule
