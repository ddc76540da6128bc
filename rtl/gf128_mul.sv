// ==========================================================================
// gf128_mul.sv  Four-stage pipelined GF(2^128) multiplier
// ==========================================================================
// Operands and product use the GCM bit order (bit 127 is the coefficient of
// x^0). Inside, bit i is the coefficient of x^i. The product is built from
// nine 32 x 32 carry-less products by two levels of Karatsuba.

module gf128_mul (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [127:0] in_a,
  input  logic [127:0] in_b,
  input  logic [3:0]   in_tag,
  output logic         out_valid,
  output logic [127:0] out_p,
  output logic [3:0]   out_tag
);

  function automatic logic [127:0] reflect(input logic [127:0] value);
    for (int i = 0; i < 128; i++) begin
      reflect[i] = value[127-i];
    end
  endfunction

  // ------------------------------------------------------------------------
  // Stage 1: Karatsuba operand sums
  // ------------------------------------------------------------------------
  // Operand pair 3*o + i takes half o of the 128-bit operands (0 low, 1 high,
  // 2 their sum) and then half i of that 64-bit pair in the same way.

  logic [127:0] a;
  logic [127:0] b;
  logic [63:0]  half_a [3];
  logic [63:0]  half_b [3];
  logic [31:0]  pair_a [9];
  logic [31:0]  pair_b [9];

  assign a = reflect(in_a);
  assign b = reflect(in_b);

  always_comb begin
    half_a[0] = a[63:0];
    half_a[1] = a[127:64];
    half_a[2] = a[63:0] ^ a[127:64];
    half_b[0] = b[63:0];
    half_b[1] = b[127:64];
    half_b[2] = b[63:0] ^ b[127:64];
    for (int o = 0; o < 3; o++) begin
      pair_a[3*o]   = half_a[o][31:0];
      pair_a[3*o+1] = half_a[o][63:32];
      pair_a[3*o+2] = half_a[o][31:0] ^ half_a[o][63:32];
      pair_b[3*o]   = half_b[o][31:0];
      pair_b[3*o+1] = half_b[o][63:32];
      pair_b[3*o+2] = half_b[o][31:0] ^ half_b[o][63:32];
    end
  end

  logic        operand_valid;
  logic [3:0]  operand_tag;
  logic [31:0] operand_a [9];
  logic [31:0] operand_b [9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_tag <= in_tag;
    operand_a   <= pair_a;
    operand_b   <= pair_b;
  end

  // ------------------------------------------------------------------------
  // Stage 2: nine partial products
  // ------------------------------------------------------------------------

  logic [62:0] partial [9];

  for (genvar k = 0; k < 9; k++) begin : clmul
    gf128_clmul32 u_clmul (
      .a       (operand_a[k]),
      .b       (operand_b[k]),
      .product (partial[k])
    );
  end

  logic        partial_valid;
  logic [3:0]  partial_tag;
  logic [62:0] partial_q [9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_tag <= operand_tag;
    partial_q   <= partial;
  end

  // ------------------------------------------------------------------------
  // Stage 3: recombination
  // ------------------------------------------------------------------------

  logic [126:0] half_product [3];
  logic [254:0] product;

  always_comb begin
    for (int o = 0; o < 3; o++) begin
      half_product[o]         = {64'h0, partial_q[3*o]};
      half_product[o][126:64] = half_product[o][126:64] ^ partial_q[3*o+1];
      half_product[o][94:32]  = half_product[o][94:32] ^ partial_q[3*o] ^ partial_q[3*o+1] ^ partial_q[3*o+2];
    end
    product          = {128'h0, half_product[0]};
    product[254:128] = product[254:128] ^ half_product[1];
    product[190:64]  = product[190:64] ^ half_product[0] ^ half_product[1] ^ half_product[2];
  end

  logic         product_valid;
  logic [3:0]   product_tag;
  logic [254:0] product_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_tag <= partial_tag;
    product_q   <= product;
  end

  // ------------------------------------------------------------------------
  // Stage 4: reduction by x^128 + x^7 + x^2 + x + 1
  // ------------------------------------------------------------------------

  logic [133:0] folded;
  logic [12:0]  refolded;
  logic [127:0] reduced;

  assign folded   = {7'h0, product_q[254:128]} ^ {6'h0, product_q[254:128], 1'b0} ^ {5'h0, product_q[254:128], 2'b0} ^ {product_q[254:128], 7'b0};
  assign refolded = {7'h0, folded[133:128]} ^ {6'h0, folded[133:128], 1'b0} ^ {5'h0, folded[133:128], 2'b0} ^ {folded[133:128], 7'b0};
  assign reduced  = product_q[127:0] ^ folded[127:0] ^ {115'h0, refolded};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= product_tag;
    out_p   <= reflect(reduced);
  end

endmodule
