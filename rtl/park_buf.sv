// ==========================================================================
// park_buf.sv  Park buffer for record-ending segments
// ==========================================================================

module park_buf #(
  parameter int ENTRY_BITS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // allocation at segment hand-off
  output logic                  entry_free,
  output logic [ENTRY_BITS-1:0] alloc_entry,
  output logic [9:0]            free_beats,
  input  logic                  alloc,
  input  logic [7:0]            seg_slot,
  input  logic [14:0]           seg_offset,
  input  logic [14:0]           seg_length,
  input  logic [15:0]           seg_end,
  input  logic [11:0]           seg_beats,

  // ciphertext beats in allocation order
  input  logic                  write,
  input  logic [127:0]          write_data,
  input  logic                  write_last,

  // tag requests
  output logic [(1<<ENTRY_BITS)-1:0] complete,
  input  logic                  tag_request_sent,
  input  logic [ENTRY_BITS-1:0] tag_request_entry,

  // tag broadcast
  input  logic                  tag_valid,
  input  logic [7:0]            tag_slot,
  input  logic                  tag_fail,
  input  logic [127:0]          tag_data,

  // released beats
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [127:0]          out_data,
  output logic [15:0]           out_keep,
  output logic                  out_last,
  output logic [24:0]           out_user,
  output logic                  release_request,

  // macro banks, even and odd addresses
  output logic                  bank0_ce,
  output logic                  bank0_we,
  output logic [7:0]            bank0_addr,
  output logic [127:0]          bank0_wdata,
  input  logic [127:0]          bank0_rdata,
  output logic                  bank1_ce,
  output logic                  bank1_we,
  output logic [7:0]            bank1_addr,
  output logic [127:0]          bank1_wdata,
  input  logic [127:0]          bank1_rdata,

  output logic                  idle
);

  localparam int ENTRIES     = 1 << ENTRY_BITS;
  localparam int QUEUE_DEPTH = 4;

  localparam logic [2:0] ENTRY_FREE     = 3'd0;
  localparam logic [2:0] ENTRY_FILLING  = 3'd1;
  localparam logic [2:0] ENTRY_COMPLETE = 3'd2;
  localparam logic [2:0] ENTRY_ARMED    = 3'd3;
  localparam logic [2:0] ENTRY_READY    = 3'd4;
  localparam logic [2:0] ENTRY_SENDING  = 3'd5;

  // ------------------------------------------------------------------------
  // Entry table
  // ------------------------------------------------------------------------

  logic [2:0]   state_q      [ENTRIES];
  logic [7:0]   slot_q       [ENTRIES];
  logic [8:0]   start_q      [ENTRIES];
  logic [9:0]   beats_q      [ENTRIES];
  logic [14:0]  offset_q     [ENTRIES];
  logic [14:0]  end_q        [ENTRIES];
  logic [3:0]   tail_bytes_q [ENTRIES];
  logic [127:0] tag_q        [ENTRIES];
  logic         fail_q       [ENTRIES];
  logic [9:0]   span_q       [ENTRIES];

  // older_q[e][j] is set when entry j was allocated before entry e
  logic [ENTRIES-1:0] older_q [ENTRIES];
  logic [ENTRIES-1:0] taken;

  // fill order
  logic [ENTRY_BITS-1:0] order_q [ENTRIES];
  logic [ENTRY_BITS-1:0] order_tail_q;
  logic [ENTRY_BITS-1:0] order_fill_q;

  logic [8:0]  alloc_pointer_q;
  logic [8:0]  write_pointer_q;
  logic        leave;
  logic [ENTRIES-1:0] leave_older;
  logic [ENTRIES-1:0] leave_heir;
  logic [ENTRIES-1:0] heir_q;
  logic        reclaim_q;
  logic [9:0]  leave_span_q;

  for (genvar e = 0; e < ENTRIES; e++) begin : taken_flag
    assign taken[e] = state_q[e] != ENTRY_FREE;
  end

  always_comb begin
    entry_free  = 1'b0;
    alloc_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (state_q[e] == ENTRY_FREE) begin
        entry_free  = 1'b1;
        alloc_entry = ENTRY_BITS'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_tail_q    <= '0;
      order_fill_q    <= '0;
      alloc_pointer_q <= '0;
      write_pointer_q <= '0;
      free_beats      <= 10'd512;
      reclaim_q       <= 1'b0;
      heir_q          <= '0;
    end else begin
      reclaim_q  <= leave && (leave_older == '0);
      heir_q     <= leave ? leave_heir : '0;
      free_beats <= free_beats - (alloc ? seg_beats[9:0] : 10'd0) + (reclaim_q ? leave_span_q : 10'd0);
      if (alloc) begin
        order_tail_q    <= order_tail_q + 1'b1;
        alloc_pointer_q <= alloc_pointer_q + seg_beats[8:0];
      end
      if (write) begin
        write_pointer_q <= write_pointer_q + 9'd1;
        if (write_last) begin
          order_fill_q <= order_fill_q + 1'b1;
        end
      end
    end
  end

  // Freed space is counted a cycle late, which only delays a later
  // allocation.
  always_ff @(posedge clk) begin
    if (alloc) begin
      order_q[order_tail_q] <= alloc_entry;
    end
    leave_span_q <= span_q[read_entry_q];
  end

  // ------------------------------------------------------------------------
  // Tag broadcast
  // ------------------------------------------------------------------------

  logic         tag_valid_q;
  logic [7:0]   tag_slot_q;
  logic         tag_fail_q;
  logic [127:0] tag_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid_q <= 1'b0;
    end else begin
      tag_valid_q <= tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_slot_q <= tag_slot;
    tag_fail_q <= tag_fail;
    tag_data_q <= tag_data;
  end

  // ------------------------------------------------------------------------
  // Release sequencing
  // ------------------------------------------------------------------------

  logic                  sending_q;
  logic [ENTRY_BITS-1:0] send_entry_q;
  logic [8:0]            send_address_q;
  logic [9:0]            send_left_q;
  logic [14:0]           send_offset_q;
  logic                  send_tag_q;
  logic                  send_pick;
  logic [ENTRIES-1:0]    ready;
  logic [ENTRIES-1:0]    pick;
  logic [ENTRY_BITS-1:0] pick_entry;
  logic [8:0]            pick_start;
  logic [9:0]            pick_beats;
  logic [14:0]           pick_offset;
  logic                  pick_fail;

  logic                  read_valid_q;
  logic                  read_tag_q;
  logic                  read_bank_q;
  logic                  read_final_q;
  logic [ENTRY_BITS-1:0] read_entry_q;
  logic [15:0]           read_keep_q;
  logic                  read_last_q;
  logic [24:0]           read_user_q;

  logic [2:0]            queue_count_q;
  logic                  issue;
  logic                  issue_data;
  logic                  issue_final;
  logic                  credit;
  logic                  write_bank;

  // oldest ready entry
  for (genvar e = 0; e < ENTRIES; e++) begin : ready_flag
    assign ready[e] = state_q[e] == ENTRY_READY;
    assign pick[e]  = ready[e] && ((ready & older_q[e]) == '0);
  end

  assign send_pick = (ready != '0) && !sending_q;

  always_comb begin
    pick_entry  = '0;
    pick_start  = '0;
    pick_beats  = '0;
    pick_offset = '0;
    pick_fail   = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (pick[e]) begin
        pick_entry  = pick_entry | ENTRY_BITS'(e);
        pick_start  = pick_start | start_q[e];
        pick_beats  = pick_beats | beats_q[e];
        pick_offset = pick_offset | offset_q[e];
        pick_fail   = pick_fail | fail_q[e];
      end
    end
  end

  // Writes come at most one a cycle and always win the bank. A read waits
  // for the other bank's turn, after which both streams stay in step.
  assign write_bank  = write_pointer_q[0];
  assign credit      = ({1'b0, queue_count_q} + {3'd0, read_valid_q}) < 4'(QUEUE_DEPTH);
  assign issue_data  = sending_q && (send_left_q != '0) && credit && !(write && (write_bank == send_address_q[0]));
  assign issue       = issue_data || (sending_q && (send_left_q == '0) && send_tag_q && credit);
  assign issue_final = issue && (issue_data ? ((send_left_q == 10'd1) && !send_tag_q) : 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending_q      <= 1'b0;
      send_entry_q   <= '0;
      send_address_q <= '0;
      send_left_q    <= '0;
      send_offset_q  <= '0;
      send_tag_q     <= 1'b0;
    end else if (send_pick) begin
      sending_q      <= 1'b1;
      send_entry_q   <= pick_entry;
      send_address_q <= pick_start;
      send_left_q    <= pick_beats;
      send_offset_q  <= pick_offset;
      send_tag_q     <= !pick_fail;
    end else if (issue) begin
      if (issue_final) begin
        sending_q <= 1'b0;
      end
      if (issue_data) begin
        send_address_q <= send_address_q + 9'd1;
        send_left_q    <= send_left_q - 10'd1;
        send_offset_q  <= send_offset_q + 15'd16;
      end else begin
        send_tag_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_final_q <= 1'b0;
    end else begin
      read_valid_q <= issue;
      read_final_q <= issue_final;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_tag_q   <= !issue_data;
      read_bank_q  <= send_address_q[0];
      read_entry_q <= send_entry_q;
      if (issue_data) begin
        read_keep_q <= ((send_left_q == 10'd1) && (tail_bytes_q[send_entry_q] != 4'd0))
                     ? ~(16'hffff << tail_bytes_q[send_entry_q]) : 16'hffff;
        read_last_q <= (send_left_q == 10'd1) && fail_q[send_entry_q];
        read_user_q <= {1'b0, fail_q[send_entry_q], send_offset_q, slot_q[send_entry_q]};
      end else begin
        read_keep_q <= 16'hffff;
        read_last_q <= 1'b1;
        read_user_q <= {1'b1, 1'b0, end_q[send_entry_q], slot_q[send_entry_q]};
      end
    end
  end

  // ------------------------------------------------------------------------
  // Entry states
  // ------------------------------------------------------------------------

  // Beat space is a ring. span_q of a taken entry runs from its start to
  // the start of the next younger taken entry, or to the allocation
  // pointer. A leaving entry hands its span to the next older taken entry,
  // and the oldest one returns it to free_beats. The hand-over is applied a
  // cycle later, which is safe because two entries leave at least two
  // cycles apart.
  assign leave       = read_valid_q && read_final_q;
  assign leave_older = older_q[read_entry_q] & taken;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      leave_heir[e] = leave_older[e] && ((leave_older & ~older_q[e] & ~(ENTRIES'(1) << e)) == '0);
    end
  end

  // age order
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc && (alloc_entry == ENTRY_BITS'(e))) begin
        older_q[e] <= ~(ENTRIES'(1) << e);
        span_q[e]  <= seg_beats[9:0];
      end else begin
        if (alloc) begin
          older_q[e][alloc_entry] <= 1'b0;
        end
        if (heir_q[e]) begin
          span_q[e] <= span_q[e] + leave_span_q;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        state_q[e] <= ENTRY_FREE;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc && (alloc_entry == ENTRY_BITS'(e))) begin
          state_q[e] <= ENTRY_FILLING;
        end else if (write && write_last && (order_q[order_fill_q] == ENTRY_BITS'(e))) begin
          state_q[e] <= ENTRY_COMPLETE;
        end else if (tag_request_sent && (tag_request_entry == ENTRY_BITS'(e))) begin
          state_q[e] <= ENTRY_ARMED;
        end else if (tag_valid_q && (state_q[e] == ENTRY_ARMED) && (slot_q[e] == tag_slot_q)) begin
          state_q[e] <= ENTRY_READY;
        end else if (send_pick && pick[e]) begin
          state_q[e] <= ENTRY_SENDING;
        end else if (leave && (read_entry_q == ENTRY_BITS'(e))) begin
          state_q[e] <= ENTRY_FREE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc && (alloc_entry == ENTRY_BITS'(e))) begin
        slot_q[e]       <= seg_slot;
        start_q[e]      <= alloc_pointer_q;
        beats_q[e]      <= seg_beats[9:0];
        offset_q[e]     <= seg_offset;
        end_q[e]        <= seg_end[14:0];
        tail_bytes_q[e] <= seg_length[3:0];
      end
      if (tag_valid_q && (state_q[e] == ENTRY_ARMED) && (slot_q[e] == tag_slot_q)) begin
        tag_q[e]  <= tag_data_q;
        fail_q[e] <= tag_fail_q;
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : complete_flag
    assign complete[e] = state_q[e] == ENTRY_COMPLETE;
  end

  // ------------------------------------------------------------------------
  // Macro ports
  // ------------------------------------------------------------------------

  assign bank0_ce    = (write && !write_bank) || (issue_data && !send_address_q[0]);
  assign bank0_we    = write && !write_bank;
  assign bank0_addr  = (write && !write_bank) ? write_pointer_q[8:1] : send_address_q[8:1];
  assign bank0_wdata = write_data;
  assign bank1_ce    = (write && write_bank) || (issue_data && send_address_q[0]);
  assign bank1_we    = write && write_bank;
  assign bank1_addr  = (write && write_bank) ? write_pointer_q[8:1] : send_address_q[8:1];
  assign bank1_wdata = write_data;

  // ------------------------------------------------------------------------
  // Output queue
  // ------------------------------------------------------------------------

  logic [127:0] queue_data_q [QUEUE_DEPTH];
  logic [15:0]  queue_keep_q [QUEUE_DEPTH];
  logic         queue_last_q [QUEUE_DEPTH];
  logic [24:0]  queue_user_q [QUEUE_DEPTH];
  logic         queue_pop;
  logic [2:0]   queue_fill;
  logic [127:0] return_data;
  logic [127:0] tag_stream;

  for (genvar k = 0; k < 16; k++) begin : tag_bytes
    assign tag_stream[8 * k +: 8] = tag_q[read_entry_q][127 - 8 * k -: 8];
  end

  assign return_data = read_tag_q ? tag_stream : (read_bank_q ? bank1_rdata : bank0_rdata);
  assign queue_pop   = out_valid && out_ready;
  assign queue_fill  = queue_count_q - {2'b0, queue_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count_q <= '0;
    end else begin
      queue_count_q <= queue_fill + {2'b0, read_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (read_valid_q && (queue_fill == 3'(i))) begin
        queue_data_q[i] <= return_data;
        queue_keep_q[i] <= read_keep_q;
        queue_last_q[i] <= read_last_q;
        queue_user_q[i] <= read_user_q;
      end else if (queue_pop && (i < QUEUE_DEPTH - 1)) begin
        queue_data_q[i] <= queue_data_q[(i + 1) % QUEUE_DEPTH];
        queue_keep_q[i] <= queue_keep_q[(i + 1) % QUEUE_DEPTH];
        queue_last_q[i] <= queue_last_q[(i + 1) % QUEUE_DEPTH];
        queue_user_q[i] <= queue_user_q[(i + 1) % QUEUE_DEPTH];
      end
    end
  end

  assign out_valid = queue_count_q != '0;
  assign out_data  = queue_data_q[0];
  assign out_keep  = queue_keep_q[0];
  assign out_last  = queue_last_q[0];
  assign out_user  = queue_user_q[0];

  // ------------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------------

  always_comb begin
    release_request = sending_q || read_valid_q || (queue_count_q != '0);
    for (int e = 0; e < ENTRIES; e++) begin
      if (state_q[e] == ENTRY_READY) begin
        release_request = 1'b1;
      end
    end
  end

  always_comb begin
    idle = !sending_q && !read_valid_q && (queue_count_q == '0) && (taken == '0);
  end

endmodule
