// ==========================================================================
// tlstx_top.sv  TLS transmit engine top level
// ==========================================================================

module tlstx_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out,

  input  logic [127:0] pt0_tdata,
  input  logic [15:0]  pt0_tkeep,
  input  logic         pt0_tlast,
  input  logic         pt0_tvalid,
  output logic         pt0_tready,
  input  logic [127:0] pt1_tdata,
  input  logic [15:0]  pt1_tkeep,
  input  logic         pt1_tlast,
  input  logic         pt1_tvalid,
  output logic         pt1_tready,
  input  logic [127:0] pt2_tdata,
  input  logic [15:0]  pt2_tkeep,
  input  logic         pt2_tlast,
  input  logic         pt2_tvalid,
  output logic         pt2_tready,
  input  logic [127:0] pt3_tdata,
  input  logic [15:0]  pt3_tkeep,
  input  logic         pt3_tlast,
  input  logic         pt3_tvalid,
  output logic         pt3_tready,

  output logic [127:0] ct0_tdata,
  output logic [15:0]  ct0_tkeep,
  output logic         ct0_tlast,
  output logic [24:0]  ct0_tuser,
  output logic         ct0_tvalid,
  input  logic         ct0_tready,
  output logic [127:0] ct1_tdata,
  output logic [15:0]  ct1_tkeep,
  output logic         ct1_tlast,
  output logic [24:0]  ct1_tuser,
  output logic         ct1_tvalid,
  input  logic         ct1_tready,
  output logic [127:0] ct2_tdata,
  output logic [15:0]  ct2_tkeep,
  output logic         ct2_tlast,
  output logic [24:0]  ct2_tuser,
  output logic         ct2_tvalid,
  input  logic         ct2_tready,
  output logic [127:0] ct3_tdata,
  output logic [15:0]  ct3_tkeep,
  output logic         ct3_tlast,
  output logic [24:0]  ct3_tuser,
  output logic         ct3_tvalid,
  input  logic         ct3_tready,

  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [63:0]  rd_data,

  input  logic         sd0_valid,
  output logic         sd0_ready,
  input  logic [95:0]  sd0_data,
  input  logic         sd1_valid,
  output logic         sd1_ready,
  input  logic [95:0]  sd1_data,
  input  logic         sd2_valid,
  output logic         sd2_ready,
  input  logic [95:0]  sd2_data,
  input  logic         sd3_valid,
  output logic         sd3_ready,
  input  logic [95:0]  sd3_data,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Each reset is synchronized into both domains, so either one alone clears
  // both sides of the APB crossing.

  logic       core_rst_n;
  logic       core_apb_rst_n;
  logic       apb_rst_n;
  logic       apb_core_rst_n;
  logic [3:0] engine_rst_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .raw_rst_n  (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  reset_sync u_core_apb_reset (
    .clk        (clk),
    .raw_rst_n  (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (core_apb_rst_n)
  );

  reset_sync u_apb_reset (
    .clk        (pclk),
    .raw_rst_n  (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_n)
  );

  reset_sync u_apb_core_reset (
    .clk        (pclk),
    .raw_rst_n  (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (apb_core_rst_n)
  );

  // One reset flop per engine, placed beside it. Every top unit registers
  // core_rst_n once more inside, so no reset net spans the column.
  logic top_rst_q;

  always_ff @(posedge clk) begin
    engine_rst_n <= {4{core_rst_n}};
    top_rst_q    <= core_rst_n;
  end

  // ==========================================================================
  // APB registers and crossing
  // ==========================================================================

  logic         request_busy;
  logic         request_start;
  logic         request_bist;
  logic [7:0]   request_session;
  logic         request_aes256;
  logic         request_enable;
  logic [255:0] held_key;
  logic [127:0] held_hash_key;
  logic [95:0]  held_salt;
  logic         mirror_bist_busy;
  logic         mirror_bist_done;
  logic         mirror_bist_fail;
  logic         mirror_engines_idle;
  logic         mirror_records_open;
  logic [31:0]  mirror_bist_result;
  logic [31:0]  mirror_error_count;
  logic [31:0]  mirror_record_count;
  logic         core_in_reset;

  apb_regs u_apb_regs (
    .pclk                (pclk),
    .rst_n               (apb_rst_n),
    .scan_en             (scan_en),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .core_in_reset       (core_in_reset),
    .request_busy        (request_busy),
    .request_start       (request_start),
    .request_bist        (request_bist),
    .request_session     (request_session),
    .request_aes256      (request_aes256),
    .request_enable      (request_enable),
    .held_key            (held_key),
    .held_hash_key       (held_hash_key),
    .held_salt           (held_salt),
    .status_bist_busy    (mirror_bist_busy),
    .status_bist_done    (mirror_bist_done),
    .status_bist_fail    (mirror_bist_fail),
    .status_engines_idle (mirror_engines_idle),
    .status_records_open (mirror_records_open),
    .bist_result         (mirror_bist_result),
    .error_count         (mirror_error_count),
    .record_count        (mirror_record_count)
  );

  logic        command_valid;
  logic        command_done;
  logic        commit_done;
  logic        bist_command_done;
  logic        bist_active;
  logic        bist_hold;
  logic        bist_done;
  logic        bist_fail;
  logic [31:0] bist_result;
  logic        quiet;
  logic        records_open;
  logic [3:0]  error_events;
  logic        tag_valid;
  logic [7:0]  tag_slot;
  logic        tag_fail;
  logic [127:0] tag_data;

  assign command_done = commit_done || bist_command_done;

  // Command capture
  // The held request fields, key, hash key and salt are copied into core
  // flops in the cycle the synchronized toggle arrives, and the command
  // starts a cycle later, so only these flops are timed against pclk
  // registers.
  logic         command_start;
  logic         command_bist;
  logic [7:0]   command_session;
  logic         command_enable;
  logic         command_aes256;
  logic [255:0] command_key;
  logic [127:0] command_hash_key;
  logic [95:0]  command_salt;

  always_ff @(posedge clk) begin
    if (!top_rst_q) begin
      command_start <= 1'b0;
    end else begin
      command_start <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      command_bist     <= request_bist;
      command_session  <= request_session;
      command_enable   <= request_enable;
      command_aes256   <= request_aes256;
      command_key      <= held_key;
      command_hash_key <= held_hash_key;
      command_salt     <= held_salt;
    end
  end

  // Error events
  // Each event is registered at its engine's ciphertext port, east of the
  // stack, because the wire to the counter runs round the engines.
  logic [3:0] error_taps;

  assign error_taps = {ct3_tvalid && ct3_tready && ct3_tlast && ct3_tuser[23],
                       ct2_tvalid && ct2_tready && ct2_tlast && ct2_tuser[23],
                       ct1_tvalid && ct1_tready && ct1_tlast && ct1_tuser[23],
                       ct0_tvalid && ct0_tready && ct0_tlast && ct0_tuser[23]};

  reg_stage #(.WIDTH(1), .RESET_WIDTH(1)) u_error_stage0 (
    .clk   (clk),
    .rst_n (engine_rst_n[0]),
    .d     (error_taps[0]),
    .q     (error_events[0])
  );

  reg_stage #(.WIDTH(1), .RESET_WIDTH(1)) u_error_stage1 (
    .clk   (clk),
    .rst_n (engine_rst_n[1]),
    .d     (error_taps[1]),
    .q     (error_events[1])
  );

  reg_stage #(.WIDTH(1), .RESET_WIDTH(1)) u_error_stage2 (
    .clk   (clk),
    .rst_n (engine_rst_n[2]),
    .d     (error_taps[2]),
    .q     (error_events[2])
  );

  reg_stage #(.WIDTH(1), .RESET_WIDTH(1)) u_error_stage3 (
    .clk   (clk),
    .rst_n (engine_rst_n[3]),
    .d     (error_taps[3]),
    .q     (error_events[3])
  );

  cfg_cdc u_cfg_cdc (
    .pclk                (pclk),
    .apb_rst_n           (apb_rst_n),
    .apb_core_rst_n      (apb_core_rst_n),
    .request_start       (request_start),
    .request_busy        (request_busy),
    .core_in_reset       (core_in_reset),
    .status_bist_busy    (mirror_bist_busy),
    .status_bist_done    (mirror_bist_done),
    .status_bist_fail    (mirror_bist_fail),
    .status_engines_idle (mirror_engines_idle),
    .status_records_open (mirror_records_open),
    .status_bist_result  (mirror_bist_result),
    .status_error_count  (mirror_error_count),
    .status_record_count (mirror_record_count),
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .core_apb_rst_n      (core_apb_rst_n),
    .command_valid       (command_valid),
    .command_done        (command_done),
    .bist_busy           (bist_active),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .engines_idle        (quiet),
    .records_open        (records_open),
    .bist_result         (bist_result),
    .error_events        (error_events),
    .record_event        (tag_valid && !tag_fail)
  );

  // ==========================================================================
  // Session table and key powers
  // ==========================================================================

  logic          bist_unit_start;
  logic          power_busy;
  logic          power_hold;
  logic          table_write;
  logic [7:0]    table_session;
  logic          valid_clear;
  logic          valid_set;
  logic          clear_all;
  logic          power_read;
  logic [7:0]    power_read_session;
  logic [1279:0] power_rdata;
  logic          session_bist_busy;
  logic          session_bist_done;
  logic [3:0]    session_bist_fail;
  logic          power_bist_busy;
  logic          power_bist_done;
  logic [9:0]    power_bist_fail;

  key_power u_key_power (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .command_valid      (command_start && !command_bist),
    .command_session    (command_session),
    .command_enable     (command_enable),
    .command_hash_key   (command_hash_key),
    .command_done       (commit_done),
    .power_busy         (power_busy),
    .combiner_hold      (power_hold),
    .table_write        (table_write),
    .table_session      (table_session),
    .valid_clear        (valid_clear),
    .valid_set          (valid_set),
    .power_read         (power_read),
    .power_read_session (power_read_session),
    .power_rdata        (power_rdata),
    .bist_start         (bist_unit_start),
    .bist_busy          (power_bist_busy),
    .bist_done          (power_bist_done),
    .bist_fail          (power_bist_fail)
  );

  logic         table_read;
  logic [7:0]   table_read_session;
  logic [255:0] table_key;
  logic [127:0] table_hash_key;
  logic [95:0]  table_salt;
  logic         table_aes256;
  logic         table_valid;
  logic [255:0] session_valid;

  session_table u_session_table (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .read_enable    (table_read),
    .read_session   (table_read_session),
    .read_key       (table_key),
    .read_hash_key  (table_hash_key),
    .read_salt      (table_salt),
    .read_aes256    (table_aes256),
    .read_valid     (table_valid),
    .write_enable   (table_write),
    .write_session  (table_session),
    .write_key      (command_key),
    .write_hash_key (command_hash_key),
    .write_salt     (command_salt),
    .write_aes256   (command_aes256),
    .valid_clear    (valid_clear),
    .valid_set      (valid_set),
    .clear_all      (clear_all),
    .session_valid  (session_valid),
    .bist_start     (bist_unit_start),
    .bist_busy      (session_bist_busy),
    .bist_done      (session_bist_done),
    .bist_fail      (session_bist_fail)
  );

  // ==========================================================================
  // Dispatch and record intake
  // ==========================================================================

  logic         open_valid;
  logic         open_ready;
  logic [7:0]   open_slot;
  logic [7:0]   open_session;
  logic [14:0]  open_length;
  logic [31:0]  open_sequence;
  logic         open_failed;
  logic [127:0] open_aad;
  logic [127:0] open_length_block;
  logic         open_done;
  logic         rec_open_idle;
  logic         opening;
  logic         record_opening;
  logic [7:0]   record_opening_slot;
  logic         open_hold;
  logic         open_deferred;
  logic         message_issued;
  logic [7:0]   message_slot;
  logic [1:0]   message_identity;
  logic         message_room;

  logic         control_request;
  logic [7:0]   control_slot;
  logic         control_grant;
  logic [63:0]  control_rdata;
  logic         flag_write_open;
  logic         flag_write_reject;
  logic         flag_write_failed;
  logic [7:0]   flag_write_slot;
  logic [3:0]   ctx_valid;
  logic [3:0]   ctx_ready;
  logic [511:0] ctx_data;
  logic         dispatch_idle;

  seg_dispatch u_seg_dispatch (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .bist_hold         (bist_hold),
    .opening           (record_opening),
    .opening_slot      (record_opening_slot),
    .open_hold         (open_hold),
    .sd_valid          ({sd3_valid, sd2_valid, sd1_valid, sd0_valid}),
    .sd_ready          ({sd3_ready, sd2_ready, sd1_ready, sd0_ready}),
    .sd_data           ({sd3_data, sd2_data, sd1_data, sd0_data}),
    .table_free        (!table_write),
    .table_read        (table_read),
    .table_session     (table_read_session),
    .table_key         (table_key),
    .table_hash_key    (table_hash_key),
    .table_salt        (table_salt),
    .table_aes256      (table_aes256),
    .table_valid       (table_valid),
    .control_request   (control_request),
    .control_slot      (control_slot),
    .control_grant     (control_grant),
    .control_rdata     (control_rdata),
    .flag_write_open   (flag_write_open),
    .flag_write_reject (flag_write_reject),
    .flag_write_failed (flag_write_failed),
    .flag_write_slot   (flag_write_slot),
    .clear_all         (clear_all),
    .ctx_valid         (ctx_valid),
    .ctx_ready         (ctx_ready),
    .ctx_data          (ctx_data),
    .message_issued    (message_issued),
    .message_slot      (message_slot),
    .message_identity  (message_identity),
    .message_room      (message_room),
    .idle              (dispatch_idle)
  );

  // Record descriptor port stages
  // The first stage is placed at the north edge and the second halfway to
  // rec_open, which sits beside the combiner. Each stage takes a descriptor
  // only while the one after it is empty, so at most one descriptor is on
  // its way. A descriptor held in either stage counts as an OPEN already, so
  // that a segment of its slot waits in the dispatcher.
  logic         rd_held;
  logic         rd_held_ready;
  logic [63:0]  rd_held_data;
  logic         rd_passed;
  logic         rd_passed_ready;
  logic [63:0]  rd_passed_data;

  descriptor_stage #(.WIDTH(64)) u_rd_pipe (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .hold      (bist_hold),
    .in_valid  (rd_valid),
    .in_ready  (rd_ready),
    .in_data   (rd_data),
    .out_valid (rd_held),
    .out_ready (rd_held_ready),
    .out_data  (rd_held_data)
  );

  descriptor_stage #(.WIDTH(64)) u_rd_stage (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .hold      (bist_hold),
    .in_valid  (rd_held),
    .in_ready  (rd_held_ready),
    .in_data   (rd_held_data),
    .out_valid (rd_passed),
    .out_ready (rd_passed_ready),
    .out_data  (rd_passed_data)
  );

  always_comb begin
    record_opening_slot = open_slot;
    if (rd_held) begin
      record_opening_slot = rd_held_data[7:0];
    end else if (rd_passed) begin
      record_opening_slot = rd_passed_data[7:0];
    end
  end

  assign record_opening = rd_held || rd_passed || opening;

  rec_open u_rec_open (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .bist_hold         (bist_hold),
    .rd_valid          (rd_passed),
    .rd_ready          (rd_passed_ready),
    .rd_data           (rd_passed_data),
    .session_valid     (session_valid),
    .open_valid        (open_valid),
    .open_ready        (open_ready),
    .open_slot         (open_slot),
    .open_session      (open_session),
    .open_length       (open_length),
    .open_sequence     (open_sequence),
    .open_failed       (open_failed),
    .open_aad          (open_aad),
    .open_length_block (open_length_block),
    .open_done         (open_done),
    .open_deferred     (open_deferred),
    .opening           (opening),
    .idle              (rec_open_idle)
  );

  // ==========================================================================
  // Combiner
  // ==========================================================================

  logic [3:0]   part_valid;
  logic [3:0]   part_ready;
  logic [511:0] part_data;
  logic [303:0] part_info;
  logic         combiner_idle;
  logic         record_bist_busy;
  logic         record_bist_done;
  logic [1:0]   record_bist_fail;

  combiner u_combiner (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .bist_active        (bist_active),
    .part_valid         (part_valid),
    .part_ready         (part_ready),
    .part_data          (part_data),
    .part_info          (part_info),
    .open_valid         (open_valid),
    .open_ready         (open_ready),
    .open_slot          (open_slot),
    .open_session       (open_session),
    .open_length        (open_length),
    .open_sequence      (open_sequence),
    .open_failed        (open_failed),
    .open_aad           (open_aad),
    .open_length_block  (open_length_block),
    .open_done          (open_done),
    .open_deferred      (open_deferred),
    .open_hold          (open_hold),
    .message_issued     (message_issued),
    .message_slot       (message_slot),
    .message_identity   (message_identity),
    .message_room       (message_room),
    .power_busy         (power_busy),
    .power_hold         (power_hold),
    .power_read         (power_read),
    .power_read_session (power_read_session),
    .power_rdata        (power_rdata),
    .control_request    (control_request),
    .control_slot       (control_slot),
    .control_grant      (control_grant),
    .control_rdata      (control_rdata),
    .flag_write_open    (flag_write_open),
    .flag_write_reject  (flag_write_reject),
    .flag_write_failed  (flag_write_failed),
    .flag_write_slot    (flag_write_slot),
    .records_open       (records_open),
    .idle               (combiner_idle),
    .tag_valid          (tag_valid),
    .tag_slot           (tag_slot),
    .tag_fail           (tag_fail),
    .tag_data           (tag_data),
    .clear_all          (clear_all),
    .bist_start         (bist_unit_start),
    .bist_busy          (record_bist_busy),
    .bist_done          (record_bist_done),
    .bist_fail          (record_bist_fail)
  );

  // ==========================================================================
  // BIST
  // ==========================================================================

  logic        engine_bist_start;
  logic [3:0]  engine_bist_done;
  logic [15:0] engine_bist_fail;
  logic [3:0]  engine_idle;
  logic [3:0]  ctx_feed_idle;
  logic [3:0]  ctx_pipe_idle;
  logic [3:0]  part_pipe_idle;
  logic [3:0]  lane_tag_valid;
  logic        pipes_idle;

  // A message inside an engine pipe counts as activity, and the pipes stay
  // busy long enough after a hand-over to cover the engine's registered idle.
  assign pipes_idle = (&ctx_feed_idle) && (&ctx_pipe_idle) && (&part_pipe_idle) && !(|lane_tag_valid);

  always_ff @(posedge clk) begin
    if (!top_rst_q) begin
      quiet <= 1'b0;
    end else begin
      quiet <= (&engine_idle) && pipes_idle && dispatch_idle && !rd_held && !rd_passed && rec_open_idle && combiner_idle;
    end
  end

  top_mbist u_top_mbist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .command_valid (command_start && command_bist),
    .command_done  (bist_command_done),
    .quiet         (quiet),
    .records_open  (records_open),
    .unit_start    (bist_unit_start),
    .session_busy  (session_bist_busy),
    .session_done  (session_bist_done),
    .session_fail  (session_bist_fail),
    .power_busy    (power_bist_busy),
    .power_done    (power_bist_done),
    .power_fail    (power_bist_fail),
    .record_busy   (record_bist_busy),
    .record_done   (record_bist_done),
    .record_fail   (record_bist_fail),
    .engine_start  (engine_bist_start),
    .engine_done   (engine_bist_done),
    .engine_fail   (engine_bist_fail),
    .bist_active   (bist_active),
    .bist_hold     (bist_hold),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_result   (bist_result),
    .clear_all     (clear_all)
  );

  // ==========================================================================
  // Engine pipes
  // ==========================================================================
  // Every interface between the top units and an engine passes one register
  // stage, instantiated per engine so that it can be placed between the
  // column and its engine. Context and messages keep full throughput through
  // a skid entry, the tag broadcast, BIST start and engine status are plain
  // registers. The context passes a second stage (u_ctx_feed) beside the
  // dispatcher, because the southern engines lie too far for one cycle.

  logic [3:0]   feed_ctx_valid;
  logic [3:0]   feed_ctx_ready;
  logic [511:0] feed_ctx_data;
  logic [3:0]   lane_ctx_valid;
  logic [3:0]   lane_ctx_ready;
  logic [511:0] lane_ctx_data;
  logic [3:0]   lane_part_valid;
  logic [3:0]   lane_part_ready;
  logic [511:0] lane_part_data;
  logic [303:0] lane_part_info;
  logic [31:0]  lane_tag_slot;
  logic [3:0]   lane_tag_fail;
  logic [511:0] lane_tag_data;
  logic [3:0]   lane_bist_start;
  logic [3:0]   lane_bist_done;
  logic [15:0]  lane_bist_fail;
  logic [3:0]   lane_idle;

  // Engine 0
  stream_pipe #(.WIDTH(128)) u_ctx_feed0 (
    .clk       (clk),
    .rst_n     (engine_rst_n[0]),
    .in_valid  (ctx_valid[0]),
    .in_ready  (ctx_ready[0]),
    .in_data   (ctx_data[127:0]),
    .out_valid (feed_ctx_valid[0]),
    .out_ready (feed_ctx_ready[0]),
    .out_data  (feed_ctx_data[127:0]),
    .idle      (ctx_feed_idle[0])
  );

  stream_pipe #(.WIDTH(128)) u_ctx_pipe0 (
    .clk       (clk),
    .rst_n     (engine_rst_n[0]),
    .in_valid  (feed_ctx_valid[0]),
    .in_ready  (feed_ctx_ready[0]),
    .in_data   (feed_ctx_data[127:0]),
    .out_valid (lane_ctx_valid[0]),
    .out_ready (lane_ctx_ready[0]),
    .out_data  (lane_ctx_data[127:0]),
    .idle      (ctx_pipe_idle[0])
  );

  stream_pipe #(.WIDTH(204)) u_part_pipe0 (
    .clk       (clk),
    .rst_n     (engine_rst_n[0]),
    .in_valid  (lane_part_valid[0]),
    .in_ready  (lane_part_ready[0]),
    .in_data   ({lane_part_info[75:0], lane_part_data[127:0]}),
    .out_valid (part_valid[0]),
    .out_ready (part_ready[0]),
    .out_data  ({part_info[75:0], part_data[127:0]}),
    .idle      (part_pipe_idle[0])
  );

  reg_stage #(.WIDTH(139), .RESET_WIDTH(2)) u_tag_stage0 (
    .clk   (clk),
    .rst_n (engine_rst_n[0]),
    .d     ({tag_data, tag_fail, tag_slot, engine_bist_start, tag_valid}),
    .q     ({lane_tag_data[127:0], lane_tag_fail[0], lane_tag_slot[7:0], lane_bist_start[0], lane_tag_valid[0]})
  );

  reg_stage #(.WIDTH(6), .RESET_WIDTH(6)) u_status_stage0 (
    .clk   (clk),
    .rst_n (engine_rst_n[0]),
    .d     ({lane_bist_fail[3:0], lane_bist_done[0], lane_idle[0]}),
    .q     ({engine_bist_fail[3:0], engine_bist_done[0], engine_idle[0]})
  );

  // Engine 1
  stream_pipe #(.WIDTH(128)) u_ctx_feed1 (
    .clk       (clk),
    .rst_n     (engine_rst_n[1]),
    .in_valid  (ctx_valid[1]),
    .in_ready  (ctx_ready[1]),
    .in_data   (ctx_data[255:128]),
    .out_valid (feed_ctx_valid[1]),
    .out_ready (feed_ctx_ready[1]),
    .out_data  (feed_ctx_data[255:128]),
    .idle      (ctx_feed_idle[1])
  );

  stream_pipe #(.WIDTH(128)) u_ctx_pipe1 (
    .clk       (clk),
    .rst_n     (engine_rst_n[1]),
    .in_valid  (feed_ctx_valid[1]),
    .in_ready  (feed_ctx_ready[1]),
    .in_data   (feed_ctx_data[255:128]),
    .out_valid (lane_ctx_valid[1]),
    .out_ready (lane_ctx_ready[1]),
    .out_data  (lane_ctx_data[255:128]),
    .idle      (ctx_pipe_idle[1])
  );

  stream_pipe #(.WIDTH(204)) u_part_pipe1 (
    .clk       (clk),
    .rst_n     (engine_rst_n[1]),
    .in_valid  (lane_part_valid[1]),
    .in_ready  (lane_part_ready[1]),
    .in_data   ({lane_part_info[151:76], lane_part_data[255:128]}),
    .out_valid (part_valid[1]),
    .out_ready (part_ready[1]),
    .out_data  ({part_info[151:76], part_data[255:128]}),
    .idle      (part_pipe_idle[1])
  );

  reg_stage #(.WIDTH(139), .RESET_WIDTH(2)) u_tag_stage1 (
    .clk   (clk),
    .rst_n (engine_rst_n[1]),
    .d     ({tag_data, tag_fail, tag_slot, engine_bist_start, tag_valid}),
    .q     ({lane_tag_data[255:128], lane_tag_fail[1], lane_tag_slot[15:8], lane_bist_start[1], lane_tag_valid[1]})
  );

  reg_stage #(.WIDTH(6), .RESET_WIDTH(6)) u_status_stage1 (
    .clk   (clk),
    .rst_n (engine_rst_n[1]),
    .d     ({lane_bist_fail[7:4], lane_bist_done[1], lane_idle[1]}),
    .q     ({engine_bist_fail[7:4], engine_bist_done[1], engine_idle[1]})
  );

  // Engine 2
  stream_pipe #(.WIDTH(128)) u_ctx_feed2 (
    .clk       (clk),
    .rst_n     (engine_rst_n[2]),
    .in_valid  (ctx_valid[2]),
    .in_ready  (ctx_ready[2]),
    .in_data   (ctx_data[383:256]),
    .out_valid (feed_ctx_valid[2]),
    .out_ready (feed_ctx_ready[2]),
    .out_data  (feed_ctx_data[383:256]),
    .idle      (ctx_feed_idle[2])
  );

  stream_pipe #(.WIDTH(128)) u_ctx_pipe2 (
    .clk       (clk),
    .rst_n     (engine_rst_n[2]),
    .in_valid  (feed_ctx_valid[2]),
    .in_ready  (feed_ctx_ready[2]),
    .in_data   (feed_ctx_data[383:256]),
    .out_valid (lane_ctx_valid[2]),
    .out_ready (lane_ctx_ready[2]),
    .out_data  (lane_ctx_data[383:256]),
    .idle      (ctx_pipe_idle[2])
  );

  stream_pipe #(.WIDTH(204)) u_part_pipe2 (
    .clk       (clk),
    .rst_n     (engine_rst_n[2]),
    .in_valid  (lane_part_valid[2]),
    .in_ready  (lane_part_ready[2]),
    .in_data   ({lane_part_info[227:152], lane_part_data[383:256]}),
    .out_valid (part_valid[2]),
    .out_ready (part_ready[2]),
    .out_data  ({part_info[227:152], part_data[383:256]}),
    .idle      (part_pipe_idle[2])
  );

  reg_stage #(.WIDTH(139), .RESET_WIDTH(2)) u_tag_stage2 (
    .clk   (clk),
    .rst_n (engine_rst_n[2]),
    .d     ({tag_data, tag_fail, tag_slot, engine_bist_start, tag_valid}),
    .q     ({lane_tag_data[383:256], lane_tag_fail[2], lane_tag_slot[23:16], lane_bist_start[2], lane_tag_valid[2]})
  );

  reg_stage #(.WIDTH(6), .RESET_WIDTH(6)) u_status_stage2 (
    .clk   (clk),
    .rst_n (engine_rst_n[2]),
    .d     ({lane_bist_fail[11:8], lane_bist_done[2], lane_idle[2]}),
    .q     ({engine_bist_fail[11:8], engine_bist_done[2], engine_idle[2]})
  );

  // Engine 3
  stream_pipe #(.WIDTH(128)) u_ctx_feed3 (
    .clk       (clk),
    .rst_n     (engine_rst_n[3]),
    .in_valid  (ctx_valid[3]),
    .in_ready  (ctx_ready[3]),
    .in_data   (ctx_data[511:384]),
    .out_valid (feed_ctx_valid[3]),
    .out_ready (feed_ctx_ready[3]),
    .out_data  (feed_ctx_data[511:384]),
    .idle      (ctx_feed_idle[3])
  );

  stream_pipe #(.WIDTH(128)) u_ctx_pipe3 (
    .clk       (clk),
    .rst_n     (engine_rst_n[3]),
    .in_valid  (feed_ctx_valid[3]),
    .in_ready  (feed_ctx_ready[3]),
    .in_data   (feed_ctx_data[511:384]),
    .out_valid (lane_ctx_valid[3]),
    .out_ready (lane_ctx_ready[3]),
    .out_data  (lane_ctx_data[511:384]),
    .idle      (ctx_pipe_idle[3])
  );

  stream_pipe #(.WIDTH(204)) u_part_pipe3 (
    .clk       (clk),
    .rst_n     (engine_rst_n[3]),
    .in_valid  (lane_part_valid[3]),
    .in_ready  (lane_part_ready[3]),
    .in_data   ({lane_part_info[303:228], lane_part_data[511:384]}),
    .out_valid (part_valid[3]),
    .out_ready (part_ready[3]),
    .out_data  ({part_info[303:228], part_data[511:384]}),
    .idle      (part_pipe_idle[3])
  );

  reg_stage #(.WIDTH(139), .RESET_WIDTH(2)) u_tag_stage3 (
    .clk   (clk),
    .rst_n (engine_rst_n[3]),
    .d     ({tag_data, tag_fail, tag_slot, engine_bist_start, tag_valid}),
    .q     ({lane_tag_data[511:384], lane_tag_fail[3], lane_tag_slot[31:24], lane_bist_start[3], lane_tag_valid[3]})
  );

  reg_stage #(.WIDTH(6), .RESET_WIDTH(6)) u_status_stage3 (
    .clk   (clk),
    .rst_n (engine_rst_n[3]),
    .d     ({lane_bist_fail[15:12], lane_bist_done[3], lane_idle[3]}),
    .q     ({engine_bist_fail[15:12], engine_bist_done[3], engine_idle[3]})
  );

  // ==========================================================================
  // Engines
  // ==========================================================================
  // Scan chains are stitched after synthesis, so scan_out stays low here.

  logic [63:0] engine_scan_out;

  assign scan_out = '0;

  tlstx_engine u_engine0 (
    .clk        (clk),
    .rst_n      (engine_rst_n[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:0]),
    .scan_out   (engine_scan_out[15:0]),
    .pt_tdata   (pt0_tdata),
    .pt_tkeep   (pt0_tkeep),
    .pt_tlast   (pt0_tlast),
    .pt_tvalid  (pt0_tvalid),
    .pt_tready  (pt0_tready),
    .ct_tdata   (ct0_tdata),
    .ct_tkeep   (ct0_tkeep),
    .ct_tlast   (ct0_tlast),
    .ct_tuser   (ct0_tuser),
    .ct_tvalid  (ct0_tvalid),
    .ct_tready  (ct0_tready),
    .ctx_valid  (lane_ctx_valid[0]),
    .ctx_data   (lane_ctx_data[127:0]),
    .ctx_ready  (lane_ctx_ready[0]),
    .part_valid (lane_part_valid[0]),
    .part_data  (lane_part_data[127:0]),
    .part_info  (lane_part_info[75:0]),
    .part_ready (lane_part_ready[0]),
    .tag_valid  (lane_tag_valid[0]),
    .tag_slot   (lane_tag_slot[7:0]),
    .tag_fail   (lane_tag_fail[0]),
    .tag_data   (lane_tag_data[127:0]),
    .bist_start (lane_bist_start[0]),
    .bist_done  (lane_bist_done[0]),
    .bist_fail  (lane_bist_fail[3:0]),
    .idle       (lane_idle[0])
  );

  tlstx_engine u_engine1 (
    .clk        (clk),
    .rst_n      (engine_rst_n[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:16]),
    .scan_out   (engine_scan_out[31:16]),
    .pt_tdata   (pt1_tdata),
    .pt_tkeep   (pt1_tkeep),
    .pt_tlast   (pt1_tlast),
    .pt_tvalid  (pt1_tvalid),
    .pt_tready  (pt1_tready),
    .ct_tdata   (ct1_tdata),
    .ct_tkeep   (ct1_tkeep),
    .ct_tlast   (ct1_tlast),
    .ct_tuser   (ct1_tuser),
    .ct_tvalid  (ct1_tvalid),
    .ct_tready  (ct1_tready),
    .ctx_valid  (lane_ctx_valid[1]),
    .ctx_data   (lane_ctx_data[255:128]),
    .ctx_ready  (lane_ctx_ready[1]),
    .part_valid (lane_part_valid[1]),
    .part_data  (lane_part_data[255:128]),
    .part_info  (lane_part_info[151:76]),
    .part_ready (lane_part_ready[1]),
    .tag_valid  (lane_tag_valid[1]),
    .tag_slot   (lane_tag_slot[15:8]),
    .tag_fail   (lane_tag_fail[1]),
    .tag_data   (lane_tag_data[255:128]),
    .bist_start (lane_bist_start[1]),
    .bist_done  (lane_bist_done[1]),
    .bist_fail  (lane_bist_fail[7:4]),
    .idle       (lane_idle[1])
  );

  tlstx_engine u_engine2 (
    .clk        (clk),
    .rst_n      (engine_rst_n[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[47:32]),
    .scan_out   (engine_scan_out[47:32]),
    .pt_tdata   (pt2_tdata),
    .pt_tkeep   (pt2_tkeep),
    .pt_tlast   (pt2_tlast),
    .pt_tvalid  (pt2_tvalid),
    .pt_tready  (pt2_tready),
    .ct_tdata   (ct2_tdata),
    .ct_tkeep   (ct2_tkeep),
    .ct_tlast   (ct2_tlast),
    .ct_tuser   (ct2_tuser),
    .ct_tvalid  (ct2_tvalid),
    .ct_tready  (ct2_tready),
    .ctx_valid  (lane_ctx_valid[2]),
    .ctx_data   (lane_ctx_data[383:256]),
    .ctx_ready  (lane_ctx_ready[2]),
    .part_valid (lane_part_valid[2]),
    .part_data  (lane_part_data[383:256]),
    .part_info  (lane_part_info[227:152]),
    .part_ready (lane_part_ready[2]),
    .tag_valid  (lane_tag_valid[2]),
    .tag_slot   (lane_tag_slot[23:16]),
    .tag_fail   (lane_tag_fail[2]),
    .tag_data   (lane_tag_data[383:256]),
    .bist_start (lane_bist_start[2]),
    .bist_done  (lane_bist_done[2]),
    .bist_fail  (lane_bist_fail[11:8]),
    .idle       (lane_idle[2])
  );

  tlstx_engine u_engine3 (
    .clk        (clk),
    .rst_n      (engine_rst_n[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[63:48]),
    .scan_out   (engine_scan_out[63:48]),
    .pt_tdata   (pt3_tdata),
    .pt_tkeep   (pt3_tkeep),
    .pt_tlast   (pt3_tlast),
    .pt_tvalid  (pt3_tvalid),
    .pt_tready  (pt3_tready),
    .ct_tdata   (ct3_tdata),
    .ct_tkeep   (ct3_tkeep),
    .ct_tlast   (ct3_tlast),
    .ct_tuser   (ct3_tuser),
    .ct_tvalid  (ct3_tvalid),
    .ct_tready  (ct3_tready),
    .ctx_valid  (lane_ctx_valid[3]),
    .ctx_data   (lane_ctx_data[511:384]),
    .ctx_ready  (lane_ctx_ready[3]),
    .part_valid (lane_part_valid[3]),
    .part_data  (lane_part_data[511:384]),
    .part_info  (lane_part_info[303:228]),
    .part_ready (lane_part_ready[3]),
    .tag_valid  (lane_tag_valid[3]),
    .tag_slot   (lane_tag_slot[31:24]),
    .tag_fail   (lane_tag_fail[3]),
    .tag_data   (lane_tag_data[511:384]),
    .bist_start (lane_bist_start[3]),
    .bist_done  (lane_bist_done[3]),
    .bist_fail  (lane_bist_fail[15:12]),
    .idle       (lane_idle[3])
  );

endmodule
