// ==========================================================================
// ghash_fold.sv  GHASH partial over four interleaved Horner chains
// ==========================================================================
// Block j of an m-block segment goes to chain j mod 4 as
// chain = (chain + X_j) * H^e, with e = min(4, m - j). The chains then hold
// the terms X_j H^(m-j), and their sum times H is Q. The exponent needs the
// distance to the last block, so up to three blocks wait in a buffer until a
// fourth one arrives or the last one is seen. A start computes H^2, H^3 and
// H^4 in the multiplier, and the first three blocks may arrive meanwhile.

module ghash_fold (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start_valid,
  output logic         start_ready,
  input  logic [127:0] start_h,
  input  logic         blk_valid,
  output logic         blk_ready,
  input  logic [127:0] blk_data,
  input  logic         blk_last,
  output logic         q_valid,
  input  logic         q_ready,
  output logic [127:0] q_data
);

  // multiplier tags
  localparam logic [3:0] TAG_SQUARE = 4'd4;
  localparam logic [3:0] TAG_CUBE   = 4'd5;
  localparam logic [3:0] TAG_FOURTH = 4'd6;
  localparam logic [3:0] TAG_RESULT = 4'd7;

  logic         multiply_valid;
  logic [127:0] multiply_a;
  logic [127:0] multiply_b;
  logic [3:0]   multiply_tag;
  logic         product_valid;
  logic [127:0] product;
  logic [3:0]   product_tag;

  gf128_mul u_multiplier (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (multiply_valid),
    .in_a      (multiply_a),
    .in_b      (multiply_b),
    .in_tag    (multiply_tag),
    .out_valid (product_valid),
    .out_p     (product),
    .out_tag   (product_tag)
  );

  // ------------------------------------------------------------------------
  // Control state
  // ------------------------------------------------------------------------

  logic         busy;
  logic         powers_ready;
  logic         square_returned;
  logic         last_seen;
  logic [1:0]   buffer_count;
  logic [1:0]   lane;
  logic [2:0]   lanes_in_flight;
  logic         result_pending;
  logic [3:0]   lane_full;

  logic [127:0] power [1:4];
  logic [127:0] buffer [3];
  logic [127:0] lane_sum [4];

  logic         start_take;
  logic         block_take;
  logic         block_issue;
  logic         flush_issue;
  logic         lane_issue;
  logic         result_issue;
  logic         cube_issue;
  logic         fourth_issue;
  logic         lane_return;

  assign start_ready = !busy;
  assign blk_ready   = busy && !last_seen && (buffer_count != 2'd3 || powers_ready);
  assign start_take  = start_valid && start_ready;
  assign block_take  = blk_valid && blk_ready;

  // issue the oldest block once three more are known, or while flushing
  assign block_issue  = block_take && buffer_count == 2'd3;
  assign flush_issue  = last_seen && buffer_count != 2'd0 && powers_ready;
  assign lane_issue   = block_issue || flush_issue;
  assign result_issue = busy && last_seen && buffer_count == 2'd0 && lanes_in_flight == 3'd0 && !q_valid && !result_pending;

  // H^3 goes in as H^2 returns, H^4 the cycle after
  assign cube_issue   = product_valid && product_tag == TAG_SQUARE;
  assign fourth_issue = square_returned;
  assign lane_return  = product_valid && !product_tag[2];

  // ------------------------------------------------------------------------
  // Multiplier operands
  // ------------------------------------------------------------------------

  logic [127:0] lane_value;
  logic [127:0] lane_total;
  logic [127:0] exponent_power;

  // A chain's last product can return in the cycle the chain is issued again.
  always_comb begin
    if (product_valid && product_tag == {2'b00, lane}) begin
      lane_value = product;
    end else if (lane_full[lane]) begin
      lane_value = lane_sum[lane];
    end else begin
      lane_value = '0;
    end
  end

  always_comb begin
    lane_total = '0;
    for (int k = 0; k < 4; k++) begin
      if (lane_full[k]) begin
        lane_total = lane_total ^ lane_sum[k];
      end
    end
  end

  always_comb begin
    if (flush_issue) begin
      case (buffer_count)
        2'd1:    exponent_power = power[1];
        2'd2:    exponent_power = power[2];
        default: exponent_power = power[3];
      endcase
    end else begin
      exponent_power = power[4];
    end
  end

  always_comb begin
    multiply_valid = 1'b1;
    multiply_a     = buffer[0] ^ lane_value;
    multiply_b     = exponent_power;
    multiply_tag   = {2'b00, lane};
    if (start_take) begin
      multiply_a   = start_h;
      multiply_b   = start_h;
      multiply_tag = TAG_SQUARE;
    end else if (cube_issue) begin
      multiply_a   = product;
      multiply_b   = power[1];
      multiply_tag = TAG_CUBE;
    end else if (fourth_issue) begin
      multiply_a   = power[2];
      multiply_b   = power[2];
      multiply_tag = TAG_FOURTH;
    end else if (result_issue) begin
      multiply_a   = lane_total;
      multiply_b   = power[1];
      multiply_tag = TAG_RESULT;
    end else if (!lane_issue) begin
      multiply_valid = 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Control registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy            <= 1'b0;
      powers_ready    <= 1'b0;
      square_returned <= 1'b0;
      last_seen       <= 1'b0;
      buffer_count    <= 2'd0;
      lane            <= 2'd0;
      lanes_in_flight <= 3'd0;
      result_pending  <= 1'b0;
      lane_full       <= 4'h0;
      q_valid         <= 1'b0;
    end else begin
      square_returned <= cube_issue;

      if (start_take) begin
        busy         <= 1'b1;
        powers_ready <= 1'b0;
        last_seen    <= 1'b0;
        lane         <= 2'd0;
        lane_full    <= 4'h0;
      end else begin
        if (product_valid && product_tag == TAG_FOURTH) begin
          powers_ready <= 1'b1;
        end
        if (block_take && blk_last) begin
          last_seen <= 1'b1;
        end
        if (lane_issue) begin
          lane <= lane + 2'd1;
        end
        if (lane_return) begin
          lane_full[product_tag[1:0]] <= 1'b1;
        end
        if (result_issue) begin
          busy <= 1'b0;
        end
      end

      if (block_take && !block_issue) begin
        buffer_count <= buffer_count + 2'd1;
      end else if (flush_issue) begin
        buffer_count <= buffer_count - 2'd1;
      end

      if (lane_issue && !lane_return) begin
        lanes_in_flight <= lanes_in_flight + 3'd1;
      end else if (lane_return && !lane_issue) begin
        lanes_in_flight <= lanes_in_flight - 3'd1;
      end

      if (result_issue) begin
        result_pending <= 1'b1;
      end else if (product_valid && product_tag == TAG_RESULT) begin
        result_pending <= 1'b0;
      end

      if (product_valid && product_tag == TAG_RESULT) begin
        q_valid <= 1'b1;
      end else if (q_ready) begin
        q_valid <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Data registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (start_take) begin
      power[1] <= start_h;
    end
    if (product_valid && product_tag == TAG_SQUARE) begin
      power[2] <= product;
    end
    if (product_valid && product_tag == TAG_CUBE) begin
      power[3] <= product;
    end
    if (product_valid && product_tag == TAG_FOURTH) begin
      power[4] <= product;
    end
    if (lane_return) begin
      lane_sum[product_tag[1:0]] <= product;
    end
    if (product_valid && product_tag == TAG_RESULT) begin
      q_data <= product;
    end
  end

  // buffer shifts down on an issue, the new block lands behind the others
  always_ff @(posedge clk) begin
    if (lane_issue) begin
      buffer[0] <= buffer[1];
      buffer[1] <= buffer[2];
    end
    if (block_take) begin
      case (block_issue ? 2'd2 : buffer_count)
        2'd0:    buffer[0] <= blk_data;
        2'd1:    buffer[1] <= blk_data;
        default: buffer[2] <= blk_data;
      endcase
    end
  end

endmodule
