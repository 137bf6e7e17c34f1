module wpm_top #(
  parameter       ENTRIES = 384,
  parameter [7:0] REVISION = 8'h01,
  parameter       STATUS_ERROR_SUMMARY = 0
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         wr_valid,
  output wire         wr_ready,
  input  wire [8:0]   wr_index,
  input  wire         wr_gen,
  input  wire [511:0] wr_data,
  input  wire [63:0]  wr_byte_en,
  input  wire         wr_poison,

  output wire         cmp_valid,
  input  wire         cmp_ready,
  output wire [8:0]   cmp_index,
  output wire [2:0]   cmp_status,

  input  wire         snp_valid,
  output wire         snp_ready,
  input  wire [8:0]   snp_index,
  input  wire         snp_gen,

  input  wire [1:0]   h2d_valid,
  output wire         h2d_ready,
  input  wire [63:0]  h2d_header,

  output wire         d2h_valid,
  input  wire         d2h_ready,
  output wire [511:0] d2h_data,
  output wire [63:0]  d2h_byte_en,
  output wire [11:0]  d2h_uqid,
  output wire         d2h_bogus,
  output wire         d2h_poison,

  input  wire         reg_clk,
  input  wire         reg_rst_n,
  input  wire         reg_req,
  output wire         reg_ack,
  input  wire         reg_write,
  input  wire [11:0]  reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire [31:0]  reg_rdata,

  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  localparam GROUPS = (ENTRIES + 63) / 64;

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  wire unused_scan_in = ^scan_in;

  // resets
  wire core_reset;
  wire reg_reset;
  wire handshake_reset;

  wpm_reset_sync u_core_reset (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .reset     (core_reset)
  );

  wpm_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_pin_n (reg_rst_n),
    .reset     (reg_reset)
  );

  wpm_reset_sync u_handshake_reset (
    .clk       (clk),
    .rst_pin_n (reg_rst_n),
    .reset     (handshake_reset)
  );

  // interconnect
  wire                ctrl_enable;
  wire [23:0]         timeout_period;
  wire                timeout_restart;

  wire                write_want;
  wire                write_bank;
  wire [4:0]          slice_bank;
  wire [39:0]         slice_row;
  wire [511:0]        write_data;
  wire [63:0]         write_byte_en;
  wire                write_grant;

  wire                alloc_valid;
  wire [8:0]          alloc_index;
  wire [GROUPS-1:0]   alloc_hit;
  wire [8*GROUPS-1:0] alloc_row;
  wire [8*GROUPS-1:0] alloc_col;
  wire [GROUPS-1:0]   alloc_gen;
  wire [GROUPS-1:0]   alloc_poison;

  wire [1:0]          lane_pull;
  wire [1:0]          lane_drain_pull;
  wire [1:0]          lane_drained;
  wire [1:0]          lane_opcode_error;
  wire [1:0]          lane_range_error;
  wire [7:0]          lane_opcode;
  wire [23:0]         lane_cqid;
  wire [23:0]         lane_uqid;
  wire [GROUPS-1:0]   lane0_hit;
  wire [8*GROUPS-1:0] lane0_row;
  wire [8*GROUPS-1:0] lane0_col;
  wire [6*GROUPS-1:0] lane0_effect;
  wire [GROUPS-1:0]   lane1_hit;
  wire [8*GROUPS-1:0] lane1_row;
  wire [8*GROUPS-1:0] lane1_col;
  wire [6*GROUPS-1:0] lane1_effect;
  wire [GROUPS-1:0]   lane_pair;

  wire [GROUPS-1:0]   snoop_hit;
  wire [8*GROUPS-1:0] snoop_row;
  wire [8*GROUPS-1:0] snoop_col;
  wire [GROUPS-1:0]   snoop_gen;
  wire                snoop_range_error;
  wire [8:0]          snoop_error_index;
  wire                write_range_error;
  wire [8:0]          write_error_index;

  wire [8:0]          pull_index;
  wire [GROUPS-1:0]   pull_hit;
  wire [8*GROUPS-1:0] pull_row;
  wire [8*GROUPS-1:0] pull_col;

  wire                lane0_repeat;
  wire                lane0_ready;
  wire                lane0_done;
  wire [1:0]          lane0_status;
  wire                lane1_repeat;
  wire                lane1_ready;
  wire                lane1_done;
  wire [1:0]          lane1_status;
  wire                pull_snooped;
  wire                pull_poison;
  wire                pull_done;
  wire [1:0]          pull_status;
  wire                alloc_done;
  wire [1:0]          alloc_status;
  wire                timeout_event;
  wire                timeout_allocated;
  wire [8:0]          timeout_index;

  wire                read_issue;
  wire                read_bank;
  wire [7:0]          read_row;
  wire [511:0]        beat_data;
  wire [63:0]         beat_byte_en;

  wire                completion_room;
  wire                completion_room_next;
  wire                lane_room;
  wire                table_room;
  wire [5:0]          table_count;
  wire [5:0]          completion_count;
  wire                beat_sent;
  wire                beat_issued;
  wire                cmp_sent;

  wpm_regs #(
    .REVISION             (REVISION),
    .STATUS_ERROR_SUMMARY (STATUS_ERROR_SUMMARY)
  ) u_regs (
    .clk               (clk),
    .core_reset        (core_reset),
    .handshake_reset   (handshake_reset),
    .reg_clk           (reg_clk),
    .reg_reset         (reg_reset),
    .reg_req           (reg_req),
    .reg_ack           (reg_ack),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .ctrl_enable       (ctrl_enable),
    .timeout_period    (timeout_period),
    .timeout_restart   (timeout_restart),
    .lane_opcode_error (lane_opcode_error),
    .lane_range_error  (lane_range_error),
    .lane0_repeat      (lane0_repeat),
    .lane1_repeat      (lane1_repeat),
    .lane_opcode       (lane_opcode),
    .lane_cqid         (lane_cqid),
    .snoop_range_error (snoop_range_error),
    .snoop_error_index (snoop_error_index),
    .write_range_error (write_range_error),
    .write_error_index (write_error_index),
    .timeout_event     (timeout_event),
    .timeout_allocated (timeout_allocated),
    .timeout_index     (timeout_index),
    .line_event        (alloc_valid),
    .beat_event        (beat_sent),
    .cmp_event         (cmp_sent),
    .lane_drained      (lane_drained),
    .table_count       (table_count),
    .completion_count  (completion_count)
  );

  wpm_write_port #(
    .ENTRIES (ENTRIES),
    .GROUPS  (GROUPS)
  ) u_write (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .enable        (ctrl_enable),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_index      (wr_index),
    .wr_gen        (wr_gen),
    .wr_data       (wr_data),
    .wr_byte_en    (wr_byte_en),
    .wr_poison     (wr_poison),
    .write_want    (write_want),
    .write_bank    (write_bank),
    .write_grant   (write_grant),
    .slice_bank    (slice_bank),
    .slice_row     (slice_row),
    .write_data    (write_data),
    .write_byte_en (write_byte_en),
    .alloc_valid   (alloc_valid),
    .alloc_index   (alloc_index),
    .alloc_hit     (alloc_hit),
    .alloc_row     (alloc_row),
    .alloc_col     (alloc_col),
    .alloc_gen     (alloc_gen),
    .alloc_poison  (alloc_poison),
    .range_error   (write_range_error),
    .range_index   (write_error_index)
  );

  wpm_rsp_decode #(
    .ENTRIES (ENTRIES),
    .GROUPS  (GROUPS)
  ) u_decode (
    .clk               (clk),
    .reset             (core_reset),
    .enable            (ctrl_enable),
    .h2d_valid         (h2d_valid),
    .h2d_ready         (h2d_ready),
    .h2d_header        (h2d_header),
    .snp_valid         (snp_valid),
    .snp_ready         (snp_ready),
    .snp_index         (snp_index),
    .snp_gen           (snp_gen),
    .completion_room   (lane_room),
    .table_room        (table_room),
    .lane_pull         (lane_pull),
    .lane_drain_pull   (lane_drain_pull),
    .lane_drained      (lane_drained),
    .lane_opcode_error (lane_opcode_error),
    .lane_range_error  (lane_range_error),
    .lane_opcode       (lane_opcode),
    .lane_cqid         (lane_cqid),
    .lane_uqid         (lane_uqid),
    .lane0_hit         (lane0_hit),
    .lane0_row         (lane0_row),
    .lane0_col         (lane0_col),
    .lane0_effect      (lane0_effect),
    .lane1_hit         (lane1_hit),
    .lane1_row         (lane1_row),
    .lane1_col         (lane1_col),
    .lane1_effect      (lane1_effect),
    .lane_pair         (lane_pair),
    .snoop_hit         (snoop_hit),
    .snoop_row         (snoop_row),
    .snoop_col         (snoop_col),
    .snoop_gen         (snoop_gen),
    .snoop_range_error (snoop_range_error),
    .snoop_error_index (snoop_error_index)
  );

  wpm_tracker #(
    .ENTRIES (ENTRIES),
    .GROUPS  (GROUPS)
  ) u_tracker (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .timeout_period    (timeout_period),
    .timeout_restart   (timeout_restart),
    .write_held        (write_want & ~completion_room),
    .alloc_hit         (alloc_hit),
    .alloc_row         (alloc_row),
    .alloc_col         (alloc_col),
    .alloc_gen         (alloc_gen),
    .alloc_poison      (alloc_poison),
    .lane0_hit         (lane0_hit),
    .lane0_row         (lane0_row),
    .lane0_col         (lane0_col),
    .lane0_effect      (lane0_effect),
    .lane1_hit         (lane1_hit),
    .lane1_row         (lane1_row),
    .lane1_col         (lane1_col),
    .lane1_effect      (lane1_effect),
    .lane_pair         (lane_pair),
    .pull_hit          (pull_hit),
    .pull_row          (pull_row),
    .pull_col          (pull_col),
    .snoop_hit         (snoop_hit),
    .snoop_row         (snoop_row),
    .snoop_col         (snoop_col),
    .snoop_gen         (snoop_gen),
    .lane0_repeat      (lane0_repeat),
    .lane0_ready       (lane0_ready),
    .lane0_done        (lane0_done),
    .lane0_status      (lane0_status),
    .lane1_repeat      (lane1_repeat),
    .lane1_ready       (lane1_ready),
    .lane1_done        (lane1_done),
    .lane1_status      (lane1_status),
    .pull_snooped      (pull_snooped),
    .pull_poison       (pull_poison),
    .pull_done         (pull_done),
    .pull_status       (pull_status),
    .alloc_done        (alloc_done),
    .alloc_status      (alloc_status),
    .timeout_event     (timeout_event),
    .timeout_allocated (timeout_allocated),
    .timeout_index     (timeout_index)
  );

  wpm_pull_sched #(
    .GROUPS (GROUPS)
  ) u_sched (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .lane_pull            (lane_pull),
    .lane_drain_pull      (lane_drain_pull),
    .lane0_index          (lane_cqid[8:0]),
    .lane0_uqid           (lane_uqid[11:0]),
    .lane1_index          (lane_cqid[20:12]),
    .lane1_uqid           (lane_uqid[23:12]),
    .lane0_repeat         (lane0_repeat),
    .lane0_ready          (lane0_ready),
    .lane1_repeat         (lane1_repeat),
    .lane1_ready          (lane1_ready),
    .alloc_valid          (alloc_valid),
    .alloc_index          (alloc_index),
    .remove_valid         (timeout_event & ~timeout_allocated),
    .remove_index         (timeout_index),
    .write_want           (write_want),
    .write_bank           (write_bank),
    .write_grant          (write_grant),
    .completion_room      (completion_room),
    .completion_room_next (completion_room_next),
    .read_issue           (read_issue),
    .read_bank            (read_bank),
    .read_row             (read_row),
    .beat_data            (beat_data),
    .beat_byte_en         (beat_byte_en),
    .pull_index           (pull_index),
    .pull_hit             (pull_hit),
    .pull_row             (pull_row),
    .pull_col             (pull_col),
    .pull_snooped         (pull_snooped),
    .pull_poison          (pull_poison),
    .d2h_valid            (d2h_valid),
    .d2h_ready            (d2h_ready),
    .d2h_data             (d2h_data),
    .d2h_byte_en          (d2h_byte_en),
    .d2h_uqid             (d2h_uqid),
    .d2h_bogus            (d2h_bogus),
    .d2h_poison           (d2h_poison),
    .h2d_ready            (h2d_ready),
    .table_room           (table_room),
    .table_count          (table_count),
    .beat_sent            (beat_sent),
    .beat_issued          (beat_issued)
  );

  wpm_line_buffer u_lines (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .write_grant   (write_grant),
    .slice_bank    (slice_bank),
    .slice_row     (slice_row),
    .write_data    (write_data),
    .write_byte_en (write_byte_en),
    .read_issue    (read_issue),
    .read_bank     (read_bank),
    .read_row      (read_row),
    .beat_issued   (beat_issued),
    .beat_data     (beat_data),
    .beat_byte_en  (beat_byte_en)
  );

  wpm_completion u_completion (
    .clk          (clk),
    .reset        (core_reset),
    .pull_done    (pull_done),
    .pull_status  (pull_status),
    .pull_index   (pull_index),
    .lane0_done   (lane0_done),
    .lane0_status (lane0_status),
    .lane0_index  (lane_cqid[8:0]),
    .lane1_done   (lane1_done),
    .lane1_status (lane1_status),
    .lane1_index  (lane_cqid[20:12]),
    .alloc_done   (alloc_done),
    .alloc_status (alloc_status),
    .alloc_index  (alloc_index),
    .h2d_ready    (h2d_ready),
    .lane_room    (lane_room),
    .room         (completion_room),
    .room_next    (completion_room_next),
    .cmp_valid    (cmp_valid),
    .cmp_ready    (cmp_ready),
    .cmp_index    (cmp_index),
    .cmp_status   (cmp_status),
    .occupancy    (completion_count),
    .cmp_sent     (cmp_sent)
  );

endmodule
