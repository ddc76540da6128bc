// ==========================================================================
// aes_key_step.sv  On-the-fly AES-128/256 round key in three parts
// ==========================================================================
// The key state is {older, newer}, 128 bits each. AES-128 keeps the previous
// round key in the older half and derives this round's key from it. AES-256
// holds the previous and the current round key and derives the next one, so
// both sizes need one S-box word a stage. Both leave as {round key, derived},
// which for AES-128 is the same key twice.
//
// The S-box word is always the low word of key_in, so the caller must copy
// the last word of a new AES-128 key there. The caller registers each part's
// outputs, with aes256 and the round's parity, into the next part.

module aes_key_step (
  input  logic [255:0] key_in,
  input  logic         aes256,
  input  logic [3:0]   round,
  output logic [127:0] prefix_out,
  output logic [47:0]  first_out,
  output logic [127:0] newer_out,
  input  logic [47:0]  first_in,
  output logic [31:0]  second_out,
  input  logic [127:0] prefix_in,
  input  logic [31:0]  second_in,
  input  logic [127:0] newer_in,
  input  logic         aes256_in,
  input  logic         odd_round_in,
  output logic [127:0] round_key,
  output logic [255:0] key_out
);

  // Rcon(i) for i = 1 to 10
  function automatic logic [7:0] round_constant(input logic [3:0] index);
    case (index)
      4'd1:    round_constant = 8'h01;
      4'd2:    round_constant = 8'h02;
      4'd3:    round_constant = 8'h04;
      4'd4:    round_constant = 8'h08;
      4'd5:    round_constant = 8'h10;
      4'd6:    round_constant = 8'h20;
      4'd7:    round_constant = 8'h40;
      4'd8:    round_constant = 8'h80;
      4'd9:    round_constant = 8'h1b;
      4'd10:   round_constant = 8'h36;
      default: round_constant = 8'h00;
    endcase
  endfunction

  // ------------------------------------------------------------------------
  // First part
  // ------------------------------------------------------------------------

  logic         rotate;
  logic [3:0]   constant_index;
  logic [7:0]   constant_byte;

  // AES-256 rotates and adds Rcon on even key rounds, that is odd cipher rounds
  assign rotate         = !aes256 || round[0];
  assign constant_index = aes256 ? 4'((round + 4'd1) >> 1) : round;
  assign constant_byte  = rotate ? round_constant(constant_index) : 8'h00;

  assign newer_out = key_in[127:0];

  // running XOR of the older words, Rcon folded in
  assign prefix_out[127:96] = key_in[255:224] ^ {constant_byte, 24'h000000};
  assign prefix_out[95:64]  = prefix_out[127:96] ^ key_in[223:192];
  assign prefix_out[63:32]  = prefix_out[95:64] ^ key_in[191:160];
  assign prefix_out[31:0]   = prefix_out[63:32] ^ key_in[159:128];

  // ------------------------------------------------------------------------
  // SubWord, all three parts
  // ------------------------------------------------------------------------

  logic [31:0] substituted;

  for (genvar i = 0; i < 4; i++) begin : sbox
    aes_sbox u_sbox (
      .in_byte    (key_in[31-8*i -: 8]),
      .first_out  (first_out[47-12*i -: 12]),
      .first_in   (first_in[47-12*i -: 12]),
      .second_out (second_out[31-8*i -: 8]),
      .second_in  (second_in[31-8*i -: 8]),
      .out_byte   (substituted[31-8*i -: 8])
    );
  end

  // ------------------------------------------------------------------------
  // Third part
  // ------------------------------------------------------------------------

  // RotWord is a byte rotation, so it is applied after SubWord, off the
  // S-box input.
  logic         rotate_in;
  logic [31:0]  rotated;
  logic [127:0] derived;

  assign rotate_in = !aes256_in || odd_round_in;
  assign rotated   = rotate_in ? {substituted[23:0], substituted[31:24]} : substituted;
  assign derived   = prefix_in ^ {4{rotated}};
  assign round_key = aes256_in ? newer_in : derived;
  assign key_out   = {round_key, derived};

endmodule
