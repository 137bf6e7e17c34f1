module wpm_regs #(
  parameter [7:0] REVISION = 8'h01,
  parameter       STATUS_ERROR_SUMMARY = 0
) (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        handshake_reset,

  input  wire        reg_clk,
  input  wire        reg_reset,
  input  wire        reg_req,
  output reg         reg_ack,
  input  wire        reg_write,
  input  wire [11:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output reg  [31:0] reg_rdata,

  output reg         ctrl_enable,
  output reg  [23:0] timeout_period,
  output reg         timeout_restart,

  // protocol errors
  input  wire [1:0]  lane_opcode_error,
  input  wire [1:0]  lane_range_error,
  input  wire        lane0_repeat,
  input  wire        lane1_repeat,
  input  wire [7:0]  lane_opcode,
  input  wire [23:0] lane_cqid,
  input  wire        snoop_range_error,
  input  wire [8:0]  snoop_error_index,
  input  wire        write_range_error,
  input  wire [8:0]  write_error_index,

  // other events
  input  wire        timeout_event,
  input  wire        timeout_allocated,
  input  wire [8:0]  timeout_index,
  input  wire        line_event,
  input  wire        beat_event,
  input  wire        cmp_event,
  input  wire [1:0]  lane_drained,

  input  wire [5:0]  table_count,
  input  wire [5:0]  completion_count
);

  localparam [23:0] ID_VALUE = 24'h5750_4D;

  // revision, one kept tie cell a bit, so that a metal change can set it
  wire [7:0] revision;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_revision
      wpm_revision_bit #(
        .VALUE (REVISION[bit_index])
      ) u_bit (
        .value (revision[bit_index])
      );
    end
  endgenerate

  // reg_clk side
  reg         request;
  reg         write_q;
  reg  [11:0] addr_q;
  reg  [24:0] wdata_q;
  wire        ack_seen;
  wire        unused_wdata = ^reg_wdata[30:24];
  reg         ack_core;
  reg  [31:0] rdata_core;

  always @(posedge reg_clk) begin
    if (reg_reset) begin
      request   <= 1'b0;
      write_q   <= 1'b0;
      addr_q    <= 12'd0;
      wdata_q   <= 25'd0;
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      request <= reg_req;
      write_q <= reg_write;
      addr_q  <= reg_addr;
      wdata_q <= {reg_wdata[31], reg_wdata[23:0]};
      reg_ack <= ack_seen;
      if (ack_seen & ~reg_ack) begin
        reg_rdata <= rdata_core;
      end
    end
  end

  wpm_sync u_ack_sync (
    .clk   (reg_clk),
    .reset (reg_reset),
    .d     (ack_core),
    .q     (ack_seen)
  );

  // core side of the handshake, reset from the register domain
  wire request_seen;

  wpm_sync u_request_sync (
    .clk   (clk),
    .reset (handshake_reset),
    .d     (request),
    .q     (request_seen)
  );

  wire access = request_seen & ~ack_core & ~core_reset;
  wire do_write = access & write_q;

  always @(posedge clk) begin
    if (handshake_reset) begin
      ack_core <= 1'b0;
    end else if (access) begin
      ack_core <= 1'b1;
    end else if (~request_seen) begin
      ack_core <= 1'b0;
    end
  end

  wire write_ctrl          = do_write & (addr_q == 12'h004);
  wire write_timeout       = do_write & (addr_q == 12'h008);
  wire clear_err_log       = do_write & (addr_q == 12'h010) & wdata_q[24];
  wire clear_err_count     = do_write & (addr_q == 12'h014);
  wire clear_timeout_log   = do_write & (addr_q == 12'h018) & wdata_q[24];
  wire clear_timeout_count = do_write & (addr_q == 12'h01C);
  wire clear_line_count    = do_write & (addr_q == 12'h020);
  wire clear_beat_count    = do_write & (addr_q == 12'h024);
  wire clear_cmp_count     = do_write & (addr_q == 12'h028);
  wire clear_drain_count   = do_write & (addr_q == 12'h02C);

  // event counters
  // the low byte carries into a flop that the upper bytes add in the next cycle, so a read takes the low
  // byte of the cycle before (count_low) to stay exact, and flops hold the all-ones state of bytes 1 and 2
  // (count_ones), so that no carry ripples from one upper byte into the next
  function [42:0] advance;
    input [31:0] value;
    input        carry;
    input [1:0]  ones;
    input [2:0]  step;
    input        clear;
    reg   [8:0]  low;
    reg          carry1;
    reg          carry2;
    reg   [31:0] next;
    begin
      low    = {1'b0, value[7:0]} + {6'd0, step};
      carry1 = carry & ones[0];
      carry2 = carry1 & ones[1];
      next   = {value[31:24] + {7'd0, carry2}, value[23:16] + {7'd0, carry1}, value[15:8] + {7'd0, carry}, low[7:0]};
      advance = {&next[23:16], &next[15:8], value[7:0], low[8], next};
      if (clear) begin
        advance = {2'b00, 8'd0, 1'b0, 29'd0, step};
      end
    end
  endfunction

  // error events, lane 0 ahead of lane 1 ahead of snoop reports ahead of writes
  reg  [3:0]  error_valid;
  reg  [5:0]  error_cause;
  reg  [7:0]  error_opcode;
  reg  [23:0] error_cqid;
  reg  [8:0]  error_snoop_index;
  reg  [8:0]  error_write_index;
  reg         timeout_valid;
  reg         timeout_was_allocated;
  reg  [8:0]  timeout_at;
  reg         line_valid;
  reg         beat_valid;
  reg         cmp_valid;
  reg  [1:0]  drain_valid;

  wire [1:0] lane_repeat = {lane1_repeat, lane0_repeat};
  wire [1:0] lane_error  = lane_opcode_error | lane_range_error | lane_repeat;

  always @(posedge clk) begin
    if (core_reset) begin
      error_valid   <= 4'd0;
      timeout_valid <= 1'b0;
      line_valid    <= 1'b0;
      beat_valid    <= 1'b0;
      cmp_valid     <= 1'b0;
      drain_valid   <= 2'd0;
    end else begin
      error_valid   <= {write_range_error, snoop_range_error, lane_error};
      timeout_valid <= timeout_event;
      line_valid    <= line_event;
      beat_valid    <= beat_event;
      cmp_valid     <= cmp_event;
      drain_valid   <= lane_drained;
    end
  end

  always @(posedge clk) begin
    error_cause[1:0]      <= lane_opcode_error[0] ? 2'd0 : (lane_range_error[0] ? 2'd1 : 2'd2);
    error_cause[3:2]      <= lane_opcode_error[1] ? 2'd0 : (lane_range_error[1] ? 2'd1 : 2'd2);
    error_cause[5:4]      <= 2'd3;
    error_opcode          <= lane_opcode;
    error_cqid            <= lane_cqid;
    error_snoop_index     <= snoop_error_index;
    error_write_index     <= write_error_index;
    timeout_was_allocated <= timeout_allocated;
    timeout_at            <= timeout_index;
  end

  // error log
  reg         err_log_valid;
  reg         err_log_overflow;
  reg  [1:0]  err_log_cause;
  reg         err_log_lane;
  reg  [3:0]  err_log_opcode;
  reg  [11:0] err_log_cqid;
  reg  [31:0] err_count;
  reg         err_count_carry;
  reg  [7:0]  err_count_low;
  reg  [1:0]  err_count_ones;

  wire       err_log_open = ~err_log_valid | clear_err_log;
  wire [2:0] error_total  = {2'b00, error_valid[0]} + {2'b00, error_valid[1]} + {2'b00, error_valid[2]} + {2'b00, error_valid[3]};

  always @(posedge clk) begin
    if (core_reset) begin
      err_log_valid    <= 1'b0;
      err_log_overflow <= 1'b0;
      err_log_cause    <= 2'd0;
      err_log_lane     <= 1'b0;
      err_log_opcode   <= 4'd0;
      err_log_cqid     <= 12'd0;
      err_count        <= 32'd0;
      err_count_carry  <= 1'b0;
      err_count_low    <= 8'd0;
      err_count_ones   <= 2'd0;
    end else begin
      {err_count_ones, err_count_low, err_count_carry, err_count} <= advance(err_count, err_count_carry, err_count_ones, error_total, clear_err_count);
      if (err_log_open) begin
        err_log_valid    <= |error_valid;
        err_log_overflow <= error_total > 3'd1;
        if (error_valid[0]) begin
          err_log_cause  <= error_cause[1:0];
          err_log_lane   <= 1'b0;
          err_log_opcode <= error_opcode[3:0];
          err_log_cqid   <= error_cqid[11:0];
        end else if (error_valid[1]) begin
          err_log_cause  <= error_cause[3:2];
          err_log_lane   <= 1'b1;
          err_log_opcode <= error_opcode[7:4];
          err_log_cqid   <= error_cqid[23:12];
        end else if (error_valid[2]) begin
          err_log_cause  <= error_cause[5:4];
          err_log_lane   <= 1'b0;
          err_log_opcode <= 4'd0;
          err_log_cqid   <= {3'd0, error_snoop_index};
        end else if (error_valid[3]) begin
          err_log_cause  <= error_cause[5:4];
          err_log_lane   <= 1'b1;
          err_log_opcode <= 4'd0;
          err_log_cqid   <= {3'd0, error_write_index};
        end else begin
          err_log_cause  <= 2'd0;
          err_log_lane   <= 1'b0;
          err_log_opcode <= 4'd0;
          err_log_cqid   <= 12'd0;
        end
      end else if (|error_valid) begin
        err_log_overflow <= 1'b1;
      end
    end
  end

  // timeout log
  reg         timeout_log_valid;
  reg         timeout_log_overflow;
  reg         timeout_log_allocated;
  reg  [8:0]  timeout_log_index;
  reg  [31:0] timeout_count;
  reg         timeout_count_carry;
  reg  [7:0]  timeout_count_low;
  reg  [1:0]  timeout_count_ones;

  wire timeout_log_open = ~timeout_log_valid | clear_timeout_log;

  always @(posedge clk) begin
    if (core_reset) begin
      timeout_log_valid     <= 1'b0;
      timeout_log_overflow  <= 1'b0;
      timeout_log_allocated <= 1'b0;
      timeout_log_index     <= 9'd0;
      timeout_count         <= 32'd0;
      timeout_count_carry   <= 1'b0;
      timeout_count_low     <= 8'd0;
      timeout_count_ones    <= 2'd0;
    end else begin
      {timeout_count_ones, timeout_count_low, timeout_count_carry, timeout_count} <= advance(timeout_count, timeout_count_carry, timeout_count_ones, {2'b00, timeout_valid}, clear_timeout_count);
      if (timeout_log_open) begin
        timeout_log_valid    <= timeout_valid;
        timeout_log_overflow <= 1'b0;
        if (timeout_valid) begin
          timeout_log_allocated <= timeout_was_allocated;
          timeout_log_index     <= timeout_at;
        end else begin
          timeout_log_allocated <= 1'b0;
          timeout_log_index     <= 9'd0;
        end
      end else if (timeout_valid) begin
        timeout_log_overflow <= 1'b1;
      end
    end
  end

  // counters and control
  reg [31:0] line_count;
  reg [31:0] beat_count;
  reg [31:0] cmp_count;
  reg [31:0] drain_count;
  reg        line_count_carry;
  reg        beat_count_carry;
  reg        cmp_count_carry;
  reg        drain_count_carry;
  reg [7:0]  line_count_low;
  reg [1:0]  line_count_ones;
  reg [7:0]  beat_count_low;
  reg [1:0]  beat_count_ones;
  reg [7:0]  cmp_count_low;
  reg [1:0]  cmp_count_ones;
  reg [7:0]  drain_count_low;
  reg [1:0]  drain_count_ones;

  wire [1:0] drain_total = {1'b0, drain_valid[0]} + {1'b0, drain_valid[1]};

  always @(posedge clk) begin
    if (core_reset) begin
      ctrl_enable       <= 1'b0;
      timeout_period    <= 24'h00_1000;
      timeout_restart   <= 1'b0;
      line_count        <= 32'd0;
      beat_count        <= 32'd0;
      cmp_count         <= 32'd0;
      drain_count       <= 32'd0;
      line_count_carry  <= 1'b0;
      beat_count_carry  <= 1'b0;
      cmp_count_carry   <= 1'b0;
      drain_count_carry <= 1'b0;
      line_count_low    <= 8'd0;
      line_count_ones   <= 2'd0;
      beat_count_low    <= 8'd0;
      beat_count_ones   <= 2'd0;
      cmp_count_low     <= 8'd0;
      cmp_count_ones    <= 2'd0;
      drain_count_low   <= 8'd0;
      drain_count_ones  <= 2'd0;
    end else begin
      if (write_ctrl & wdata_q[0]) begin
        ctrl_enable <= 1'b1;
      end
      if (write_timeout) begin
        timeout_period <= wdata_q[23:0];
      end
      timeout_restart <= write_timeout;
      {line_count_ones, line_count_low, line_count_carry, line_count}    <= advance(line_count, line_count_carry, line_count_ones, {2'b00, line_valid}, clear_line_count);
      {beat_count_ones, beat_count_low, beat_count_carry, beat_count}    <= advance(beat_count, beat_count_carry, beat_count_ones, {2'b00, beat_valid}, clear_beat_count);
      {cmp_count_ones, cmp_count_low, cmp_count_carry, cmp_count}       <= advance(cmp_count, cmp_count_carry, cmp_count_ones, {2'b00, cmp_valid}, clear_cmp_count);
      {drain_count_ones, drain_count_low, drain_count_carry, drain_count} <= advance(drain_count, drain_count_carry, drain_count_ones, {1'b0, drain_total}, clear_drain_count);
    end
  end

  // read data, held for the register clock side
  wire error_summary = (STATUS_ERROR_SUMMARY != 0) & (err_log_valid | timeout_log_valid);

  reg [31:0] read_value;

  always @(*) begin
    case (addr_q)
      12'h000: read_value = {ID_VALUE, revision};
      12'h004: read_value = {31'd0, ctrl_enable};
      12'h008: read_value = {8'd0, timeout_period};
      12'h00C: read_value = {10'd0, completion_count, 2'd0, table_count, 6'd0, error_summary, ctrl_enable};
      12'h010: read_value = {err_log_valid, err_log_overflow, err_log_cause, err_log_lane, err_log_opcode, 11'd0, err_log_cqid};
      12'h014: read_value = {err_count[31:8], err_count_low};
      12'h018: read_value = {timeout_log_valid, timeout_log_overflow, timeout_log_allocated, 20'd0, timeout_log_index};
      12'h01C: read_value = {timeout_count[31:8], timeout_count_low};
      12'h020: read_value = {line_count[31:8], line_count_low};
      12'h024: read_value = {beat_count[31:8], beat_count_low};
      12'h028: read_value = {cmp_count[31:8], cmp_count_low};
      12'h02C: read_value = {drain_count[31:8], drain_count_low};
      default: read_value = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (handshake_reset) begin
      rdata_core <= 32'd0;
    end else if (access & ~write_q) begin
      rdata_core <= read_value;
    end
  end

endmodule
