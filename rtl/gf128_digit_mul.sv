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
  // Digit step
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

  function automatic logic [127:0] digit_step(input logic [127:0] accumulator,
                                              input logic [127:0] multiplicand,
                                              input logic [31:0]  digit);
    logic [159:0] wide;
    wide = {accumulator, 32'b0};
    for (int t = 0; t < 32; t++) begin
      wide = wide ^ ({32'b0, multiplicand & {128{digit[t]}}} << t);
    end
    for (int j = 159; j >= 128; j--) begin
      wide[j-128] = wide[j-128] ^ wide[j];
      wide[j-127] = wide[j-127] ^ wide[j];
      wide[j-126] = wide[j-126] ^ wide[j];
      wide[j-121] = wide[j-121] ^ wide[j];
    end
    return wide[127:0];
  endfunction

  // --------------------------------------------------------------------------
  // Operand, digit and accumulator registers
  // --------------------------------------------------------------------------

  logic         busy;
  logic [127:0] multiplicand;
  logic [127:0] digit_shift;
  logic [127:0] accumulator;
  logic [1:0]   count;
  logic [31:0]  digit;
  logic [127:0] accumulator_next;

  always_comb begin
    for (int t = 0; t < 32; t++) begin
      digit[t] = digit_shift[31-t];
    end
  end

  assign accumulator_next = digit_step(accumulator, multiplicand, digit);
  assign finishing        = busy && count == 2'd3;
  assign product_next     = reverse(accumulator_next);
  assign product          = reverse(accumulator);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy  <= 1'b1;
      count <= '0;
    end else if (busy) begin
      count <= count + 2'd1;
      if (count == 2'd3) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      multiplicand <= reverse(operand);
      digit_shift  <= digits;
      accumulator  <= '0;
    end else if (busy) begin
      digit_shift <= digit_shift >> 32;
      accumulator <= accumulator_next;
    end
  end

endmodule
