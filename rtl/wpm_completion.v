module wpm_completion (
  input  wire        clk,
  input  wire        reset,

  // completions found by the tracker one cycle late, in push order, and each port's index of the tracker's cycle
  input  wire        pull_done,
  input  wire [1:0]  pull_status,
  input  wire [8:0]  pull_index,
  input  wire        lane0_done,
  input  wire [1:0]  lane0_status,
  input  wire [8:0]  lane0_index,
  input  wire        lane1_done,
  input  wire [1:0]  lane1_status,
  input  wire [8:0]  lane1_index,
  input  wire        alloc_done,
  input  wire [1:0]  alloc_status,
  input  wire [8:0]  alloc_index,

  // room for what is in flight
  input  wire        h2d_ready,
  output wire        lane_room,
  output reg         room,
  output wire        room_next,

  output wire        cmp_valid,
  input  wire        cmp_ready,
  output wire [8:0]  cmp_index,
  output wire [2:0]  cmp_status,

  output wire [5:0]  occupancy,
  output wire        cmp_sent
);

  localparam DEPTH = 32;
  localparam ITEM  = 11;

  // push registers
  reg  [35:0]       found_index;
  reg  [3:0]        push_valid;
  reg  [4*ITEM-1:0] push_item;

  always @(posedge clk) begin
    found_index <= {alloc_index, lane1_index, lane0_index, pull_index};
  end

  always @(posedge clk) begin
    if (reset) begin
      push_valid <= 4'd0;
    end else begin
      push_valid <= {alloc_done, lane1_done, lane0_done, pull_done};
    end
  end

  always @(posedge clk) begin
    push_item <= {alloc_status, found_index[27 +: 9], lane1_status, found_index[18 +: 9], lane0_status, found_index[9 +: 9], pull_status, found_index[0 +: 9]};
  end

  // circular buffer, the tail kept one-hot so that each entry finds its push without an adder
  reg  [ITEM*DEPTH-1:0] buffer;
  reg  [4:0]            head;
  reg  [DEPTH-1:0]      tail_select;
  reg  [5:0]            buffer_count;

  wire [DEPTH-1:0] after1 = {tail_select[DEPTH-2:0], tail_select[DEPTH-1]};
  wire [DEPTH-1:0] after2 = {tail_select[DEPTH-3:0], tail_select[DEPTH-1:DEPTH-2]};
  wire [DEPTH-1:0] after3 = {tail_select[DEPTH-4:0], tail_select[DEPTH-1:DEPTH-3]};
  wire [DEPTH-1:0] after4 = {tail_select[DEPTH-5:0], tail_select[DEPTH-1:DEPTH-4]};

  wire [1:0] below2 = {1'b0, push_valid[0]} + {1'b0, push_valid[1]};
  wire [1:0] below3 = below2 + {1'b0, push_valid[2]};
  wire [2:0] pushes = {1'b0, below3} + {2'd0, push_valid[3]};

  wire [DEPTH-1:0] place0 = tail_select;
  wire [DEPTH-1:0] place1 = push_valid[0] ? after1 : tail_select;
  wire [DEPTH-1:0] place2 = (below2 == 2'd2) ? after2 : ((below2 == 2'd1) ? after1 : tail_select);
  wire [DEPTH-1:0] place3 = (below3 == 2'd3) ? after3 : ((below3 == 2'd2) ? after2 : ((below3 == 2'd1) ? after1 : tail_select));

  genvar j;

  generate
    for (j = 0; j < DEPTH; j = j + 1) begin : entry
      wire write0 = push_valid[0] & place0[j];
      wire write1 = push_valid[1] & place1[j];
      wire write2 = push_valid[2] & place2[j];
      wire write3 = push_valid[3] & place3[j];

      always @(posedge clk) begin
        if (write0 | write1 | write2 | write3) begin
          buffer[ITEM*j +: ITEM] <= (push_item[0 +: ITEM] & {ITEM{write0}}) | (push_item[ITEM +: ITEM] & {ITEM{write1}}) | (push_item[2*ITEM +: ITEM] & {ITEM{write2}}) | (push_item[3*ITEM +: ITEM] & {ITEM{write3}});
        end
      end
    end
  endgenerate

  wire [ITEM-1:0] buffer_head = buffer[ITEM*head +: ITEM];

  // output stage, slot 0 is the head
  reg  [1:0]      out_valid;
  reg  [ITEM-1:0] out_item0;
  reg  [ITEM-1:0] out_item1;
  reg             cmp_taken;

  wire remain0 = cmp_taken ? out_valid[1] : out_valid[0];
  wire remain1 = ~cmp_taken & out_valid[1];
  wire fill    = (buffer_count != 6'd0) & ~remain1;
  wire fill0   = fill & ~remain0;
  wire fill1   = fill & remain0;

  always @(posedge clk) begin
    if (reset) begin
      out_valid    <= 2'b00;
      cmp_taken    <= 1'b0;
      head         <= 5'd0;
      tail_select  <= {{(DEPTH-1){1'b0}}, 1'b1};
      buffer_count <= 6'd0;
    end else begin
      out_valid    <= {remain1 | fill1, remain0 | fill0};
      cmp_taken    <= cmp_valid & cmp_ready;
      head         <= head + {4'd0, fill};
      case (pushes)
        3'd1:    tail_select <= after1;
        3'd2:    tail_select <= after2;
        3'd3:    tail_select <= after3;
        3'd4:    tail_select <= after4;
        default: tail_select <= tail_select;
      endcase
      buffer_count <= buffer_count + {3'd0, pushes} - {5'd0, fill};
    end
  end

  always @(posedge clk) begin
    if (fill0) begin
      out_item0 <= buffer_head;
    end else if (cmp_taken) begin
      out_item0 <= out_item1;
    end
    if (fill1) begin
      out_item1 <= buffer_head;
    end
  end

  assign cmp_valid  = cmp_taken ? out_valid[1] : out_valid[0];
  assign cmp_index  = cmp_taken ? out_item1[8:0] : out_item0[8:0];
  assign cmp_status = {1'b0, cmp_taken ? out_item1[10:9] : out_item0[10:9]};

  // a response is written four cycles after its transfer and a pull or a write three cycles after its issue
  // or grant, so 20 more completions, 22 with h2d_ready high, can follow a passing check into 32 places
  assign occupancy = buffer_count + {5'd0, out_valid[0]} + {5'd0, out_valid[1]};
  assign lane_room = occupancy <= (h2d_ready ? 6'd10 : 6'd12);
  assign room_next = occupancy <= (h2d_ready ? 6'd8 : 6'd10);

  always @(posedge clk) begin
    if (reset) begin
      room <= 1'b0;
    end else begin
      room <= room_next;
    end
  end

  assign cmp_sent = cmp_taken;

endmodule
