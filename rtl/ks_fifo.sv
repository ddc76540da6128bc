// ==========================================================================
// ks_fifo.sv  Keystream FIFO with ring-exit write buffer
// ==========================================================================

module ks_fifo (
  input  logic         clk,
  input  logic         rst_n,

  // address allocation at ring entry
  output logic         alloc_ready,
  output logic [5:0]   alloc_addr,
  input  logic         alloc_take,
  input  logic         alloc_j0,

  // ring exits
  input  logic [1:0]   exit_valid,
  input  logic [255:0] exit_block,
  input  logic [11:0]  exit_addr,

  // keystream blocks in address order
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_j0,

  output logic         empty,

  // register file pins
  output logic         mem_wen,
  output logic [5:0]   mem_waddr,
  output logic [127:0] mem_wdata,
  output logic         mem_ren,
  output logic [5:0]   mem_raddr,
  input  logic [127:0] mem_rdata
);

  // ------------------------------------------------------------------------
  // Allocation
  // ------------------------------------------------------------------------

  logic [6:0]  used_q;
  logic [6:0]  used_next;
  logic [5:0]  alloc_pointer_q;
  logic [63:0] j0_flag_q;
  logic        read_issue;

  // alloc_take and read_issue both come late, so they pick a ready sum.
  always_comb begin
    case ({alloc_take, read_issue})
      2'b10:   used_next = used_q + 7'd1;
      2'b01:   used_next = used_q - 7'd1;
      default: used_next = used_q;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q          <= '0;
      alloc_pointer_q <= '0;
      alloc_ready     <= 1'b0;
    end else begin
      used_q      <= used_next;
      alloc_ready <= (used_q < 7'd63)
                  || ((used_q == 7'd63) && (!alloc_take || read_issue))
                  || ((used_q == 7'd64) && !alloc_take && read_issue);
      if (alloc_take) begin
        alloc_pointer_q <= alloc_pointer_q + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_take) begin
      j0_flag_q[alloc_pointer_q] <= alloc_j0;
    end
  end

  assign alloc_addr = alloc_pointer_q;

  // ------------------------------------------------------------------------
  // Write buffer
  // ------------------------------------------------------------------------
  // Each of the 12 ring slots leaves at most once every 30 cycles (AES-128,
  // ten rounds of three sub-stages) and at most two blocks leave in a cycle,
  // so a window of L cycles brings at most min(2L, 12*ceil(L/30)) blocks
  // against L writes. The excess peaks at 6 (L = 6). Exits are captured
  // before they are written, which adds one entry: 7. The count is one bit
  // wider than the depth needs so that the overflow check can see 8 and 9.

  localparam int BUFFER_DEPTH = 7;

  logic [5:0]   buffer_addr_q [BUFFER_DEPTH];
  logic [127:0] buffer_data_q [BUFFER_DEPTH];
  logic [2:0]   buffer_head_q;
  logic [2:0]   buffer_tail_q;
  logic [3:0]   buffer_count_q;
  logic [3:0]   buffer_count_next;
  logic [2:0]   buffer_second;
  logic         buffer_write;
  logic [1:0]   push_count;

  function automatic logic [2:0] buffer_step(input logic [2:0] index);
    return (index == 3'(BUFFER_DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  assign buffer_write      = buffer_count_q != 4'd0;
  assign push_count        = {1'b0, exit_valid[0]} + {1'b0, exit_valid[1]};
  assign buffer_count_next = buffer_count_q + {2'b0, push_count} - {3'b0, buffer_write};
  assign buffer_second     = buffer_step(buffer_tail_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_head_q  <= '0;
      buffer_tail_q  <= '0;
      buffer_count_q <= '0;
    end else begin
      buffer_count_q <= buffer_count_next;
      if (buffer_write) begin
        buffer_head_q <= buffer_step(buffer_head_q);
      end
      if (push_count == 2'd2) begin
        buffer_tail_q <= buffer_step(buffer_second);
      end else if (push_count == 2'd1) begin
        buffer_tail_q <= buffer_second;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (exit_valid[0]) begin
      buffer_addr_q[buffer_tail_q] <= exit_addr[5:0];
      buffer_data_q[buffer_tail_q] <= exit_block[127:0];
    end
    if (exit_valid[1]) begin
      buffer_addr_q[exit_valid[0] ? buffer_second : buffer_tail_q] <= exit_addr[11:6];
      buffer_data_q[exit_valid[0] ? buffer_second : buffer_tail_q] <= exit_block[255:128];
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
    if (check_on) begin
      assert (buffer_count_next <= 4'(BUFFER_DEPTH))
        else $error("ks_fifo: write buffer overflow");
    end
  end

  always_comb begin
    mem_waddr = buffer_addr_q[0];
    mem_wdata = buffer_data_q[0];
    for (int i = 1; i < BUFFER_DEPTH; i++) begin
      if (buffer_head_q == 3'(i)) begin
        mem_waddr = buffer_addr_q[i];
        mem_wdata = buffer_data_q[i];
      end
    end
  end

  assign mem_wen = buffer_write;

  // ------------------------------------------------------------------------
  // Entry valid bits
  // ------------------------------------------------------------------------
  // An entry turns valid at the edge that writes it, so its earliest read
  // comes a cycle later and never meets the old-data collision.

  logic [63:0] entry_valid_q;
  logic [5:0]  read_pointer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (buffer_write && (mem_waddr == 6'(i))) begin
          entry_valid_q[i] <= 1'b1;
        end else if (read_issue && (read_pointer_q == 6'(i))) begin
          entry_valid_q[i] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------------
  // Reads run ahead into a three-entry queue: one read in flight and two
  // queued blocks keep one block a cycle going out.

  localparam int QUEUE_DEPTH = 3;

  logic [127:0] queue_data_q [QUEUE_DEPTH];
  logic         queue_j0_q   [QUEUE_DEPTH];
  logic [1:0]   queue_count_q;
  logic         read_pending_q;
  logic         read_j0_q;
  logic         queue_pop;
  logic [1:0]   queue_fill;

  assign read_issue = entry_valid_q[read_pointer_q]
                   && ({1'b0, queue_count_q} + {2'b0, read_pending_q} < 3'(QUEUE_DEPTH));
  assign queue_pop  = out_valid && out_ready;
  assign queue_fill = queue_count_q - {1'b0, queue_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
      read_pending_q <= 1'b0;
      read_j0_q      <= 1'b0;
      queue_count_q  <= '0;
    end else begin
      read_pending_q <= read_issue;
      read_j0_q      <= j0_flag_q[read_pointer_q];
      if (read_issue) begin
        read_pointer_q <= read_pointer_q + 6'd1;
      end
      queue_count_q <= queue_fill + {1'b0, read_pending_q};
    end
  end

  // shift queue, head at index 0
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (read_pending_q && (queue_fill == 2'(i))) begin
        queue_data_q[i] <= mem_rdata;
        queue_j0_q[i]   <= read_j0_q;
      end else if (queue_pop && (i < QUEUE_DEPTH - 1)) begin
        queue_data_q[i] <= queue_data_q[(i + 1) % QUEUE_DEPTH];
        queue_j0_q[i]   <= queue_j0_q[(i + 1) % QUEUE_DEPTH];
      end
    end
  end

  assign mem_ren   = read_issue;
  assign mem_raddr = read_pointer_q;

  assign out_valid = queue_count_q != 2'd0;
  assign out_data  = queue_data_q[0];
  assign out_j0    = queue_j0_q[0];

  assign empty = (used_q == 7'd0) && (buffer_count_q == 4'd0) && (queue_count_q == 2'd0) && !read_pending_q;

endmodule
