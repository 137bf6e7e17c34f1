module wpm_completion (
  input  wire        clk,
  input  wire        reset,

  // completions found by the tracker, in push order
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
  reg  [3:0]      push_valid;
  reg  [4*ITEM-1:0] push_item;

  always @(posedge clk) begin
    if (reset) begin
      push_valid <= 4'd0;
    end else begin
      push_valid <= {alloc_done, lane1_done, lane0_done, pull_done};
    end
  end

  always @(posedge clk) begin
    push_item <= {alloc_status, alloc_index, lane1_status, lane1_index, lane0_status, lane0_index, pull_status, pull_index};
  end

  // circular buffer
  reg  [ITEM*DEPTH-1:0] buffer;
  reg  [4:0]            head;
  reg  [4:0]            tail;
  reg  [5:0]            buffer_count;

  wire [4:0] place0 = tail;
  wire [4:0] place1 = tail + {4'd0, push_valid[0]};
  wire [4:0] place2 = tail + {4'd0, push_valid[0]} + {4'd0, push_valid[1]};
  wire [4:0] place3 = tail + {4'd0, push_valid[0]} + {4'd0, push_valid[1]} + {4'd0, push_valid[2]};
  wire [2:0] pushes = {2'd0, push_valid[0]} + {2'd0, push_valid[1]} + {2'd0, push_valid[2]} + {2'd0, push_valid[3]};

  genvar j;

  generate
    for (j = 0; j < DEPTH; j = j + 1) begin : entry
      wire write0 = push_valid[0] & (place0 == j);
      wire write1 = push_valid[1] & (place1 == j);
      wire write2 = push_valid[2] & (place2 == j);
      wire write3 = push_valid[3] & (place3 == j);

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
      tail         <= 5'd0;
      buffer_count <= 6'd0;
    end else begin
      out_valid    <= {remain1 | fill1, remain0 | fill0};
      cmp_taken    <= cmp_valid & cmp_ready;
      head         <= head + {4'd0, fill};
      tail         <= tail + {2'd0, pushes};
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

  // the thresholds leave room for twelve completions in flight behind the checks
  assign occupancy = buffer_count + {5'd0, out_valid[0]} + {5'd0, out_valid[1]};
  assign lane_room = occupancy <= (h2d_ready ? 6'd14 : 6'd16);

  always @(posedge clk) begin
    if (reset) begin
      room <= 1'b0;
    end else begin
      room <= occupancy <= (h2d_ready ? 6'd12 : 6'd14);
    end
  end

  assign cmp_sent = cmp_taken;

endmodule
