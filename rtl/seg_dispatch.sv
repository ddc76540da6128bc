// ==========================================================================
// seg_dispatch.sv  Segment checks and context beats to engines
// ==========================================================================

module seg_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bist_hold,

  input  logic         opening,
  input  logic [7:0]   opening_slot,
  output logic         open_hold,

  input  logic [3:0]   sd_valid,
  output logic [3:0]   sd_ready,
  input  logic [383:0] sd_data,

  input  logic         table_free,
  output logic         table_read,
  output logic [7:0]   table_session,
  input  logic [255:0] table_key,
  input  logic [127:0] table_hash_key,
  input  logic [95:0]  table_salt,
  input  logic         table_aes256,
  input  logic         table_valid,

  output logic         control_request,
  output logic [7:0]   control_slot,
  input  logic         control_grant,
  input  logic [63:0]  control_rdata,
  input  logic         flag_write_open,
  input  logic         flag_write_reject,
  input  logic         flag_write_failed,
  input  logic [7:0]   flag_write_slot,
  input  logic         clear_all,

  output logic [3:0]   ctx_valid,
  input  logic [3:0]   ctx_ready,
  output logic [511:0] ctx_data,

  output logic         message_issued,
  output logic [7:0]   message_slot,
  output logic [1:0]   message_identity,
  input  logic         message_room,

  output logic         idle
);

  localparam logic [14:0] PARK_BYTES = 15'd8192;

  logic [95:0] descriptor [4];
  logic [3:0]  descriptor_full;
  logic [3:0]  in_flight;
  logic [3:0]  bank_full;

  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Slot flag copy
  // --------------------------------------------------------------------------
  // The combiner owns the open and failed flags. This copy follows its
  // updates one cycle later. That is safe because a segment that waits for
  // its record's OPEN is issued no earlier than three cycles after OPEN's
  // write and reads the copy a cycle after that.

  logic         copy_open;
  logic         copy_reject;
  logic         copy_failed;
  logic [7:0]   copy_slot;
  logic         copy_clear;
  logic [255:0] slot_open;
  logic [255:0] slot_failed;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      copy_open   <= 1'b0;
      copy_reject <= 1'b0;
      copy_failed <= 1'b0;
      copy_slot   <= '0;
      copy_clear  <= 1'b0;
    end else begin
      copy_open   <= flag_write_open;
      copy_reject <= flag_write_reject;
      copy_failed <= flag_write_failed;
      copy_slot   <= flag_write_slot;
      copy_clear  <= clear_all;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      slot_open   <= '0;
      slot_failed <= '0;
    end else if (copy_clear) begin
      slot_open   <= '0;
      slot_failed <= '0;
    end else begin
      if (copy_reject) begin
        slot_failed[copy_slot] <= 1'b1;
      end
      if (copy_open) begin
        slot_open[copy_slot]   <= 1'b1;
        slot_failed[copy_slot] <= copy_failed;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor registers
  // --------------------------------------------------------------------------
  // An empty register loads sd_data in every cycle, so the late sd_valid only
  // sets the full flop and never reaches the clock gate.

  for (genvar e = 0; e < 4; e++) begin : g_descriptor
    logic        descriptor_clk;
    logic [95:0] held;

    clock_gate u_descriptor_gate (
      .clk         (clk),
      .enable      (sd_ready[e]),
      .test_enable (scan_en),
      .gated_clk   (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      held <= sd_data[96*e +: 96];
    end

    assign descriptor[e] = held;
  end

  // --------------------------------------------------------------------------
  // Stage A: round-robin read issue
  // --------------------------------------------------------------------------
  // One segment is checked at a time (four cycles), which is far more than
  // four engines need since each takes five context beats a segment.

  logic [3:0]  candidate;
  logic [1:0]  c_engine;
  logic [1:0]  last_engine;
  logic [1:0]  pick;
  logic        any_candidate;
  logic        issue;
  logic        b_valid;
  logic        f_valid;
  logic        c_valid;

  // A descriptor accepted while a record descriptor is on its way (later)
  // belongs to that record if it names its slot, and waits for the OPEN.
  // One of that slot accepted earlier belongs to the previous record and is
  // checked against it, so the combiner defers the OPEN while one is still
  // held (open_hold). A record descriptor is taken only in a cycle without
  // opening, so the later flags are clear when it arrives. The slot compare
  // is registered, so a descriptor waits one cycle before it is considered.
  logic [3:0] settled;
  logic [3:0] blocked;
  logic [3:0] later;
  logic [3:0] owed;
  logic [3:0] opening_match;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      opening_match[e] = descriptor[e][7:0] == opening_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      settled   <= '0;
      blocked   <= '0;
      later     <= '0;
      owed      <= '0;
      open_hold <= 1'b0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        settled[e] <= descriptor_full[e] && !(c_valid && c_engine == 2'(e));
        later[e]   <= opening && (!descriptor_full[e] || later[e]);
        blocked[e] <= opening && later[e] && opening_match[e];
        owed[e]    <= opening && !later[e] && descriptor_full[e] && opening_match[e];
      end
      open_hold <= |owed;
    end
  end

  assign candidate = descriptor_full & settled & ~blocked & ~in_flight & ~bank_full;

  assign any_candidate = |candidate;

  always_comb begin
    pick = last_engine;
    for (int step = 4; step >= 1; step--) begin
      if (candidate[2'(last_engine + 2'(step))]) begin
        pick = 2'(last_engine + 2'(step));
      end
    end
  end

  assign control_request = any_candidate && table_free && message_room && !bist_hold && !b_valid && !f_valid && !c_valid;
  assign control_slot    = descriptor[pick][7:0];
  assign issue           = control_request && control_grant;
  assign table_read      = issue;
  assign table_session   = descriptor[pick][15:8];

  // --------------------------------------------------------------------------
  // Stage B: table, record control and flag group capture
  // --------------------------------------------------------------------------
  // The slot flags are selected in two steps, sixteen by the low slot bits
  // here and one of those in stage F. The descriptor, the record control
  // word and the table outputs stay put until stage C, because no new read
  // is issued while a segment is in the stages.

  logic [1:0]  b_engine;
  logic [1:0]  f_engine;
  logic [95:0] b_descriptor;
  logic [31:0] record_sequence;
  logic [1:0]  record_identity;
  logic [14:0] record_length;
  logic [15:0] segment_end;
  logic [15:0] open_group;
  logic [15:0] failed_group;
  logic        open_q;
  logic        failed_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      b_valid     <= 1'b0;
      b_engine    <= '0;
      f_valid     <= 1'b0;
      f_engine    <= '0;
      c_valid     <= 1'b0;
      c_engine    <= '0;
      last_engine <= '0;
      open_q      <= 1'b0;
      failed_q    <= 1'b0;
    end else begin
      b_valid <= issue;
      f_valid <= b_valid;
      c_valid <= f_valid;
      if (issue) begin
        b_engine    <= pick;
        last_engine <= pick;
      end
      if (b_valid) begin
        f_engine <= b_engine;
      end
      if (f_valid) begin
        c_engine <= f_engine;
        open_q   <= open_group[b_descriptor[7:4]];
        failed_q <= failed_group[b_descriptor[7:4]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (control_request) begin
      b_descriptor <= descriptor[pick];
    end
    if (b_valid) begin
      record_sequence <= control_rdata[63:32];
      record_identity <= {control_rdata[31], control_rdata[15]};
      record_length   <= control_rdata[30:16];
      segment_end     <= 16'(b_descriptor[30:16]) + 16'(b_descriptor[45:31]);
      for (int group = 0; group < 16; group++) begin
        open_group[group]   <= slot_open[{4'(group), b_descriptor[3:0]}];
        failed_group[group] <= slot_failed[{4'(group), b_descriptor[3:0]}];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage F: checks that do not need the slot flags
  // --------------------------------------------------------------------------

  logic [14:0] c_offset;
  logic [14:0] c_length;
  logic [47:0] c_sequence;
  logic        c_retransmit;
  logic        c_end_of_record;
  logic        check_fail;
  logic        check_fail_q;

  assign c_offset        = b_descriptor[30:16];
  assign c_length        = b_descriptor[45:31];
  assign c_sequence      = b_descriptor[93:46];
  assign c_retransmit    = b_descriptor[94];
  assign c_end_of_record = b_descriptor[95];

  always_comb begin
    check_fail = 1'b0;
    if (c_sequence[31:0] != record_sequence) begin
      check_fail = 1'b1;
    end
    if (!table_valid) begin
      check_fail = 1'b1;
    end
    if (segment_end > 16'(record_length)) begin
      check_fail = 1'b1;
    end
    if (c_end_of_record != (segment_end == 16'(record_length))) begin
      check_fail = 1'b1;
    end
    if (c_length == '0) begin
      check_fail = 1'b1;
    end
    if (c_end_of_record && c_length > PARK_BYTES) begin
      check_fail = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (f_valid) begin
      check_fail_q <= check_fail;
    end
  end

  // --------------------------------------------------------------------------
  // Stage C: verdict and context
  // --------------------------------------------------------------------------

  logic         reject;
  logic [255:0] c_key;
  logic [127:0] c_hash_key;
  logic [95:0]  c_nonce;
  logic         c_quiet;
  logic         c_message;
  logic [53:0]  c_info;

  assign reject = !open_q || check_fail_q;

  // An invalid session's entry may be stale or never written, so its key,
  // hash key and salt go out as zeros. Key bytes 16..31 are zero for AES-128.
  assign c_key      = table_valid ? {table_key[255:128], table_aes256 ? table_key[127:0] : 128'b0} : '0;
  assign c_hash_key = table_valid ? table_hash_key : '0;
  assign c_nonce    = (table_valid ? table_salt : '0) ^ {48'b0, c_sequence};

  // A segment of a closed slot sends no REJECT, because the slot may already
  // hold a newer record. The identity of the slot's opening as read here goes
  // with every segment, so the combiner drops messages of a record that has
  // since been replaced.
  assign c_quiet = !open_q;

  assign c_info = {c_quiet,
                   record_identity,
                   failed_q && open_q,
                   reject,
                   c_end_of_record,
                   c_retransmit,
                   table_valid && table_aes256,
                   c_length,
                   c_offset,
                   b_descriptor[15:8],
                   b_descriptor[7:0]};

  // Segments that will send HASH or REJECT, counted by the combiner
  assign c_message = open_q && !c_retransmit && (check_fail_q || !failed_q);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      message_issued <= 1'b0;
    end else begin
      message_issued <= c_valid && c_message;
    end
  end

  always_ff @(posedge clk) begin
    message_slot     <= b_descriptor[7:0];
    message_identity <= record_identity;
  end

  // --------------------------------------------------------------------------
  // Context banks and beats
  // --------------------------------------------------------------------------

  for (genvar e = 0; e < 4; e++) begin : g_bank
    logic         load;
    logic         bank_clk;
    logic [255:0] key;
    logic [127:0] hash_key;
    logic [95:0]  nonce;
    logic [53:0]  info;
    logic [2:0]   beat;
    logic         beat_done;
    logic         full;
    logic         full_next;
    logic         flight;
    logic         loaded;
    logic         not_ready;

    assign load = c_valid && c_engine == 2'(e);

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      key      <= c_key;
      hash_key <= c_hash_key;
      nonce    <= c_nonce;
      info     <= c_info;
    end

    assign beat_done = ctx_valid[e] && ctx_ready[e];

    always_comb begin
      full_next = full;
      if (sd_valid[e] && sd_ready[e]) begin
        full_next = 1'b1;
      end
      if (load) begin
        full_next = 1'b0;
      end
    end

    // The ready flop is held inverted so that its QN output drives the port
    // without an inverter, because the port has 340 ps outside.
    always_ff @(posedge clk) begin
      if (!rst_q) begin
        full      <= 1'b0;
        flight    <= 1'b0;
        loaded    <= 1'b0;
        not_ready <= 1'b1;
        beat      <= '0;
      end else begin
        full      <= full_next;
        not_ready <= full_next || bist_hold;
        if (issue && pick == 2'(e)) begin
          flight <= 1'b1;
        end
        if (load) begin
          flight <= 1'b0;
          loaded <= 1'b1;
          beat   <= '0;
        end
        if (beat_done) begin
          beat <= beat + 3'd1;
          if (beat == 3'd4) begin
            loaded <= 1'b0;
          end
        end
      end
    end

    assign sd_ready[e]        = !not_ready;
    assign descriptor_full[e] = full;
    assign in_flight[e]       = flight;
    assign bank_full[e]       = loaded;
    assign ctx_valid[e]       = loaded;

    always_comb begin
      case (beat)
        3'd0:    ctx_data[128*e +: 128] = key[255:128];
        3'd1:    ctx_data[128*e +: 128] = key[127:0];
        3'd2:    ctx_data[128*e +: 128] = hash_key;
        3'd3:    ctx_data[128*e +: 128] = {nonce, 32'b0};
        default: ctx_data[128*e +: 128] = {44'b0, info[53], 30'b0, info[52:0]};
      endcase
    end
  end

  assign idle = !(|descriptor_full) && !(|in_flight) && !(|bank_full);

endmodule
