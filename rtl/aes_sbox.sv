// ==========================================================================
// aes_sbox.sv  Composite-field AES S-box in three parts
// ==========================================================================
// The inverse is taken in GF((2^4)^2) rather than through a table, and the
// round is cut inside it, following "High throughput rate AES algorithm
// structure based on the pipelining and subpipelining", sections 1.2 and 2.2.
// Here GF(2^4) = GF(2)[y]/(y^4 + y + 1) and the extension is x^2 + x + lambda
// with lambda = y^3 + y. The caller can register first_out into first_in
// (12 bits, ending at the norm) and second_out into second_in (8 bits, the
// inverse still in the composite basis).

module aes_sbox (
  input  logic [7:0]  in_byte,
  output logic [11:0] first_out,
  input  logic [11:0] first_in,
  output logic [7:0]  second_out,
  input  logic [7:0]  second_in,
  output logic [7:0]  out_byte
);

  // ------------------------------------------------------------------------
  // GF(2^4) arithmetic
  // ------------------------------------------------------------------------

  function automatic logic [3:0] multiply(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product[0] = a[0] & b[0];
    product[1] = (a[1] & b[0]) ^ (a[0] & b[1]);
    product[2] = (a[2] & b[0]) ^ (a[1] & b[1]) ^ (a[0] & b[2]);
    product[3] = (a[3] & b[0]) ^ (a[2] & b[1]) ^ (a[1] & b[2]) ^ (a[0] & b[3]);
    product[4] = (a[3] & b[1]) ^ (a[2] & b[2]) ^ (a[1] & b[3]);
    product[5] = (a[3] & b[2]) ^ (a[2] & b[3]);
    product[6] = a[3] & b[3];
    multiply[0] = product[0] ^ product[4];
    multiply[1] = product[1] ^ product[4] ^ product[5];
    multiply[2] = product[2] ^ product[5] ^ product[6];
    multiply[3] = product[3] ^ product[6];
  endfunction

  // lambda * a^2, linear in a
  function automatic logic [3:0] scaled_square(input logic [3:0] a);
    scaled_square[3] = a[0] ^ a[1] ^ a[2];
    scaled_square[2] = a[1] ^ a[2];
    scaled_square[1] = a[0] ^ a[1];
    scaled_square[0] = a[2] ^ a[3];
  endfunction

  function automatic logic [3:0] square(input logic [3:0] a);
    square[3] = a[3];
    square[2] = a[3] ^ a[1];
    square[1] = a[2];
    square[0] = a[2] ^ a[0];
  endfunction

  function automatic logic [3:0] inverse(input logic [3:0] a);
    case (a)
      4'h0:    inverse = 4'h0;
      4'h1:    inverse = 4'h1;
      4'h2:    inverse = 4'h9;
      4'h3:    inverse = 4'he;
      4'h4:    inverse = 4'hd;
      4'h5:    inverse = 4'hb;
      4'h6:    inverse = 4'h7;
      4'h7:    inverse = 4'h6;
      4'h8:    inverse = 4'hf;
      4'h9:    inverse = 4'h2;
      4'ha:    inverse = 4'hc;
      4'hb:    inverse = 4'h5;
      4'hc:    inverse = 4'ha;
      4'hd:    inverse = 4'h4;
      4'he:    inverse = 4'h3;
      default: inverse = 4'h8;
    endcase
  endfunction

  // ------------------------------------------------------------------------
  // Basis changes
  // ------------------------------------------------------------------------

  // AES polynomial basis to {high, low} composite pair
  function automatic logic [7:0] to_composite(input logic [7:0] a);
    to_composite[7] = ^(a & 8'b10100000);
    to_composite[6] = ^(a & 8'b11010010);
    to_composite[5] = ^(a & 8'b00001100);
    to_composite[4] = ^(a & 8'b10100010);
    to_composite[3] = ^(a & 8'b00011000);
    to_composite[2] = ^(a & 8'b00000100);
    to_composite[1] = ^(a & 8'b11100100);
    to_composite[0] = ^(a & 8'b10100101);
  endfunction

  // inverse map merged with the affine matrix, constant 8'h63 added apart
  function automatic logic [7:0] from_composite(input logic [7:0] a);
    from_composite[7] = ^(a & 8'b00001110);
    from_composite[6] = ^(a & 8'b01110000);
    from_composite[5] = ^(a & 8'b01100110);
    from_composite[4] = ^(a & 8'b00011001);
    from_composite[3] = ^(a & 8'b01001111);
    from_composite[2] = ^(a & 8'b11101101);
    from_composite[1] = ^(a & 8'b00010011);
    from_composite[0] = ^(a & 8'b10101111);
  endfunction

  // ------------------------------------------------------------------------
  // First part: map, norm
  // ------------------------------------------------------------------------

  logic [7:0] composite;
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] norm;

  assign composite = to_composite(in_byte);
  assign high      = composite[7:4];
  assign low       = composite[3:0];
  assign norm      = scaled_square(high) ^ multiply(high, low) ^ square(low);

  assign first_out = {high, high ^ low, norm};

  // ------------------------------------------------------------------------
  // Second part: norm inverse, products
  // ------------------------------------------------------------------------

  logic [3:0] norm_inverse;

  assign norm_inverse = inverse(first_in[3:0]);
  assign second_out   = {multiply(first_in[11:8], norm_inverse), multiply(first_in[7:4], norm_inverse)};

  // ------------------------------------------------------------------------
  // Third part: map back, affine constant
  // ------------------------------------------------------------------------

  assign out_byte = from_composite(second_in) ^ 8'h63;

endmodule
