// ==========================================================================
// ct_out.sv  Ciphertext stream merge and output register
// ==========================================================================

module ct_out (
  input  logic         clk,
  input  logic         rst_n,

  // beats of segments that are not parked
  input  logic         direct_valid,
  input  logic [127:0] direct_data,
  input  logic [15:0]  direct_keep,
  input  logic         direct_last,
  input  logic [24:0]  direct_user,
  output logic         direct_release,

  // released parked segments with their tag beat
  input  logic         park_valid,
  output logic         park_ready,
  input  logic [127:0] park_data,
  input  logic [15:0]  park_keep,
  input  logic         park_last,
  input  logic [24:0]  park_user,
  input  logic         park_grant,

  // ciphertext port
  output logic [127:0] ct_tdata,
  output logic [15:0]  ct_tkeep,
  output logic         ct_tlast,
  output logic [24:0]  ct_tuser,
  output logic         ct_tvalid,
  input  logic         ct_tready,

  output logic         idle
);

  // Depth matches the credits that xor_path hands out.
  localparam int QUEUE_DEPTH = 5;

  // ------------------------------------------------------------------------
  // Direct queue
  // ------------------------------------------------------------------------

  logic [127:0] queue_data_q [QUEUE_DEPTH];
  logic [15:0]  queue_keep_q [QUEUE_DEPTH];
  logic         queue_last_q [QUEUE_DEPTH];
  logic [24:0]  queue_user_q [QUEUE_DEPTH];
  logic [2:0]   queue_count_q;
  logic [2:0]   queue_fill;
  logic         queue_pop;

  assign queue_fill = queue_count_q - {2'b0, queue_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count_q  <= '0;
      direct_release <= 1'b0;
    end else begin
      queue_count_q  <= queue_fill + {2'b0, direct_valid};
      direct_release <= queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (direct_valid && (queue_fill == 3'(i))) begin
        queue_data_q[i] <= direct_data;
        queue_keep_q[i] <= direct_keep;
        queue_last_q[i] <= direct_last;
        queue_user_q[i] <= direct_user;
      end else if (queue_pop && (i < QUEUE_DEPTH - 1)) begin
        queue_data_q[i] <= queue_data_q[(i + 1) % QUEUE_DEPTH];
        queue_keep_q[i] <= queue_keep_q[(i + 1) % QUEUE_DEPTH];
        queue_last_q[i] <= queue_last_q[(i + 1) % QUEUE_DEPTH];
        queue_user_q[i] <= queue_user_q[(i + 1) % QUEUE_DEPTH];
      end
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
      assert (!(direct_valid && (queue_fill == 3'(QUEUE_DEPTH))))
        else $error("ct_out: direct queue overflow");
    end
  end

  // ------------------------------------------------------------------------
  // Packet merge
  // ------------------------------------------------------------------------
  // A released parked segment goes out only between packets, once xor_path
  // has drained every direct beat it accepted (park_grant). The merge feeds
  // an output register with a skid register behind it, so that ct_tready
  // reaches only those two and never the queues.

  localparam logic [1:0] BETWEEN   = 2'd0;
  localparam logic [1:0] IN_DIRECT = 2'd1;
  localparam logic [1:0] IN_PARKED = 2'd2;

  logic [1:0]   packet_q;
  logic         select_park;
  logic         select_direct;
  logic         forward;
  logic [127:0] forward_data;
  logic [15:0]  forward_keep;
  logic         forward_last;
  logic [24:0]  forward_user;

  logic         skid_valid_q;
  logic [127:0] skid_data_q;
  logic [15:0]  skid_keep_q;
  logic         skid_last_q;
  logic [24:0]  skid_user_q;
  logic         advance;

  assign select_park   = (packet_q == IN_PARKED) || ((packet_q == BETWEEN) && park_valid && park_grant);
  assign select_direct = !select_park && (queue_count_q != '0);

  assign park_ready = !skid_valid_q && select_park;
  assign queue_pop  = !skid_valid_q && select_direct;
  assign forward    = (park_ready && park_valid) || queue_pop;

  assign forward_data = select_park ? park_data : queue_data_q[0];
  assign forward_keep = select_park ? park_keep : queue_keep_q[0];
  assign forward_last = select_park ? park_last : queue_last_q[0];
  assign forward_user = select_park ? park_user : queue_user_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_q <= BETWEEN;
    end else if (forward) begin
      if (forward_last) begin
        packet_q <= BETWEEN;
      end else begin
        packet_q <= select_park ? IN_PARKED : IN_DIRECT;
      end
    end
  end

  // output register and skid
  assign advance = !ct_tvalid || ct_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
      ct_tvalid    <= 1'b0;
      ct_tkeep     <= '0;
      ct_tlast     <= 1'b0;
      ct_tuser     <= '0;
    end else begin
      if (advance) begin
        if (skid_valid_q) begin
          ct_tvalid    <= 1'b1;
          ct_tkeep     <= skid_keep_q;
          ct_tlast     <= skid_last_q;
          ct_tuser     <= skid_user_q;
          skid_valid_q <= 1'b0;
        end else begin
          ct_tvalid <= forward;
          if (forward) begin
            ct_tkeep <= forward_keep;
            ct_tlast <= forward_last;
            ct_tuser <= forward_user;
          end
        end
      end else if (forward) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      ct_tdata <= skid_valid_q ? skid_data_q : forward_data;
    end
    // The skid is empty whenever the merge forwards, so it may always take
    // the beat, and only its valid flop depends on ct_tready.
    if (forward) begin
      skid_data_q <= forward_data;
      skid_keep_q <= forward_keep;
      skid_last_q <= forward_last;
      skid_user_q <= forward_user;
    end
  end

  assign idle = (queue_count_q == '0) && !ct_tvalid && !skid_valid_q && (packet_q == BETWEEN);

endmodule
