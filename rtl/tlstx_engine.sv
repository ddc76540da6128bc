// ==========================================================================
// tlstx_engine.sv  Segment engine: AES-GCM over one segment stream
// ==========================================================================

module tlstx_engine #(
  parameter int ROUND_STAGES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [127:0] pt_tdata,
  input  logic [15:0]  pt_tkeep,
  input  logic         pt_tlast,
  input  logic         pt_tvalid,
  output logic         pt_tready,

  output logic [127:0] ct_tdata,
  output logic [15:0]  ct_tkeep,
  output logic         ct_tlast,
  output logic [24:0]  ct_tuser,
  output logic         ct_tvalid,
  input  logic         ct_tready,

  input  logic         ctx_valid,
  input  logic [127:0] ctx_data,
  output logic         ctx_ready,

  output logic         part_valid,
  output logic [127:0] part_data,
  output logic [75:0]  part_info,
  input  logic         part_ready,

  input  logic         tag_valid,
  input  logic [7:0]   tag_slot,
  input  logic         tag_fail,
  input  logic [127:0] tag_data,

  input  logic         bist_start,
  output logic         bist_done,
  output logic [3:0]   bist_fail,

  output logic         idle
);

  localparam int ENTRY_BITS = 2;

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // ------------------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------------------

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ------------------------------------------------------------------------
  // Segment control
  // ------------------------------------------------------------------------

  logic         bist_busy;

  logic         req_valid;
  logic         req_ready;
  logic [127:0] req_block;
  logic [255:0] req_key;
  logic         req_aes256;
  logic         req_j0;
  logic         alloc_ready;
  logic [5:0]   alloc_addr;
  logic         alloc_take;

  logic         xor_ready;
  logic         message_ready;
  logic         park_entry_free;
  logic [ENTRY_BITS-1:0] park_alloc_entry;
  logic [9:0]   park_free_beats;
  logic         take;
  logic [7:0]   seg_slot;
  logic [7:0]   seg_session;
  logic [14:0]  seg_offset;
  logic [14:0]  seg_length;
  logic [15:0]  seg_end;
  logic [11:0]  seg_last_block;
  logic [11:0]  seg_beats;
  logic [11:0]  seg_blocks;
  logic         seg_hashed;
  logic         seg_parked;
  logic         seg_error;
  logic         seg_j0;
  logic         seg_reject_message;
  logic [31:0]  seg_sequence;
  logic [127:0] seg_h;
  logic         seg_idle;

  seg_ctrl u_seg_ctrl (
    .clk                (clk),
    .rst_n              (rst_q),
    .scan_en            (scan_en),
    .bist_busy          (bist_busy || bist_start),
    .ctx_valid          (ctx_valid),
    .ctx_data           (ctx_data),
    .ctx_ready          (ctx_ready),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_block          (req_block),
    .req_key            (req_key),
    .req_aes256         (req_aes256),
    .req_j0             (req_j0),
    .fifo_alloc_ready   (alloc_ready),
    .fifo_alloc_take    (alloc_take),
    .xor_ready          (xor_ready),
    .message_ready      (message_ready),
    .park_entry_free    (park_entry_free),
    .park_free_beats    (park_free_beats),
    .take               (take),
    .seg_slot           (seg_slot),
    .seg_session        (seg_session),
    .seg_offset         (seg_offset),
    .seg_length         (seg_length),
    .seg_end            (seg_end),
    .seg_last_block     (seg_last_block),
    .seg_beats          (seg_beats),
    .seg_blocks         (seg_blocks),
    .seg_hashed         (seg_hashed),
    .seg_parked         (seg_parked),
    .seg_error          (seg_error),
    .seg_j0             (seg_j0),
    .seg_reject_message (seg_reject_message),
    .seg_sequence       (seg_sequence),
    .seg_h              (seg_h),
    .idle               (seg_idle)
  );

  // ------------------------------------------------------------------------
  // Keystream generation
  // ------------------------------------------------------------------------

  logic [1:0]   exit_valid;
  logic [255:0] exit_block;
  logic [11:0]  exit_addr;

  aes_ring #(
    .ROUND_STAGES (ROUND_STAGES)
  ) u_aes_ring (
    .clk        (clk),
    .rst_n      (rst_q),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_block  (req_block),
    .req_key    (req_key),
    .req_aes256 (req_aes256),
    .req_addr   (alloc_addr),
    .out_valid  (exit_valid),
    .out_block  (exit_block),
    .out_addr   (exit_addr)
  );

  logic         ks_valid;
  logic         ks_ready;
  logic [127:0] ks_data;
  logic         ks_j0;
  logic         fifo_empty;

  logic         fifo_wen;
  logic [5:0]   fifo_waddr;
  logic [127:0] fifo_wdata;
  logic         fifo_ren;
  logic [5:0]   fifo_raddr;
  logic [127:0] fifo_rdata;

  ks_fifo u_ks_fifo (
    .clk         (clk),
    .rst_n       (rst_q),
    .alloc_ready (alloc_ready),
    .alloc_addr  (alloc_addr),
    .alloc_take  (alloc_take),
    .alloc_j0    (req_j0),
    .exit_valid  (exit_valid),
    .exit_block  (exit_block),
    .exit_addr   (exit_addr),
    .out_valid   (ks_valid),
    .out_ready   (ks_ready),
    .out_data    (ks_data),
    .out_j0      (ks_j0),
    .empty       (fifo_empty),
    .mem_wen     (fifo_wen),
    .mem_waddr   (fifo_waddr),
    .mem_wdata   (fifo_wdata),
    .mem_ren     (fifo_ren),
    .mem_raddr   (fifo_raddr),
    .mem_rdata   (fifo_rdata)
  );

  // ------------------------------------------------------------------------
  // XOR and hash
  // ------------------------------------------------------------------------

  logic         j0_valid;
  logic         j0_ready;
  logic [127:0] j0_data;

  logic         direct_valid;
  logic [127:0] direct_data;
  logic [15:0]  direct_keep;
  logic         direct_last;
  logic [24:0]  direct_user;
  logic         direct_release;
  logic         release_request;
  logic         release_grant;

  logic         park_write;
  logic [127:0] park_data;
  logic         park_last;

  logic         hash_start_valid;
  logic         hash_start_ready;
  logic [127:0] hash_start_h;
  logic         hash_block_valid;
  logic         hash_block_ready;
  logic [127:0] hash_block_data;
  logic         hash_block_last;
  logic         q_valid;
  logic         q_ready;
  logic [127:0] q_data;
  logic         xor_idle;

  xor_path u_xor_path (
    .clk               (clk),
    .rst_n             (rst_q),
    .ready             (xor_ready),
    .take              (take),
    .seg_slot          (seg_slot),
    .seg_offset        (seg_offset),
    .seg_length        (seg_length),
    .seg_beats         (seg_beats),
    .seg_blocks        (seg_blocks),
    .seg_hashed        (seg_hashed),
    .seg_parked        (seg_parked),
    .seg_error         (seg_error),
    .seg_j0            (seg_j0),
    .seg_h             (seg_h),
    .ks_valid          (ks_valid),
    .ks_ready          (ks_ready),
    .ks_data           (ks_data),
    .ks_j0             (ks_j0),
    .j0_valid          (j0_valid),
    .j0_ready          (j0_ready),
    .j0_data           (j0_data),
    .pt_tdata          (pt_tdata),
    .pt_tvalid         (pt_tvalid),
    .pt_tready         (pt_tready),
    .direct_valid      (direct_valid),
    .direct_data       (direct_data),
    .direct_keep       (direct_keep),
    .direct_last       (direct_last),
    .direct_user       (direct_user),
    .direct_release    (direct_release),
    .release_request   (release_request),
    .release_grant     (release_grant),
    .park_write        (park_write),
    .park_data         (park_data),
    .park_last         (park_last),
    .hash_start_valid  (hash_start_valid),
    .hash_start_ready  (hash_start_ready),
    .hash_start_h      (hash_start_h),
    .hash_block_valid  (hash_block_valid),
    .hash_block_ready  (hash_block_ready),
    .hash_block_data   (hash_block_data),
    .hash_block_last   (hash_block_last),
    .hash_result_taken (q_valid && q_ready),
    .idle              (xor_idle)
  );

  ghash_fold u_ghash_fold (
    .clk         (clk),
    .rst_n       (rst_q),
    .start_valid (hash_start_valid),
    .start_ready (hash_start_ready),
    .start_h     (hash_start_h),
    .blk_valid   (hash_block_valid),
    .blk_ready   (hash_block_ready),
    .blk_data    (hash_block_data),
    .blk_last    (hash_block_last),
    .q_valid     (q_valid),
    .q_ready     (q_ready),
    .q_data      (q_data)
  );

  // ------------------------------------------------------------------------
  // Park buffer and messages
  // ------------------------------------------------------------------------

  logic [(1<<ENTRY_BITS)-1:0] park_complete;
  logic                  tag_request_sent;
  logic [ENTRY_BITS-1:0] tag_request_entry;

  logic         release_valid;
  logic         release_ready;
  logic [127:0] release_data;
  logic [15:0]  release_keep;
  logic         release_last;
  logic [24:0]  release_user;
  logic         park_idle;

  logic         park0_ce;
  logic         park0_we;
  logic [7:0]   park0_addr;
  logic [127:0] park0_wdata;
  logic [127:0] park0_rdata;
  logic         park1_ce;
  logic         park1_we;
  logic [7:0]   park1_addr;
  logic [127:0] park1_wdata;
  logic [127:0] park1_rdata;

  park_buf #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_park_buf (
    .clk               (clk),
    .rst_n             (rst_q),
    .entry_free        (park_entry_free),
    .alloc_entry       (park_alloc_entry),
    .free_beats        (park_free_beats),
    .alloc             (take && seg_parked),
    .seg_slot          (seg_slot),
    .seg_offset        (seg_offset),
    .seg_length        (seg_length),
    .seg_end           (seg_end),
    .seg_beats         (seg_beats),
    .write             (park_write),
    .write_data        (park_data),
    .write_last        (park_last),
    .complete          (park_complete),
    .tag_request_sent  (tag_request_sent),
    .tag_request_entry (tag_request_entry),
    .tag_valid         (tag_valid),
    .tag_slot          (tag_slot),
    .tag_fail          (tag_fail),
    .tag_data          (tag_data),
    .out_valid         (release_valid),
    .out_ready         (release_ready),
    .out_data          (release_data),
    .out_keep          (release_keep),
    .out_last          (release_last),
    .out_user          (release_user),
    .release_request   (release_request),
    .bank0_ce          (park0_ce),
    .bank0_we          (park0_we),
    .bank0_addr        (park0_addr),
    .bank0_wdata       (park0_wdata),
    .bank0_rdata       (park0_rdata),
    .bank1_ce          (park1_ce),
    .bank1_we          (park1_we),
    .bank1_addr        (park1_addr),
    .bank1_wdata       (park1_wdata),
    .bank1_rdata       (park1_rdata),
    .idle              (park_idle)
  );

  logic message_idle;

  part_out #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_part_out (
    .clk                (clk),
    .rst_n              (rst_q),
    .ready              (message_ready),
    .take               (take),
    .seg_slot           (seg_slot),
    .seg_session        (seg_session),
    .seg_last_block     (seg_last_block[10:0]),
    .seg_length         (seg_length),
    .seg_j0             (seg_j0),
    .seg_hashed         (seg_hashed),
    .seg_parked         (seg_parked),
    .seg_reject_message (seg_reject_message),
    .seg_sequence       (seg_sequence),
    .seg_park_entry     (park_alloc_entry),
    .j0_valid           (j0_valid),
    .j0_ready           (j0_ready),
    .j0_data            (j0_data),
    .q_valid            (q_valid),
    .q_ready            (q_ready),
    .q_data             (q_data),
    .park_complete      (park_complete),
    .tag_request_sent   (tag_request_sent),
    .tag_request_entry  (tag_request_entry),
    .part_valid         (part_valid),
    .part_ready         (part_ready),
    .part_data          (part_data),
    .part_info          (part_info),
    .idle               (message_idle)
  );

  // ------------------------------------------------------------------------
  // Output
  // ------------------------------------------------------------------------

  logic output_idle;

  ct_out u_ct_out (
    .clk            (clk),
    .rst_n          (rst_q),
    .direct_valid   (direct_valid),
    .direct_data    (direct_data),
    .direct_keep    (direct_keep),
    .direct_last    (direct_last),
    .direct_user    (direct_user),
    .direct_release (direct_release),
    .park_valid     (release_valid),
    .park_ready     (release_ready),
    .park_data      (release_data),
    .park_keep      (release_keep),
    .park_last      (release_last),
    .park_user      (release_user),
    .park_grant     (release_grant),
    .ct_tdata       (ct_tdata),
    .ct_tkeep       (ct_tkeep),
    .ct_tlast       (ct_tlast),
    .ct_tuser       (ct_tuser),
    .ct_tvalid      (ct_tvalid),
    .ct_tready      (ct_tready),
    .idle           (output_idle)
  );

  // ------------------------------------------------------------------------
  // Memories and their test
  // ------------------------------------------------------------------------

  logic         fifo0_wen;
  logic [5:0]   fifo0_waddr;
  logic [63:0]  fifo0_wdata;
  logic         fifo0_ren;
  logic [5:0]   fifo0_raddr;
  logic [63:0]  fifo0_rdata;
  logic         fifo1_wen;
  logic [5:0]   fifo1_waddr;
  logic [63:0]  fifo1_wdata;
  logic         fifo1_ren;
  logic [5:0]   fifo1_raddr;
  logic [63:0]  fifo1_rdata;
  logic         park0_mem_ce;
  logic         park0_mem_we;
  logic [7:0]   park0_mem_addr;
  logic [127:0] park0_mem_wdata;
  logic         park1_mem_ce;
  logic         park1_mem_we;
  logic [7:0]   park1_mem_addr;
  logic [127:0] park1_mem_wdata;

  eng_mbist u_eng_mbist (
    .clk             (clk),
    .rst_n           (rst_q),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .fifo_wen        (fifo_wen),
    .fifo_waddr      (fifo_waddr),
    .fifo_wdata      (fifo_wdata),
    .fifo_ren        (fifo_ren),
    .fifo_raddr      (fifo_raddr),
    .park0_ce        (park0_ce),
    .park0_we        (park0_we),
    .park0_addr      (park0_addr),
    .park0_wdata     (park0_wdata),
    .park1_ce        (park1_ce),
    .park1_we        (park1_we),
    .park1_addr      (park1_addr),
    .park1_wdata     (park1_wdata),
    .fifo0_wen       (fifo0_wen),
    .fifo0_waddr     (fifo0_waddr),
    .fifo0_wdata     (fifo0_wdata),
    .fifo0_ren       (fifo0_ren),
    .fifo0_raddr     (fifo0_raddr),
    .fifo0_rdata     (fifo0_rdata),
    .fifo1_wen       (fifo1_wen),
    .fifo1_waddr     (fifo1_waddr),
    .fifo1_wdata     (fifo1_wdata),
    .fifo1_ren       (fifo1_ren),
    .fifo1_raddr     (fifo1_raddr),
    .fifo1_rdata     (fifo1_rdata),
    .park0_mem_ce    (park0_mem_ce),
    .park0_mem_we    (park0_mem_we),
    .park0_mem_addr  (park0_mem_addr),
    .park0_mem_wdata (park0_mem_wdata),
    .park0_rdata     (park0_rdata),
    .park1_mem_ce    (park1_mem_ce),
    .park1_mem_we    (park1_mem_we),
    .park1_mem_addr  (park1_mem_addr),
    .park1_mem_wdata (park1_mem_wdata),
    .park1_rdata     (park1_rdata)
  );

  assign fifo_rdata = {fifo0_rdata, fifo1_rdata};

  sram_2p_64x64 u_fifo0 (
    .clk   (clk),
    .wen   (fifo0_wen),
    .waddr (fifo0_waddr),
    .wdata (fifo0_wdata),
    .ren   (fifo0_ren),
    .raddr (fifo0_raddr),
    .rdata (fifo0_rdata)
  );

  sram_2p_64x64 u_fifo1 (
    .clk   (clk),
    .wen   (fifo1_wen),
    .waddr (fifo1_waddr),
    .wdata (fifo1_wdata),
    .ren   (fifo1_ren),
    .raddr (fifo1_raddr),
    .rdata (fifo1_rdata)
  );

  sram_sp_256x128 u_park0 (
    .clk   (clk),
    .ce    (park0_mem_ce),
    .we    (park0_mem_we),
    .addr  (park0_mem_addr),
    .wdata (park0_mem_wdata),
    .rdata (park0_rdata)
  );

  sram_sp_256x128 u_park1 (
    .clk   (clk),
    .ce    (park1_mem_ce),
    .we    (park1_mem_we),
    .addr  (park1_mem_addr),
    .wdata (park1_mem_wdata),
    .rdata (park1_rdata)
  );

  // ------------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      idle <= 1'b0;
    end else begin
      idle <= seg_idle && fifo_empty && xor_idle && park_idle && message_idle && output_idle && !bist_busy;
    end
  end

endmodule
