// ==========================================================================
// gf128_digit_mul.sv  Digit-serial GF(2^128) multiplier, 32-bit digits
// ==========================================================================

module gf128_digit_mul (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [127:0] operand,
  input  logic [127:0] digits,
  output logic         finishing,
  output logic [127:0] product_next,
  output logic [127:0] product
);

  // --------------------------------------------------------------------------
  // Field arithmetic
  // --------------------------------------------------------------------------
  // Internal values are in polynomial order, bit i the coefficient of x^i.
  // Digits are taken from the highest degree down (Horner), so the first
  // digit is block bits [31:0].

  function automatic logic [127:0] reverse(input logic [127:0] value);
    logic [127:0] result;
    for (int i = 0; i < 128; i++) begin
      result[i] = value[127-i];
    end
    return result;
  endfunction

  function automatic logic [31:0] reverse_digit(input logic [31:0] value);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = value[31-i];
    end
    return result;
  endfunction

  function automatic logic [158:0] digit_product(input logic [127:0] multiplicand,
                                                 input logic [31:0]  digit);
    logic [158:0] wide;
    wide = '0;
    for (int t = 0; t < 32; t++) begin
      wide = wide ^ ({31'b0, multiplicand & {128{digit[t]}}} << t);
    end
    return wide;
  endfunction

  // The upper 32 bits fold back below bit 39, so one pass reduces fully.
  function automatic logic [127:0] fold(input logic [127:0] accumulator,
                                        input logic [158:0] partial);
    logic [159:0] wide;
    wide = {accumulator, 32'b0} ^ {1'b0, partial};
    for (int j = 159; j >= 128; j--) begin
      wide[j-128] = wide[j-128] ^ wide[j];
      wide[j-127] = wide[j-127] ^ wide[j];
      wide[j-126] = wide[j-126] ^ wide[j];
      wide[j-121] = wide[j-121] ^ wide[j];
    end
    return wide[127:0];
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Five cycles a multiply. Cycles 0 to 3 form the partial product of one
  // digit each, cycles 1 to 4 fold the previous partial into the
  // accumulator, so neither step carries the other's logic.

  logic       busy;
  logic [2:0] count;
  logic       load_window;
  logic       partial_step;
  logic       fold_step;
  logic       fold_first;

  assign load_window  = !busy || count == 3'd4;
  assign partial_step = busy && count != 3'd4;
  assign fold_step    = busy && count != 3'd0;
  assign fold_first   = count == 3'd1;
  assign finishing    = busy && count == 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy  <= 1'b1;
      count <= '0;
    end else if (busy) begin
      count <= count + 3'd1;
      if (count == 3'd4) begin
        busy <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Operand and digit registers
  // --------------------------------------------------------------------------
  // Operand and digits load in every cycle a multiply may start, not only on
  // start, which keeps the late start off the wide load select. The digit
  // is held in four copies, each driving a quarter of the partial product
  // array.

  logic [127:0] multiplicand;
  logic [95:0]  digit_rest;
  logic [31:0]  digit [4];

  always_ff @(posedge clk) begin
    if (load_window) begin
      multiplicand <= reverse(operand);
      digit_rest   <= digits[127:32];
      for (int quarter = 0; quarter < 4; quarter++) begin
        digit[quarter] <= reverse_digit(digits[31:0]);
      end
    end else if (partial_step) begin
      digit_rest <= digit_rest >> 32;
      for (int quarter = 0; quarter < 4; quarter++) begin
        digit[quarter] <= reverse_digit(digit_rest[31:0]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Partial product and accumulator
  // --------------------------------------------------------------------------
  // The accumulator is not cleared on start. The first fold ignores it.

  logic [158:0] partial_next;
  logic [158:0] partial;
  logic [127:0] accumulator;
  logic [127:0] accumulator_base;
  logic [127:0] accumulator_next;

  always_comb begin
    partial_next = '0;
    for (int quarter = 0; quarter < 4; quarter++) begin
      partial_next = partial_next ^ digit_product(multiplicand & (128'hFFFFFFFF << (32*quarter)), digit[quarter]);
    end
  end

  always_ff @(posedge clk) begin
    if (partial_step) begin
      partial <= partial_next;
    end
  end

  assign accumulator_base = fold_first ? 128'b0 : accumulator;
  assign accumulator_next = fold(accumulator_base, partial);
  assign product_next     = reverse(accumulator_next);
  assign product          = reverse(accumulator);

  always_ff @(posedge clk) begin
    if (fold_step) begin
      accumulator <= accumulator_next;
    end
  end

endmodule
