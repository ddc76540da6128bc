// ==========================================================================
// xor_path.sv  Plaintext intake, keystream alignment and XOR
// ==========================================================================

module xor_path (
  input  logic         clk,
  input  logic         rst_n,

  // segment hand-off
  output logic         ready,
  input  logic         take,
  input  logic [7:0]   seg_slot,
  input  logic [14:0]  seg_offset,
  input  logic [14:0]  seg_length,
  input  logic [11:0]  seg_beats,
  input  logic [11:0]  seg_blocks,
  input  logic         seg_hashed,
  input  logic         seg_parked,
  input  logic         seg_error,
  input  logic         seg_j0,
  input  logic [127:0] seg_h,

  // keystream blocks
  input  logic         ks_valid,
  output logic         ks_ready,
  input  logic [127:0] ks_data,
  input  logic         ks_j0,

  // E_K(J0) toward the messages
  output logic         j0_valid,
  input  logic         j0_ready,
  output logic [127:0] j0_data,

  // plaintext stream
  input  logic [127:0] pt_tdata,
  input  logic         pt_tvalid,
  output logic         pt_tready,

  // ciphertext beats of segments that are not parked
  output logic         direct_valid,
  output logic [127:0] direct_data,
  output logic [15:0]  direct_keep,
  output logic         direct_last,
  output logic [24:0]  direct_user,
  input  logic         direct_release,
  input  logic         release_request,
  output logic         release_grant,

  // ciphertext beats of parked segments
  output logic         park_write,
  output logic [127:0] park_data,
  output logic         park_last,

  // hash
  output logic         hash_start_valid,
  input  logic         hash_start_ready,
  output logic [127:0] hash_start_h,
  output logic         hash_block_valid,
  input  logic         hash_block_ready,
  output logic [127:0] hash_block_data,
  output logic         hash_block_last,
  input  logic         hash_result_taken,

  output logic         idle
);

  // The direct credit limit equals ct_out's queue depth. A beat holds a
  // credit for four cycles at full rate (intake, XOR, queue, and the
  // registered release), so five credits keep one beat a cycle.
  localparam int DIRECT_CREDITS = 5;
  localparam int HASH_DEPTH     = 5;

  // ------------------------------------------------------------------------
  // Byte helpers
  // ------------------------------------------------------------------------

  function automatic logic [127:0] reverse_bytes(input logic [127:0] value);
    logic [127:0] result;
    for (int k = 0; k < 16; k++) begin
      result[127 - 8 * k -: 8] = value[8 * k +: 8];
    end
    return result;
  endfunction

  function automatic logic [127:0] byte_mask(input logic [15:0] keep);
    logic [127:0] result;
    for (int k = 0; k < 16; k++) begin
      result[127 - 8 * k -: 8] = {8{keep[k]}};
    end
    return result;
  endfunction

  // Bytes r to r + 15 of hold and fresh, or fresh alone when r = 0
  function automatic logic [127:0] keystream_window(input logic [127:0] hold, input logic [127:0] fresh,
                                                    input logic [3:0] r);
    logic [255:0] window;
    window = (r == 4'd0) ? {fresh, 128'd0} : {hold, fresh};
    return window[255 - 8 * r -: 128];
  endfunction

  // Record-aligned block: last r bytes of previous, first 16 - r of current
  function automatic logic [127:0] record_window(input logic [127:0] previous, input logic [127:0] current,
                                                 input logic [3:0] r);
    logic [255:0] window;
    window = {previous, current};
    return window[127 + 8 * r -: 128];
  endfunction

  // ------------------------------------------------------------------------
  // Segment sequence
  // ------------------------------------------------------------------------

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_J0,
    SEQ_HOLD,
    SEQ_START,
    SEQ_BEATS
  } sequence_t;

  sequence_t    state_q;
  logic [3:0]   align_q;
  logic [11:0]  beats_left_q;
  logic [11:0]  blocks_left_q;
  logic         first_q;
  logic         extra_q;
  logic         hashed_q;
  logic         parked_q;
  logic         error_q;
  logic [7:0]   slot_q;
  logic [14:0]  running_offset_q;
  logic [3:0]   tail_bytes_q;
  logic [127:0] hold_q;
  logic [127:0] hash_key_q;

  logic         start_valid_q;
  logic [1:0]   results_due_q;

  logic [1:0]   beat_count_q;
  logic [1:0]   beat_count_next;
  logic         beat_push;
  logic         beat_pop;
  logic         need_fresh;
  logic         fresh_q;
  logic         j0_pop;
  logic         hold_pop;
  logic         start_fire;
  logic         start_clear;
  logic [3:0]   hash_count_q;

  function automatic sequence_t after_j0(input logic [3:0] r, input logic [11:0] blocks,
                                         input logic hashed, input logic [11:0] beats);
    if ((r != 4'd0) && (blocks != '0)) begin
      return SEQ_HOLD;
    end else if (hashed) begin
      return SEQ_START;
    end else if (beats != '0) begin
      return SEQ_BEATS;
    end
    return SEQ_IDLE;
  endfunction

  assign ready = state_q == SEQ_IDLE;

  assign need_fresh  = fresh_q;
  assign j0_pop      = (state_q == SEQ_J0) && ks_valid && !j0_valid;
  assign hold_pop    = (state_q == SEQ_HOLD) && ks_valid;
  assign beat_push   = (state_q == SEQ_BEATS) && (beat_count_q != 2'd2) && (!need_fresh || ks_valid);
  assign ks_ready    = j0_pop || hold_pop || (beat_push && need_fresh);
  assign start_clear = (state_q == SEQ_START) && !start_valid_q && (beat_count_q == '0)
                    && (hash_count_q == '0) && (results_due_q == '0);
  assign start_fire  = start_valid_q && hash_start_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q          <= SEQ_IDLE;
      start_valid_q    <= 1'b0;
      results_due_q    <= '0;
      align_q          <= '0;
      beats_left_q     <= '0;
      blocks_left_q    <= '0;
      fresh_q          <= 1'b0;
      first_q          <= 1'b0;
      extra_q          <= 1'b0;
      hashed_q         <= 1'b0;
      parked_q         <= 1'b0;
      error_q          <= 1'b0;
      slot_q           <= '0;
      running_offset_q <= '0;
      tail_bytes_q     <= '0;
    end else begin
      case (state_q)
        SEQ_IDLE: begin
          if (take) begin
            align_q          <= seg_offset[3:0];
            beats_left_q     <= seg_beats;
            blocks_left_q    <= seg_blocks;
            fresh_q          <= (seg_offset[3:0] == 4'd0) || (seg_blocks != '0);
            first_q          <= 1'b1;
            extra_q          <= seg_blocks != seg_beats;
            hashed_q         <= seg_hashed;
            parked_q         <= seg_parked;
            error_q          <= seg_error;
            slot_q           <= seg_slot;
            running_offset_q <= seg_offset;
            tail_bytes_q     <= seg_length[3:0];
            if (seg_j0) begin
              state_q <= SEQ_J0;
            end else begin
              state_q <= after_j0(seg_offset[3:0], seg_blocks, seg_hashed, seg_beats);
            end
          end
        end

        SEQ_J0: begin
          if (j0_pop) begin
            state_q <= after_j0(align_q, blocks_left_q, hashed_q, beats_left_q);
          end
        end

        SEQ_HOLD: begin
          if (hold_pop) begin
            blocks_left_q <= blocks_left_q - 12'd1;
            fresh_q       <= blocks_left_q != 12'd1;
            state_q       <= hashed_q ? SEQ_START : SEQ_BEATS;
          end
        end

        SEQ_START: begin
          if (start_clear) begin
            start_valid_q <= 1'b1;
          end
          if (start_fire) begin
            start_valid_q <= 1'b0;
            state_q       <= SEQ_BEATS;
          end
        end

        SEQ_BEATS: begin
          if (beat_push) begin
            first_q          <= 1'b0;
            beats_left_q     <= beats_left_q - 12'd1;
            running_offset_q <= running_offset_q + 15'd16;
            if (need_fresh) begin
              blocks_left_q <= blocks_left_q - 12'd1;
              fresh_q       <= (align_q == 4'd0) || (blocks_left_q != 12'd1);
            end
            if (beats_left_q == 12'd1) begin
              state_q <= SEQ_IDLE;
            end
          end
        end

        default: begin
          state_q <= SEQ_IDLE;
        end
      endcase

      results_due_q <= results_due_q + {1'b0, start_fire} - {1'b0, hash_result_taken};
    end
  end

  always_ff @(posedge clk) begin
    if (take && ready) begin
      hash_key_q <= seg_h;
    end
    if (hold_pop || (beat_push && need_fresh)) begin
      hold_q <= ks_data;
    end
  end

  // ------------------------------------------------------------------------
  // Assertion arming
  // ------------------------------------------------------------------------
  // Only a reset loads the pattern, so the checks stay off from a random
  // power-up state until a reset has been seen and released. The register
  // feeds nothing but assertions and is removed in synthesis.

  localparam logic [15:0] CHECK_ARMED = 16'hA53C;

  logic [15:0] check_arm_q;
  logic        check_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_arm_q <= CHECK_ARMED;
    end
  end

  assign check_on = rst_n && (check_arm_q == CHECK_ARMED);

  always_ff @(posedge clk) begin
    if (check_on && j0_pop) begin
      assert (ks_j0) else $error("xor_path: E_K(J0) expected at the FIFO head");
    end
    if (check_on && (hold_pop || (beat_push && need_fresh))) begin
      assert (!ks_j0) else $error("xor_path: keystream block expected at the FIFO head");
    end
  end

  assign hash_start_valid = start_valid_q;
  assign hash_start_h     = hash_key_q;

  // ------------------------------------------------------------------------
  // E_K(J0) register
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      j0_valid <= 1'b0;
    end else if (j0_pop) begin
      j0_valid <= 1'b1;
    end else if (j0_ready) begin
      j0_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (j0_pop) begin
      j0_data <= ks_data;
    end
  end

  // ------------------------------------------------------------------------
  // Keystream beat queue
  // ------------------------------------------------------------------------
  // Two entries, used in turn. Each holds the keystream of one pt beat with
  // everything the later stages need about that beat. A pop only moves the
  // read pointer, so the late pt_tvalid reaches no data enable.

  logic [127:0] beat_key_q    [2];
  logic [15:0]  beat_keep_q   [2];
  logic [14:0]  beat_offset_q [2];
  logic [3:0]   beat_align_q  [2];
  logic [7:0]   beat_slot_q   [2];
  logic [1:0]   beat_first_q;
  logic [1:0]   beat_last_q;
  logic [1:0]   beat_extra_q;
  logic [1:0]   beat_hashed_q;
  logic [1:0]   beat_parked_q;
  logic [1:0]   beat_error_q;
  logic         beat_read_q;
  logic         beat_write_q;

  logic [127:0] new_key;
  logic [15:0]  new_keep;
  logic         new_last;

  logic         head_first;
  logic         head_last;
  logic         head_extra;
  logic         head_hashed;
  logic         head_parked;
  logic         head_error;

  assign new_key  = keystream_window(hold_q, ks_data, align_q);
  assign new_last = beats_left_q == 12'd1;
  assign new_keep = (new_last && (tail_bytes_q != 4'd0)) ? ~(16'hffff << tail_bytes_q) : 16'hffff;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count_q  <= '0;
      beat_read_q   <= 1'b0;
      beat_write_q  <= 1'b0;
      beat_first_q  <= '0;
      beat_last_q   <= '0;
      beat_extra_q  <= '0;
      beat_hashed_q <= '0;
      beat_parked_q <= '0;
      beat_error_q  <= '0;
    end else begin
      beat_count_q <= beat_count_next;
      if (beat_pop) begin
        beat_read_q <= !beat_read_q;
      end
      if (beat_push) begin
        beat_write_q                <= !beat_write_q;
        beat_first_q[beat_write_q]  <= first_q;
        beat_last_q[beat_write_q]   <= new_last;
        beat_extra_q[beat_write_q]  <= new_last && extra_q;
        beat_hashed_q[beat_write_q] <= hashed_q;
        beat_parked_q[beat_write_q] <= parked_q;
        beat_error_q[beat_write_q]  <= error_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_push) begin
      beat_key_q[beat_write_q]    <= new_key;
      beat_keep_q[beat_write_q]   <= new_keep;
      beat_offset_q[beat_write_q] <= running_offset_q;
      beat_align_q[beat_write_q]  <= align_q;
      beat_slot_q[beat_write_q]   <= slot_q;
    end
  end

  assign head_first  = beat_first_q[beat_read_q];
  assign head_last   = beat_last_q[beat_read_q];
  assign head_extra  = beat_extra_q[beat_read_q];
  assign head_hashed = beat_hashed_q[beat_read_q];
  assign head_parked = beat_parked_q[beat_read_q];
  assign head_error  = beat_error_q[beat_read_q];

  // ------------------------------------------------------------------------
  // Intake
  // ------------------------------------------------------------------------

  logic [3:0]   direct_count_q;
  logic         direct_open_q;
  logic         hash_pop;

  // pt_tvalid arrives late, so every next state is worked out twice from
  // flops, with and without a beat taken, and the beat picks at the end.
  logic [3:0]   direct_count_hold;
  logic [3:0]   direct_count_take;
  logic [3:0]   hash_count_hold;
  logic [3:0]   hash_count_take;
  logic [1:0]   beat_count_hold;
  logic [1:0]   beat_count_take;
  logic         direct_open_take;
  logic         ready_hold;
  logic         ready_take;
  logic         grant_hold;
  logic         grant_take;

  assign beat_pop = pt_tvalid && pt_tready;

  assign direct_count_hold = direct_count_q - {3'd0, direct_release};
  assign direct_count_take = direct_count_hold + {3'd0, !head_parked};
  assign hash_count_hold   = hash_count_q - {3'd0, hash_pop};
  assign hash_count_take   = hash_count_hold + {3'd0, head_hashed} + {3'd0, head_hashed && head_extra};
  assign beat_count_hold   = beat_count_q + {1'b0, beat_push};
  assign beat_count_take   = beat_count_q - 2'd1 + {1'b0, beat_push};
  assign direct_open_take  = head_parked ? direct_open_q : !head_last;

  // A release waits until every direct beat taken in has left, and no new
  // direct packet starts while one is requested. A direct beat therefore
  // never queues behind a parked segment, which keeps its latency bound.
  assign ready_hold = (beat_count_hold != '0)
                   && (direct_count_hold < 4'(DIRECT_CREDITS))
                   && (hash_count_hold + 4'd2 <= 4'(HASH_DEPTH))
                   && !(release_request && !direct_open_q);
  assign ready_take = (beat_count_take != '0)
                   && (direct_count_take < 4'(DIRECT_CREDITS))
                   && (hash_count_take + 4'd2 <= 4'(HASH_DEPTH))
                   && !(release_request && !direct_open_take);
  assign grant_hold = release_request && !direct_open_q && (direct_count_hold == '0);
  assign grant_take = release_request && !direct_open_take && (direct_count_take == '0);

  assign beat_count_next = beat_pop ? beat_count_take : beat_count_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct_count_q <= '0;
      direct_open_q  <= 1'b0;
      hash_count_q   <= '0;
      pt_tready      <= 1'b0;
      release_grant  <= 1'b0;
    end else begin
      direct_count_q <= beat_pop ? direct_count_take : direct_count_hold;
      direct_open_q  <= beat_pop ? direct_open_take : direct_open_q;
      hash_count_q   <= beat_pop ? hash_count_take : hash_count_hold;
      pt_tready      <= beat_pop ? ready_take : ready_hold;
      release_grant  <= beat_pop ? grant_take : grant_hold;
    end
  end

  // ------------------------------------------------------------------------
  // XOR
  // ------------------------------------------------------------------------

  logic         intake_valid_q;
  logic [127:0] intake_text_q;
  logic [127:0] intake_key_q;
  logic [15:0]  intake_keep_q;
  logic [14:0]  intake_offset_q;
  logic [3:0]   intake_align_q;
  logic [7:0]   intake_slot_q;
  logic         intake_first_q;
  logic         intake_last_q;
  logic         intake_extra_q;
  logic         intake_hashed_q;
  logic         intake_parked_q;
  logic         intake_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_valid_q <= 1'b0;
    end else begin
      intake_valid_q <= beat_pop;
    end
  end

  // Loaded every cycle and qualified by intake_valid_q, which keeps the
  // late pt_tvalid off these enables.
  always_ff @(posedge clk) begin
    intake_text_q   <= reverse_bytes(pt_tdata);
    intake_key_q    <= beat_key_q[beat_read_q];
    intake_keep_q   <= beat_keep_q[beat_read_q];
    intake_offset_q <= beat_offset_q[beat_read_q];
    intake_align_q  <= beat_align_q[beat_read_q];
    intake_slot_q   <= beat_slot_q[beat_read_q];
    intake_first_q  <= head_first;
    intake_last_q   <= head_last;
    intake_extra_q  <= head_extra;
    intake_hashed_q <= head_hashed;
    intake_parked_q <= head_parked;
    intake_error_q  <= head_error;
  end

  logic         cipher_valid_q;
  logic [127:0] cipher_q;
  logic [15:0]  cipher_keep_q;
  logic [14:0]  cipher_offset_q;
  logic [3:0]   cipher_align_q;
  logic [7:0]   cipher_slot_q;
  logic         cipher_first_q;
  logic         cipher_last_q;
  logic         cipher_extra_q;
  logic         cipher_hashed_q;
  logic         cipher_parked_q;
  logic         cipher_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cipher_valid_q <= 1'b0;
    end else begin
      cipher_valid_q <= intake_valid_q;
    end
  end

  // Bytes beyond the segment are zeroed here, which is the hash's end mask.
  always_ff @(posedge clk) begin
    if (intake_valid_q) begin
      cipher_q        <= (intake_text_q ^ intake_key_q) & byte_mask(intake_keep_q);
      cipher_keep_q   <= intake_keep_q;
      cipher_offset_q <= intake_offset_q;
      cipher_align_q  <= intake_align_q;
      cipher_slot_q   <= intake_slot_q;
      cipher_first_q  <= intake_first_q;
      cipher_last_q   <= intake_last_q;
      cipher_extra_q  <= intake_extra_q;
      cipher_hashed_q <= intake_hashed_q;
      cipher_parked_q <= intake_parked_q;
      cipher_error_q  <= intake_error_q;
    end
  end

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------

  assign direct_valid = cipher_valid_q && !cipher_parked_q;
  assign direct_data  = reverse_bytes(cipher_q);
  assign direct_keep  = cipher_keep_q;
  assign direct_last  = cipher_last_q;
  assign direct_user  = {1'b0, cipher_error_q, cipher_offset_q, cipher_slot_q};

  assign park_write = cipher_valid_q && cipher_parked_q;
  assign park_data  = reverse_bytes(cipher_q);
  assign park_last  = cipher_last_q;

  // ------------------------------------------------------------------------
  // Record-aligned hash blocks
  // ------------------------------------------------------------------------
  // Beat j gives record block a + j from the tail of beat j - 1 and the head
  // of beat j. When the segment touches one more record block than it has
  // beats, that block follows in the next cycle from the last beat's tail.
  // The next hashed segment cannot be in this stage then, because its hash
  // start waits for this segment's blocks to drain.

  logic [127:0] previous_q;
  logic         trailing_q;
  logic [3:0]   trailing_align_q;
  logic         hash_push;
  logic [127:0] hash_push_data;
  logic         hash_push_last;

  logic [127:0] hash_data_q [HASH_DEPTH];
  logic         hash_last_q [HASH_DEPTH];
  logic [2:0]   hash_queue_q;

  always_comb begin
    hash_push      = 1'b0;
    hash_push_data = record_window(previous_q, 128'd0, trailing_align_q);
    hash_push_last = 1'b1;
    if (trailing_q) begin
      hash_push = 1'b1;
    end else if (cipher_valid_q && cipher_hashed_q) begin
      hash_push      = 1'b1;
      hash_push_data = record_window(cipher_first_q ? 128'd0 : previous_q, cipher_q, cipher_align_q);
      hash_push_last = cipher_last_q && !cipher_extra_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trailing_q <= 1'b0;
    end else begin
      trailing_q <= cipher_valid_q && cipher_hashed_q && cipher_last_q && cipher_extra_q;
    end
  end

  always_ff @(posedge clk) begin
    if (cipher_valid_q && cipher_hashed_q) begin
      previous_q       <= cipher_q;
      trailing_align_q <= cipher_align_q;
    end
  end

  always_ff @(posedge clk) begin
    if (check_on && trailing_q) begin
      assert (!(cipher_valid_q && cipher_hashed_q)) else $error("xor_path: hash block collision");
    end
  end

  // Circular, so that blk_ready moves only the read pointer.
  logic [2:0]   hash_read_q;
  logic [2:0]   hash_write_q;

  function automatic logic [2:0] hash_step(input logic [2:0] index);
    return (index == 3'(HASH_DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  assign hash_pop = hash_block_valid && hash_block_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_queue_q <= '0;
      hash_read_q  <= '0;
      hash_write_q <= '0;
    end else begin
      hash_queue_q <= hash_queue_q + {2'b0, hash_push} - {2'b0, hash_pop};
      if (hash_pop) begin
        hash_read_q <= hash_step(hash_read_q);
      end
      if (hash_push) begin
        hash_write_q <= hash_step(hash_write_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hash_push) begin
      hash_data_q[hash_write_q] <= hash_push_data;
      hash_last_q[hash_write_q] <= hash_push_last;
    end
  end

  always_comb begin
    hash_block_data = hash_data_q[0];
    hash_block_last = hash_last_q[0];
    for (int i = 1; i < HASH_DEPTH; i++) begin
      if (hash_read_q == 3'(i)) begin
        hash_block_data = hash_data_q[i];
        hash_block_last = hash_last_q[i];
      end
    end
  end

  assign hash_block_valid = hash_queue_q != '0;

  // ------------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------------

  assign idle = (state_q == SEQ_IDLE) && (beat_count_q == '0) && !intake_valid_q && !cipher_valid_q
             && !trailing_q && (hash_queue_q == '0) && (hash_count_q == '0) && !j0_valid
             && (results_due_q == '0);

endmodule
