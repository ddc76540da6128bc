// ==========================================================================
// seg_ctrl.sv  Segment contexts, counter blocks and hand-off
// ==========================================================================

module seg_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bist_busy,

  // context beats
  input  logic         ctx_valid,
  input  logic [127:0] ctx_data,
  output logic         ctx_ready,

  // ring requests
  output logic         req_valid,
  input  logic         req_ready,
  output logic [127:0] req_block,
  output logic [255:0] req_key,
  output logic         req_aes256,
  output logic         req_j0,
  input  logic         fifo_alloc_ready,
  output logic         fifo_alloc_take,

  // hand-off to the data path
  input  logic         xor_ready,
  input  logic         message_ready,
  input  logic         park_entry_free,
  input  logic [9:0]   park_free_beats,
  output logic         take,
  output logic [7:0]   seg_slot,
  output logic [7:0]   seg_session,
  output logic [14:0]  seg_offset,
  output logic [14:0]  seg_length,
  output logic [15:0]  seg_end,
  output logic [11:0]  seg_last_block,
  output logic [11:0]  seg_beats,
  output logic [11:0]  seg_blocks,
  output logic         seg_hashed,
  output logic         seg_parked,
  output logic         seg_error,
  output logic         seg_j0,
  output logic         seg_reject_message,
  output logic [31:0]  seg_sequence,
  output logic [127:0] seg_h,

  output logic         idle
);

  // ------------------------------------------------------------------------
  // Segment fields
  // ------------------------------------------------------------------------

  function automatic logic [15:0] end_offset(input logic [83:0] info);
    return {1'b0, info[30:16]} + {1'b0, info[45:31]};
  endfunction

  function automatic logic [11:0] beat_count(input logic [83:0] info);
    logic [15:0] rounded;
    rounded = {1'b0, info[45:31]} + 16'd15;
    return rounded[15:4];
  endfunction

  function automatic logic hashed(input logic [83:0] info);
    return !info[47] && !info[49] && !info[50];
  endfunction

  // ------------------------------------------------------------------------
  // Context banks
  // ------------------------------------------------------------------------
  // Two banks of five beats, each beat behind its own clock gate so that a
  // bank holds without a feedback mux.

  logic [127:0] key_high_q [2];
  logic [127:0] key_low_q  [2];
  logic [127:0] hash_key_q [2];
  logic [95:0]  nonce_q    [2];
  logic [83:0]  info_q     [2];

  // flags_q: {reject message, E_K(J0), parked, hashed}
  logic [15:0]  end_offset_q    [2];
  logic [11:0]  last_block_q    [2];
  logic [11:0]  beats_q         [2];
  logic [11:0]  blocks_q        [2];
  logic [11:0]  first_counter_q [2];
  logic [3:0]   flags_q         [2];

  logic         fill_select_q;
  logic [2:0]   fill_beat_q;
  logic         accept;

  assign accept = ctx_valid && ctx_ready;

  for (genvar bank = 0; bank < 2; bank++) begin : context_bank
    logic [4:0] beat_enable;
    logic [4:0] beat_clk;

    for (genvar beat = 0; beat < 5; beat++) begin : beat_gate
      assign beat_enable[beat] = accept && (fill_select_q == 1'(bank)) && (fill_beat_q == 3'(beat));

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (beat_enable[beat]),
        .test_enable (scan_en),
        .gated_clk   (beat_clk[beat])
      );
    end

    logic [127:0] key_high;
    logic [127:0] key_low;
    logic [127:0] hash_key;
    logic [95:0]  nonce;
    logic [83:0]  info;

    always_ff @(posedge beat_clk[0]) begin
      key_high <= ctx_data;
    end

    always_ff @(posedge beat_clk[1]) begin
      key_low <= ctx_data;
    end

    always_ff @(posedge beat_clk[2]) begin
      hash_key <= ctx_data;
    end

    always_ff @(posedge beat_clk[3]) begin
      nonce <= ctx_data[127:32];
    end

    always_ff @(posedge beat_clk[4]) begin
      info <= ctx_data[83:0];
    end

    // Fields worked out once, in the two cycles after the info beat, so that
    // the hand-off and the counters start from flops.
    logic [15:0] end_offset_d;
    logic [15:0] last_byte_d;
    logic [11:0] last_block_d;
    logic [11:0] beats_d;
    logic [11:0] blocks_d;
    logic [11:0] first_counter_d;
    logic [3:0]  flags_d;

    always_ff @(posedge clk) begin
      end_offset_d    <= end_offset(info);
      last_byte_d     <= end_offset(info) - 16'd1;
      beats_d         <= beat_count(info);
      flags_d         <= {info[49] && !info[47] && !info[83], hashed(info) && (info[30:16] == '0), info[48] && !info[49], hashed(info)};
      last_block_d    <= last_byte_d[15:4] + 12'd1;
      blocks_d        <= (info[45:31] == '0) ? 12'd0 : last_byte_d[15:4] - {1'b0, info[30:20]} + 12'd1;
      first_counter_d <= {1'b0, info[30:20]} + 12'd2;
    end

    assign end_offset_q[bank]    = end_offset_d;
    assign last_block_q[bank]    = last_block_d;
    assign beats_q[bank]         = beats_d;
    assign blocks_q[bank]        = blocks_d;
    assign first_counter_q[bank] = first_counter_d;
    assign flags_q[bank]         = flags_d;

    assign key_high_q[bank] = key_high;
    assign key_low_q[bank]  = key_low;
    assign hash_key_q[bank] = hash_key;
    assign nonce_q[bank]    = nonce;
    assign info_q[bank]     = info;
  end

  // ------------------------------------------------------------------------
  // Bank state
  // ------------------------------------------------------------------------

  logic [1:0] loaded_q;
  logic [1:0] generated_q;
  logic [1:0] taken_q;
  logic [1:0] loaded_next;
  logic       last_beat;
  logic       generate_finish;
  logic       generate_select_q;
  logic       take_select_q;

  logic [1:0] prepare_q;
  logic       prepare_bank_q;

  assign last_beat = accept && (fill_beat_q == 3'd4);

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      loaded_next[bank] = loaded_q[bank];
      if (loaded_q[bank] && generated_q[bank] && taken_q[bank]) begin
        loaded_next[bank] = 1'b0;
      end
      if (prepare_q[1] && (prepare_bank_q == 1'(bank))) begin
        loaded_next[bank] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepare_q      <= '0;
      prepare_bank_q <= 1'b0;
    end else begin
      prepare_q <= {prepare_q[0], last_beat};
      if (last_beat) begin
        prepare_bank_q <= fill_select_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_select_q <= 1'b0;
      fill_beat_q   <= '0;
      loaded_q      <= '0;
      ctx_ready     <= 1'b0;
    end else begin
      loaded_q <= loaded_next;
      if (accept) begin
        fill_beat_q <= last_beat ? 3'd0 : fill_beat_q + 3'd1;
      end
      if (last_beat) begin
        fill_select_q <= !fill_select_q;
        ctx_ready     <= !bist_busy && !loaded_next[!fill_select_q];
      end else begin
        ctx_ready     <= !bist_busy && !loaded_next[fill_select_q];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Counter blocks
  // ------------------------------------------------------------------------
  // Block i of the record takes counter i + 1, E_K(J0) counter 1.

  logic [83:0]  generate_info;
  logic         request_q;
  logic [255:0] request_key_q;
  logic [95:0]  request_nonce_q;
  logic         request_aes256_q;
  logic [11:0]  counter_q;
  logic [11:0]  next_counter_q;
  logic [11:0]  final_counter_q;
  logic         request_last_q;
  logic         request_j0_q;
  logic         generate_start;
  logic         generate_j0;
  logic         fire;

  assign generate_info  = info_q[generate_select_q];
  assign generate_start = !request_q && loaded_q[generate_select_q] && !generated_q[generate_select_q];
  assign generate_j0    = flags_q[generate_select_q][2];

  // The request is held back while the FIFO has no free address. Blocks in
  // the ring own their addresses, so the FIFO itself never overflows.
  assign req_valid       = request_q && fifo_alloc_ready;
  assign fire            = req_valid && req_ready;
  assign fifo_alloc_take = fire;

  assign generate_finish = (generate_start && !generate_j0 && (blocks_q[generate_select_q] == '0))
                        || (fire && request_last_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generate_select_q <= 1'b0;
      request_q         <= 1'b0;
      generated_q       <= '0;
      counter_q         <= '0;
      next_counter_q    <= '0;
      final_counter_q   <= '0;
      request_last_q    <= 1'b0;
      request_j0_q      <= 1'b0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (loaded_q[bank] && !loaded_next[bank]) begin
          generated_q[bank] <= 1'b0;
        end
      end

      if (generate_finish) begin
        generated_q[generate_select_q] <= 1'b1;
        generate_select_q              <= !generate_select_q;
        request_q                      <= 1'b0;
      end else if (generate_start) begin
        request_q       <= 1'b1;
        final_counter_q <= last_block_q[generate_select_q] + 12'd1;
        if (generate_j0) begin
          counter_q      <= 12'd1;
          request_j0_q   <= 1'b1;
          request_last_q <= blocks_q[generate_select_q] == '0;
          next_counter_q <= first_counter_q[generate_select_q];
        end else begin
          counter_q      <= first_counter_q[generate_select_q];
          request_j0_q   <= 1'b0;
          request_last_q <= blocks_q[generate_select_q] == 12'd1;
          next_counter_q <= first_counter_q[generate_select_q] + 12'd1;
        end
      end else if (fire) begin
        counter_q      <= next_counter_q;
        request_j0_q   <= 1'b0;
        request_last_q <= next_counter_q == final_counter_q;
        next_counter_q <= next_counter_q + 12'd1;
      end
    end
  end

  // The ring's entry starts a round in the same cycle, so its key and block
  // come straight from flops rather than through the bank select.
  always_ff @(posedge clk) begin
    if (generate_start) begin
      request_key_q    <= {key_high_q[generate_select_q], key_low_q[generate_select_q]};
      request_nonce_q  <= nonce_q[generate_select_q];
      request_aes256_q <= generate_info[46];
    end
  end

  assign req_block  = {request_nonce_q, 20'd0, counter_q};
  assign req_key    = request_key_q;
  assign req_aes256 = request_aes256_q;
  assign req_j0     = request_j0_q;

  // ------------------------------------------------------------------------
  // Hand-off
  // ------------------------------------------------------------------------

  logic [83:0] take_info;
  logic        park_room;

  assign take_info = info_q[take_select_q];

  assign seg_slot           = take_info[7:0];
  assign seg_session        = take_info[15:8];
  assign seg_offset         = take_info[30:16];
  assign seg_length         = take_info[45:31];
  assign seg_end            = end_offset_q[take_select_q];
  assign seg_last_block     = last_block_q[take_select_q];
  assign seg_beats          = beats_q[take_select_q];
  assign seg_blocks         = blocks_q[take_select_q];
  assign seg_hashed         = flags_q[take_select_q][0];
  assign seg_parked         = flags_q[take_select_q][1];
  assign seg_error          = take_info[49];
  assign seg_j0             = flags_q[take_select_q][2];
  assign seg_reject_message = flags_q[take_select_q][3];
  assign seg_sequence       = take_info[82:51];
  assign seg_h              = hash_key_q[take_select_q];

  assign park_room = park_entry_free && ({2'b0, park_free_beats} >= seg_beats);

  assign take = loaded_q[take_select_q] && !taken_q[take_select_q]
             && xor_ready && message_ready && (!seg_parked || park_room);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_select_q <= 1'b0;
      taken_q       <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (loaded_q[bank] && !loaded_next[bank]) begin
          taken_q[bank] <= 1'b0;
        end
      end
      if (take) begin
        taken_q[take_select_q] <= 1'b1;
        take_select_q          <= !take_select_q;
      end
    end
  end

  assign idle = (loaded_q == '0) && (fill_beat_q == '0) && (prepare_q == '0) && !request_q;

endmodule
