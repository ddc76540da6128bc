// ==========================================================================
// gf128_clmul32.sv  32 x 32 carry-less multiply
// ==========================================================================

module gf128_clmul32 (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [62:0] product
);

  always_comb begin
    product = '0;
    for (int i = 0; i < 32; i++) begin
      product[i +: 32] = product[i +: 32] ^ (b[i] ? a : 32'h0);
    end
  end

endmodule
