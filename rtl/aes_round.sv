// ==========================================================================
// aes_round.sv  One AES round in three sub-stages
// ==========================================================================
// Byte i of the state sits in bits [127-8i -: 8] and state column c holds
// bytes 4c to 4c+3. The caller registers first_out into first_in and
// second_out into second_in.

module aes_round (
  input  logic [127:0] state_in,
  output logic [191:0] first_out,
  input  logic [191:0] first_in,
  output logic [127:0] second_out,
  input  logic [127:0] second_in,
  input  logic         last_round,
  input  logic [127:0] round_key,
  output logic [127:0] state_out
);

  function automatic logic [7:0] xtime(input logic [7:0] a);
    xtime = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
  endfunction

  // ------------------------------------------------------------------------
  // SubBytes, all three parts
  // ------------------------------------------------------------------------

  logic [127:0] substituted;

  for (genvar i = 0; i < 16; i++) begin : sbox
    aes_sbox u_sbox (
      .in_byte    (state_in[127-8*i -: 8]),
      .first_out  (first_out[191-12*i -: 12]),
      .first_in   (first_in[191-12*i -: 12]),
      .second_out (second_out[127-8*i -: 8]),
      .second_in  (second_in[127-8*i -: 8]),
      .out_byte   (substituted[127-8*i -: 8])
    );
  end

  // ------------------------------------------------------------------------
  // ShiftRows, MixColumns, AddRoundKey
  // ------------------------------------------------------------------------

  logic [7:0]   shifted [16];
  logic [127:0] shifted_state;
  logic [127:0] mixed_state;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) begin
        shifted[4*c+r] = substituted[127-8*(4*((c+r)%4)+r) -: 8];
        shifted_state[127-8*(4*c+r) -: 8] = shifted[4*c+r];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      mixed_state[127-32*c -: 8]  = xtime(shifted[4*c]   ^ shifted[4*c+1]) ^ shifted[4*c+1] ^ shifted[4*c+2] ^ shifted[4*c+3];
      mixed_state[119-32*c -: 8]  = xtime(shifted[4*c+1] ^ shifted[4*c+2]) ^ shifted[4*c]   ^ shifted[4*c+2] ^ shifted[4*c+3];
      mixed_state[111-32*c -: 8]  = xtime(shifted[4*c+2] ^ shifted[4*c+3]) ^ shifted[4*c]   ^ shifted[4*c+1] ^ shifted[4*c+3];
      mixed_state[103-32*c -: 8]  = xtime(shifted[4*c+3] ^ shifted[4*c])   ^ shifted[4*c]   ^ shifted[4*c+1] ^ shifted[4*c+2];
    end
  end

  assign state_out = (last_round ? shifted_state : mixed_state) ^ round_key;

endmodule
