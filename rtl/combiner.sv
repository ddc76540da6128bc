// ==========================================================================
// combiner.sv  Partial-to-tag combiner with power chain
// ==========================================================================

module combiner (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          bist_active,

  input  logic [3:0]    part_valid,
  output logic [3:0]    part_ready,
  input  logic [511:0]  part_data,
  input  logic [303:0]  part_info,

  input  logic          open_valid,
  output logic          open_ready,
  input  logic [7:0]    open_slot,
  input  logic [7:0]    open_session,
  input  logic [14:0]   open_length,
  input  logic [31:0]   open_sequence,
  input  logic          open_failed,
  input  logic [127:0]  open_aad,
  input  logic [127:0]  open_length_block,
  output logic          open_done,
  output logic          open_deferred,
  input  logic          open_hold,

  input  logic          message_issued,
  input  logic [7:0]    message_slot,
  input  logic [1:0]    message_identity,
  output logic          message_room,

  input  logic          power_busy,
  output logic          power_hold,
  output logic          power_read,
  output logic [7:0]    power_read_session,
  input  logic [1279:0] power_rdata,

  input  logic          control_request,
  input  logic [7:0]    control_slot,
  output logic          control_grant,
  output logic [63:0]   control_rdata,

  output logic          flag_write_open,
  output logic          flag_write_reject,
  output logic          flag_write_failed,
  output logic [7:0]    flag_write_slot,
  output logic          records_open,
  output logic          idle,

  output logic          tag_valid,
  output logic [7:0]    tag_slot,
  output logic          tag_fail,
  output logic [127:0]  tag_data,

  input  logic          clear_all,

  input  logic          bist_start,
  output logic          bist_busy,
  output logic          bist_done,
  output logic [1:0]    bist_fail
);

  // --------------------------------------------------------------------------
  // Operation codes and states
  // --------------------------------------------------------------------------

  localparam logic [2:0] OP_HASH   = 3'd0;
  localparam logic [2:0] OP_J0     = 3'd1;
  localparam logic [2:0] OP_TAGREQ = 3'd2;
  localparam logic [2:0] OP_REJECT = 3'd3;
  localparam logic [2:0] OP_OPEN   = 3'd4;

  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_TAKE    = 3'd1;
  localparam logic [2:0] STATE_READ    = 3'd2;
  localparam logic [2:0] STATE_CAPTURE = 3'd3;
  localparam logic [2:0] STATE_DECIDE  = 3'd4;
  localparam logic [2:0] STATE_CHAIN   = 3'd5;
  localparam logic [2:0] STATE_ADD     = 3'd6;
  localparam logic [2:0] STATE_WRITE   = 3'd7;

  logic [2:0] state;

  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Source selection
  // --------------------------------------------------------------------------
  // Sources 0 to 3 are the engines and source 4 the record intake, served
  // round robin. The choice is registered before the message is taken,
  // because part_valid arrives late from the engines.

  logic [4:0] source_valid;
  logic [2:0] last_source;
  logic [2:0] pick;
  logic [2:0] source;
  logic       take;

  assign source_valid = {open_valid, part_valid};

  always_comb begin
    pick = last_source;
    for (int step = 5; step >= 1; step--) begin
      if (source_valid[(32'(last_source) + step) % 5]) begin
        pick = 3'((32'(last_source) + step) % 5);
      end
    end
  end

  assign take = state == STATE_TAKE;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      part_ready[e] = take && source == 3'(e);
    end
  end

  assign open_ready = take && source == 3'd4;

  // --------------------------------------------------------------------------
  // Operation registers
  // --------------------------------------------------------------------------

  logic [2:0]   op_code;
  logic [7:0]   op_slot;
  logic [7:0]   op_session;
  logic [10:0]  op_last_block;
  logic [14:0]  op_length;
  logic [127:0] op_data;
  logic         op_failed;
  logic [1:0]   op_identity;
  logic [75:0]  source_info;

  assign source_info = part_info[76*source[1:0] +: 76];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      source      <= '0;
      last_source <= '0;
      op_code     <= OP_HASH;
    end else begin
      if (state == STATE_IDLE) begin
        source <= pick;
      end
      if (take) begin
        last_source <= source;
        if (source == 3'd4) begin
          op_code <= OP_OPEN;
        end else begin
          op_code <= {1'b0, source_info[1:0]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      if (source == 3'd4) begin
        op_slot       <= open_slot;
        op_session    <= open_session;
        op_last_block <= '0;
        op_length     <= open_length;
        op_data       <= open_aad;
        op_failed     <= open_failed;
        op_identity   <= '0;
      end else begin
        op_slot       <= source_info[9:2];
        op_session    <= source_info[17:10];
        op_last_block <= source_info[28:18];
        op_length     <= source_info[43:29];
        op_data       <= part_data[128*source[1:0] +: 128];
        op_failed     <= 1'b0;
        op_identity   <= source_info[45:44];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Accumulator and record control macros
  // --------------------------------------------------------------------------
  // Record control word: [63:32] seq_lo, [31] and [15] the identity of the
  // slot's opening, [30:16] len, [14:0] bytes covered.

  logic         uses_power;
  logic         read_go;
  logic         write_go;
  logic [127:0] accumulator_rdata;
  logic [127:0] accumulator_new;
  logic [63:0]  control_wdata;
  logic         accumulator_busy;
  logic         control_busy;
  logic         accumulator_done;
  logic         control_done;

  assign uses_power = (op_code == OP_HASH) || (op_code == OP_OPEN && !op_failed);
  assign read_go    = state == STATE_READ && !(uses_power && power_busy);
  assign write_go   = state == STATE_WRITE;

  // The record control macro is lent to seg_dispatch in every cycle in which
  // the combiner neither reads nor writes it.
  assign control_grant = control_request && !read_go && !write_go && !bist_busy;

  assign power_read         = read_go && uses_power;
  assign power_read_session = op_session;

  logic         accumulator_mem_write;
  logic [7:0]   accumulator_mem_write_addr;
  logic [127:0] accumulator_mem_write_data;
  logic         accumulator_mem_read;
  logic [7:0]   accumulator_mem_read_addr;

  mbist_march #(.ADDR_WIDTH(8), .DATA_WIDTH(128)) u_accumulator_bist (
    .clk             (clk),
    .rst_n           (rst_q),
    .start           (bist_start),
    .busy            (accumulator_busy),
    .done            (accumulator_done),
    .fail            (bist_fail[0]),
    .func_write      (write_go),
    .func_write_addr (op_slot),
    .func_write_data (accumulator_new),
    .func_read       (read_go),
    .func_read_addr  (op_slot),
    .mem_write       (accumulator_mem_write),
    .mem_write_addr  (accumulator_mem_write_addr),
    .mem_write_data  (accumulator_mem_write_data),
    .mem_read        (accumulator_mem_read),
    .mem_read_addr   (accumulator_mem_read_addr),
    .mem_read_data   (accumulator_rdata)
  );

  sram_sp_256x128 u_accumulator (
    .clk   (clk),
    .ce    (accumulator_mem_write || accumulator_mem_read),
    .we    (accumulator_mem_write),
    .addr  (accumulator_mem_write ? accumulator_mem_write_addr : accumulator_mem_read_addr),
    .wdata (accumulator_mem_write_data),
    .rdata (accumulator_rdata)
  );

  logic        control_mem_write;
  logic [7:0]  control_mem_write_addr;
  logic [63:0] control_mem_write_data;
  logic        control_mem_read;
  logic [7:0]  control_mem_read_addr;

  mbist_march #(.ADDR_WIDTH(8), .DATA_WIDTH(64)) u_control_bist (
    .clk             (clk),
    .rst_n           (rst_q),
    .start           (bist_start),
    .busy            (control_busy),
    .done            (control_done),
    .fail            (bist_fail[1]),
    .func_write      (write_go),
    .func_write_addr (op_slot),
    .func_write_data (control_wdata),
    .func_read       (read_go || control_grant),
    .func_read_addr  (read_go ? op_slot : control_slot),
    .mem_write       (control_mem_write),
    .mem_write_addr  (control_mem_write_addr),
    .mem_write_data  (control_mem_write_data),
    .mem_read        (control_mem_read),
    .mem_read_addr   (control_mem_read_addr),
    .mem_read_data   (control_rdata)
  );

  sram_sp_256x64 u_control (
    .clk   (clk),
    .ce    (control_mem_write || control_mem_read),
    .we    (control_mem_write),
    .addr  (control_mem_write ? control_mem_write_addr : control_mem_read_addr),
    .wdata (control_mem_write_data),
    .rdata (control_rdata)
  );

  assign bist_busy = accumulator_busy || control_busy;
  assign bist_done = accumulator_done && control_done;

  // --------------------------------------------------------------------------
  // Captured record state
  // --------------------------------------------------------------------------

  logic [31:0]  record_sequence;
  logic [1:0]   record_identity;
  logic [14:0]  record_length;
  logic [14:0]  record_bytes;
  logic [10:0]  block_count;
  logic         flag_open;
  logic         flag_failed;
  logic         flag_done;
  logic         flag_pending;
  logic [255:0] slot_open;
  logic [255:0] slot_failed;
  logic [255:0] slot_done;
  logic [255:0] slot_pending;
  logic [15:0]  open_group;
  logic [15:0]  failed_group;
  logic [15:0]  done_group;
  logic [15:0]  pending_group;

  always_ff @(posedge clk) begin
    if (state == STATE_CAPTURE) begin
      record_sequence <= control_rdata[63:32];
      record_identity <= {control_rdata[31], control_rdata[15]};
      record_length   <= control_rdata[30:16];
      record_bytes    <= control_rdata[14:0];
      if (op_code == OP_OPEN) begin
        block_count <= 11'((16'(op_length) + 16'd15) >> 4);
      end else begin
        block_count <= 11'((16'(control_rdata[30:16]) + 16'd15) >> 4);
      end
    end
  end

  // The flags are read in two steps, sixteen by the low slot bits in READ
  // and one of those by the high bits in CAPTURE. op_slot is loaded in TAKE
  // and the last flag update of the previous operation lands before READ.
  always_ff @(posedge clk) begin
    for (int group = 0; group < 16; group++) begin
      open_group[group]    <= slot_open[{4'(group), op_slot[3:0]}];
      failed_group[group]  <= slot_failed[{4'(group), op_slot[3:0]}];
      done_group[group]    <= slot_done[{4'(group), op_slot[3:0]}];
      pending_group[group] <= slot_pending[{4'(group), op_slot[3:0]}];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      flag_open    <= 1'b0;
      flag_failed  <= 1'b0;
      flag_done    <= 1'b0;
      flag_pending <= 1'b0;
    end else if (state == STATE_CAPTURE) begin
      flag_open    <= open_group[op_slot[7:4]];
      flag_failed  <= failed_group[op_slot[7:4]];
      flag_done    <= done_group[op_slot[7:4]];
      flag_pending <= pending_group[op_slot[7:4]];
    end
  end

  // --------------------------------------------------------------------------
  // Opening identity
  // --------------------------------------------------------------------------
  // An OPEN of an open slot takes the slot's identity plus one, and of a
  // closed slot identity 0. The OPEN is deferred while a segment of its own
  // slot that carries the new identity still owes a HASH or REJECT, so a late
  // message never meets its identity in a later opening. A deferred OPEN ends
  // at the decide step without a write, and rec_open sends it again.

  localparam int MESSAGES = 48;

  logic                message_valid [MESSAGES];
  logic [7:0]          message_slots [MESSAGES];
  logic [1:0]          message_ids   [MESSAGES];
  logic [MESSAGES-1:0] message_free;
  logic [MESSAGES-1:0] message_fill;
  logic [MESSAGES-1:0] retire_match;
  logic [MESSAGES-1:0] retire_pick;
  logic [5:0]          message_count;
  logic [3:0]          slot_busy;
  logic [1:0]          open_target;
  logic                open_defer;
  logic [1:0]          open_identity;
  logic                taken;
  logic                retire;

  assign open_target = flag_open ? record_identity + 2'd1 : 2'd0;
  assign open_defer  = op_code == OP_OPEN && (open_hold || slot_busy[open_target]);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      open_deferred <= 1'b0;
    end else begin
      open_deferred <= state == STATE_DECIDE && open_defer;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_DECIDE) begin
      open_identity <= open_target;
    end
  end

  // Segments owing a message, one entry each
  always_comb begin
    for (int k = 0; k < MESSAGES; k++) begin
      message_free[k] = !message_valid[k];
    end
    message_fill = message_free & ~(message_free - 1'b1);
    retire_pick  = retire_match & ~(retire_match - 1'b1);
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      taken         <= 1'b0;
      retire        <= 1'b0;
      retire_match  <= '0;
      message_count <= '0;
      message_room  <= 1'b1;
      for (int k = 0; k < MESSAGES; k++) begin
        message_valid[k] <= 1'b0;
      end
    end else begin
      taken  <= take && source != 3'd4;
      retire <= taken && (op_code == OP_HASH || op_code == OP_REJECT);
      for (int k = 0; k < MESSAGES; k++) begin
        retire_match[k] <= message_valid[k] && message_slots[k] == op_slot && message_ids[k] == op_identity;
        if (message_issued && message_fill[k]) begin
          message_valid[k] <= 1'b1;
        end
        if (retire && retire_pick[k]) begin
          message_valid[k] <= 1'b0;
        end
      end
      message_count <= message_count + 6'(message_issued) - 6'(retire && (|retire_match));
      message_room  <= message_count <= 6'(MESSAGES - 4);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < MESSAGES; k++) begin
      if (message_issued && message_fill[k]) begin
        message_slots[k] <= message_slot;
        message_ids[k]   <= message_identity;
      end
    end
  end

  // Table checks, armed by a reset so that a random power-up state stays
  // quiet. The register feeds nothing but assertions and is removed in
  // synthesis.
  localparam logic [15:0] CHECK_ARMED = 16'hA53C;

  logic [15:0] check_arm_q;
  logic        check_on;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      check_arm_q <= CHECK_ARMED;
    end
  end

  assign check_on = rst_q && (check_arm_q == CHECK_ARMED);

  always_ff @(posedge clk) begin
    if (check_on) begin
      assert (!(message_issued && !(|message_fill)))
        else $error("combiner: message table overflow");
      assert (!(retire && !(|retire_match)))
        else $error("combiner: HASH or REJECT without a table entry");
      assert (message_count <= 6'(MESSAGES - 4))
        else $error("combiner: %0d segments owe a message, above eleven an engine", message_count);
    end
  end

  // The table is searched in CAPTURE for the slot of the operation. A segment
  // counted after that carries the slot's present identity, never the target.
  always_ff @(posedge clk) begin
    if (state == STATE_CAPTURE) begin
      for (int v = 0; v < 4; v++) begin
        slot_busy[v] <= 1'b0;
        for (int k = 0; k < MESSAGES; k++) begin
          if (message_valid[k] && message_slots[k] == op_slot && message_ids[k] == 2'(v)) begin
            slot_busy[v] <= 1'b1;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Exponent
  // --------------------------------------------------------------------------
  // OPEN computes (A H^(n+1) xor L) H, so its chain runs to n + 1 and one
  // tail multiply by H follows. Exponents of 1,024 and above use H^512 twice
  // (bit 10 of the mask) and keep every chain within ten multiplies.

  logic [10:0] exponent;
  logic [10:0] exponent_mask;
  logic        hash_live;
  logic        stale;
  logic        drop;
  logic        decide_ends;
  logic        no_multiply;

  // J0, HASH and REJECT carry the identity of the slot's opening as read at
  // dispatch. A mismatch means the slot was opened again since, so the
  // message is dropped.
  assign stale     = op_identity != record_identity;
  assign hash_live = flag_open && !flag_failed && !flag_done && !stale;
  assign drop      = (op_code == OP_HASH || op_code == OP_J0) && !hash_live;

  always_comb begin
    if (op_code == OP_OPEN) begin
      exponent = block_count + 11'd1;
    end else begin
      exponent = block_count - op_last_block;
    end
    if (exponent[10]) begin
      exponent_mask = {2'b11, 7'b0, exponent[1:0]};
    end else begin
      exponent_mask = {1'b0, exponent[9:0]};
    end
  end

  assign decide_ends = op_code == OP_TAGREQ || op_code == OP_REJECT || drop || open_defer;
  assign no_multiply = op_code == OP_J0 || (op_code == OP_HASH && exponent == '0) || (op_code == OP_OPEN && op_failed);

  // --------------------------------------------------------------------------
  // Power chain
  // --------------------------------------------------------------------------
  // The index of the next power is kept in a register beside the mask, so the
  // power read data only passes a select on its way to the multiplier.

  logic [10:0]  chain_mask;
  logic [10:0]  chain_mask_next;
  logic [3:0]   chain_select;
  logic [3:0]   power_index;
  logic         chain_first;
  logic         chain_tail;
  logic         chain_result;
  logic         chain_more;
  logic         tail_next;
  logic         launch;
  logic         launch_next;
  logic         multiply_finishing;
  logic [127:0] product_next;
  logic [127:0] product;
  logic [127:0] multiply_operand;
  logic [127:0] multiply_digits;

  function automatic logic [3:0] lowest_power(input logic [10:0] mask);
    logic [3:0] index;
    index = 4'd9;
    for (int k = 9; k >= 0; k--) begin
      if (mask[k]) begin
        index = 4'(k);
      end
    end
    return index;
  endfunction

  assign chain_more  = |chain_mask;
  assign tail_next   = op_code == OP_OPEN && !chain_tail;
  assign launch      = state == STATE_CHAIN && chain_first;
  assign launch_next = state == STATE_CHAIN && multiply_finishing && (chain_more || tail_next);

  always_comb begin
    chain_mask_next = chain_mask;
    if (state == STATE_DECIDE && !decide_ends && !no_multiply) begin
      chain_mask_next = exponent_mask;
    end else if ((launch || launch_next) && chain_more) begin
      if (power_index == 4'd9 && chain_mask[10]) begin
        chain_mask_next[10] = 1'b0;
      end else begin
        chain_mask_next[power_index] = 1'b0;
      end
    end
  end

  logic [127:0] power_value;

  always_comb begin
    power_value = power_rdata[127:0];
    for (int k = 1; k < 10; k++) begin
      if (power_index == 4'(k)) begin
        power_value = power_rdata[128*k +: 128];
      end
    end
  end

  // The chain select is held in four copies of chain_more, one for each
  // quarter of the operand and digits, to split its fanout of 256.
  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      if (launch) begin
        multiply_operand[32*quarter +: 32] = op_data[32*quarter +: 32];
        multiply_digits[32*quarter +: 32]  = power_value[32*quarter +: 32];
      end else if (chain_select[quarter]) begin
        multiply_operand[32*quarter +: 32] = product_next[32*quarter +: 32];
        multiply_digits[32*quarter +: 32]  = power_value[32*quarter +: 32];
      end else begin
        multiply_operand[32*quarter +: 32] = product_next[32*quarter +: 32] ^ open_length_block[32*quarter +: 32];
        multiply_digits[32*quarter +: 32]  = power_rdata[32*quarter +: 32];
      end
    end
  end

  gf128_digit_mul u_multiply (
    .clk          (clk),
    .rst_n        (rst_q),
    .start        (launch || launch_next),
    .operand      (multiply_operand),
    .digits       (multiply_digits),
    .finishing    (multiply_finishing),
    .product_next (product_next),
    .product      (product)
  );

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      chain_mask   <= '0;
      chain_select <= '0;
      power_index  <= 4'd9;
      chain_first  <= 1'b0;
      chain_tail   <= 1'b0;
      chain_result <= 1'b0;
    end else begin
      chain_mask   <= chain_mask_next;
      chain_select <= {4{|chain_mask_next}};
      power_index  <= lowest_power(chain_mask_next);
      if (state == STATE_DECIDE) begin
        chain_first  <= 1'b1;
        chain_tail   <= 1'b0;
        chain_result <= !no_multiply;
      end
      if (launch || launch_next) begin
        chain_first <= 1'b0;
        if (!chain_more) begin
          chain_tail <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Accumulate
  // --------------------------------------------------------------------------

  logic [127:0] addend;
  logic [127:0] base;
  logic [15:0]  bytes_sum;
  logic [14:0]  bytes_new;
  logic         completes;

  assign addend    = chain_result ? product : op_data;
  assign base      = op_code == OP_OPEN ? 128'b0 : accumulator_rdata;
  assign bytes_sum = 16'(record_bytes) + 16'(op_length);
  assign bytes_new = op_code == OP_HASH ? bytes_sum[14:0] : record_bytes;

  always_ff @(posedge clk) begin
    if (state == STATE_ADD) begin
      if (op_code == OP_OPEN && op_failed) begin
        accumulator_new <= '0;
      end else begin
        accumulator_new <= base ^ addend;
      end
      if (op_code == OP_OPEN) begin
        control_wdata <= {open_sequence, open_identity[1], op_length, open_identity[0], 15'b0};
      end else begin
        control_wdata <= {record_sequence, record_identity[1], record_length, record_identity[0], bytes_new};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      completes <= 1'b0;
    end else if (state == STATE_ADD) begin
      completes <= op_code == OP_HASH && bytes_sum >= 16'(record_length);
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      state      <= STATE_IDLE;
      power_hold <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if ((|source_valid) && !bist_active) begin
            state <= STATE_TAKE;
          end
        end
        STATE_TAKE: begin
          state <= STATE_READ;
        end
        STATE_READ: begin
          if (read_go) begin
            state      <= STATE_CAPTURE;
            power_hold <= uses_power;
          end
        end
        STATE_CAPTURE: begin
          state <= STATE_DECIDE;
        end
        STATE_DECIDE: begin
          if (decide_ends) begin
            state      <= STATE_IDLE;
            power_hold <= 1'b0;
          end else if (no_multiply) begin
            state      <= STATE_ADD;
          end else begin
            state      <= STATE_CHAIN;
          end
        end
        STATE_CHAIN: begin
          if (multiply_finishing && !launch_next) begin
            state <= STATE_ADD;
          end
        end
        STATE_ADD: begin
          state      <= STATE_WRITE;
          power_hold <= 1'b0;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign idle = state == STATE_IDLE;

  // --------------------------------------------------------------------------
  // Slot flag updates
  // --------------------------------------------------------------------------
  // Updates are registered and applied one cycle later, which keeps the
  // decisions off the 256-way flag decode. The next operation reads the flags
  // no earlier than three cycles on.

  logic       decide_pending;
  logic       decide_reject;
  logic       decide_tag;
  logic       decide_fail;
  logic       write_open;
  logic       write_tag;
  logic       open_fail;
  logic       defer_fail;
  logic [7:0] update_slot;
  logic       update_pending;
  logic       update_answered;
  logic       update_reject;
  logic       update_open;
  logic       update_failed;
  logic       update_complete;

  assign decide_pending = state == STATE_DECIDE && op_code == OP_TAGREQ
                       && !flag_done && flag_open && !flag_failed;
  assign decide_reject  = state == STATE_DECIDE && op_code == OP_REJECT && flag_open && !flag_done && !stale;
  assign decide_tag     = state == STATE_DECIDE && op_code == OP_TAGREQ && flag_done;
  assign decide_fail    = (state == STATE_DECIDE && op_code == OP_TAGREQ && !flag_done && (flag_failed || !flag_open))
                       || (decide_reject && flag_pending) || defer_fail;
  assign write_open     = write_go && op_code == OP_OPEN;
  assign write_tag      = write_go && completes && flag_pending;

  assign flag_write_open   = update_open;
  assign flag_write_reject = update_reject;
  assign flag_write_failed = update_failed;
  assign flag_write_slot   = update_slot;

  // A reopened slot may still owe an answer to a parked segment of its old
  // record. That segment is released with the failure rather than left parked,
  // already when the OPEN is deferred.
  assign open_fail      = write_open && flag_pending;
  assign defer_fail     = state == STATE_DECIDE && open_defer && flag_pending;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      update_slot     <= '0;
      update_pending  <= 1'b0;
      update_answered <= 1'b0;
      update_reject   <= 1'b0;
      update_open     <= 1'b0;
      update_failed   <= 1'b0;
      update_complete <= 1'b0;
    end else begin
      update_slot     <= op_slot;
      update_pending  <= decide_pending;
      update_answered <= defer_fail;
      update_reject   <= decide_reject;
      update_open     <= write_open;
      update_failed   <= op_failed;
      update_complete <= write_go && completes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      slot_open    <= '0;
      slot_failed  <= '0;
      slot_done    <= '0;
      slot_pending <= '0;
    end else if (clear_all) begin
      slot_open    <= '0;
      slot_failed  <= '0;
      slot_done    <= '0;
      slot_pending <= '0;
    end else begin
      if (update_pending) begin
        slot_pending[update_slot] <= 1'b1;
      end
      if (update_answered) begin
        slot_pending[update_slot] <= 1'b0;
      end
      if (update_reject) begin
        slot_failed[update_slot]  <= 1'b1;
        slot_pending[update_slot] <= 1'b0;
      end
      if (update_open) begin
        slot_open[update_slot]    <= 1'b1;
        slot_failed[update_slot]  <= update_failed;
        slot_done[update_slot]    <= 1'b0;
        slot_pending[update_slot] <= 1'b0;
      end
      if (update_complete) begin
        slot_done[update_slot]    <= 1'b1;
        slot_pending[update_slot] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tag broadcast
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      tag_valid <= 1'b0;
      tag_slot  <= '0;
      tag_fail  <= 1'b0;
      open_done <= 1'b0;
    end else begin
      tag_valid <= decide_tag || decide_fail || write_tag || open_fail;
      tag_fail  <= decide_fail || open_fail;
      open_done <= write_open;
      if (decide_tag || decide_fail || write_tag || open_fail) begin
        tag_slot <= op_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide_tag) begin
      tag_data <= accumulator_rdata;
    end else if (write_tag) begin
      tag_data <= accumulator_new;
    end else if (decide_fail || open_fail) begin
      tag_data <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      records_open <= 1'b0;
    end else begin
      records_open <= |slot_open;
    end
  end

endmodule
