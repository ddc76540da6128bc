// ==========================================================================
// tlstx_model.sv  AES-GCM reference model and bench classes
// ==========================================================================

package tlstx_model;

  typedef byte unsigned byte_array [];

  // ------------------------------------------------------------------------
  // AES (FIPS-197)
  // ------------------------------------------------------------------------

  bit [7:0] sbox_table [256];
  bit       sbox_built = 0;

  function automatic bit [7:0] gf8_mul(bit [7:0] a, bit [7:0] b);
    bit [7:0] product;
    product = 0;
    for (int i = 0; i < 8; i++) begin
      if (b[0])
        product ^= a;
      a = a[7] ? ((a << 1) ^ 8'h1b) : (a << 1);
      b = b >> 1;
    end
    return product;
  endfunction

  function automatic bit [7:0] rotl8(bit [7:0] x, int n);
    return (x << n) | (x >> (8 - n));
  endfunction

  // S-box from the field inverse and the affine map, so no table is typed in
  function automatic void build_sbox();
    bit [7:0] inverse;
    bit [7:0] power;
    for (int x = 0; x < 256; x++) begin
      inverse = 0;
      if (x != 0) begin
        power = 1;
        for (int k = 0; k < 254; k++)
          power = gf8_mul(power, 8'(x));
        inverse = power;
      end
      sbox_table[x] = inverse ^ rotl8(inverse, 1) ^ rotl8(inverse, 2)
                    ^ rotl8(inverse, 3) ^ rotl8(inverse, 4) ^ 8'h63;
    end
    sbox_built = 1;
  endfunction

  function automatic bit [7:0] get_byte(bit [127:0] block, int index);
    return block[127 - 8 * index -: 8];
  endfunction

  function automatic bit [31:0] sub_word(bit [31:0] word);
    return {sbox_table[word[31:24]], sbox_table[word[23:16]],
            sbox_table[word[15:8]], sbox_table[word[7:0]]};
  endfunction

  class AesKey;
    int         rounds;
    bit [127:0] round_key [15];

    // key held with byte 0 in [255:248], AES-128 in [255:128]
    function new(bit [255:0] key, bit aes256);
      bit [31:0] words [60];
      bit [7:0]  rcon;
      int        nk;
      if (!sbox_built)
        build_sbox();
      nk     = aes256 ? 8 : 4;
      rounds = aes256 ? 14 : 10;
      for (int i = 0; i < nk; i++)
        words[i] = key[255 - 32 * i -: 32];
      rcon = 8'h01;
      for (int i = nk; i < 4 * (rounds + 1); i++) begin
        bit [31:0] temp;
        temp = words[i - 1];
        if (i % nk == 0) begin
          temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'h0};
          rcon = gf8_mul(rcon, 8'h02);
        end else if (nk == 8 && i % nk == 4) begin
          temp = sub_word(temp);
        end
        words[i] = words[i - nk] ^ temp;
      end
      for (int r = 0; r <= rounds; r++)
        round_key[r] = {words[4 * r], words[4 * r + 1], words[4 * r + 2], words[4 * r + 3]};
    endfunction

    function bit [127:0] encrypt(bit [127:0] plain);
      bit [127:0] state;
      bit [7:0]   s [16];
      bit [7:0]   t [16];
      state = plain ^ round_key[0];
      for (int r = 1; r <= rounds; r++) begin
        for (int i = 0; i < 16; i++)
          s[i] = sbox_table[get_byte(state, i)];

        // shift rows, byte index is row + 4 * column
        for (int row = 0; row < 4; row++)
          for (int col = 0; col < 4; col++)
            t[row + 4 * col] = s[row + 4 * ((col + row) % 4)];

        if (r != rounds) begin
          for (int col = 0; col < 4; col++) begin
            bit [7:0] a0, a1, a2, a3;
            a0 = t[4 * col];
            a1 = t[4 * col + 1];
            a2 = t[4 * col + 2];
            a3 = t[4 * col + 3];
            t[4 * col]     = gf8_mul(a0, 2) ^ gf8_mul(a1, 3) ^ a2 ^ a3;
            t[4 * col + 1] = a0 ^ gf8_mul(a1, 2) ^ gf8_mul(a2, 3) ^ a3;
            t[4 * col + 2] = a0 ^ a1 ^ gf8_mul(a2, 2) ^ gf8_mul(a3, 3);
            t[4 * col + 3] = gf8_mul(a0, 3) ^ a1 ^ a2 ^ gf8_mul(a3, 2);
          end
        end

        for (int i = 0; i < 16; i++)
          state[127 - 8 * i -: 8] = t[i];
        state ^= round_key[r];
      end
      return state;
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // GF(2^128) and GHASH (NIST SP 800-38D)
  // ------------------------------------------------------------------------

  // Algorithm 1, bit 127 of the vector is the coefficient of x^0
  function automatic bit [127:0] gf_mul(bit [127:0] x, bit [127:0] y);
    bit [127:0] z;
    bit [127:0] v;
    z = 0;
    v = y;
    for (int i = 0; i < 128; i++) begin
      if (x[127 - i])
        z ^= v;
      if (v[0])
        v = (v >> 1) ^ {8'he1, 120'h0};
      else
        v = v >> 1;
    end
    return z;
  endfunction

  function automatic bit [127:0] bytes_block(byte_array data, int start);
    bit [127:0] block;
    block = 0;
    for (int i = 0; i < 16; i++)
      if (start + i < data.size())
        block[127 - 8 * i -: 8] = data[start + i];
    return block;
  endfunction

  // GHASH over A and C, each zero-padded, then the length block
  function automatic bit [127:0] ghash(bit [127:0] h, byte_array aad, byte_array cipher);
    bit [127:0] y;
    y = 0;
    for (int i = 0; i < aad.size(); i += 16)
      y = gf_mul(y ^ bytes_block(aad, i), h);
    for (int i = 0; i < cipher.size(); i += 16)
      y = gf_mul(y ^ bytes_block(cipher, i), h);
    y = gf_mul(y ^ {64'(8 * aad.size()), 64'(8 * cipher.size())}, h);
    return y;
  endfunction

  function automatic bit [127:0] counter_block(bit [95:0] nonce, int counter);
    return {nonce, 32'(counter)};
  endfunction

  // GCM with a 96-bit IV, used by the self-test
  function automatic void gcm_encrypt(AesKey key, bit [95:0] iv, byte_array aad, byte_array plain,
                                      output byte_array cipher, output bit [127:0] tag);
    bit [127:0] h;
    bit [127:0] stream;
    h = key.encrypt(0);
    cipher = new[plain.size()];
    for (int i = 0; i < plain.size(); i++) begin
      if (i % 16 == 0)
        stream = key.encrypt(counter_block(iv, i / 16 + 2));
      cipher[i] = plain[i] ^ get_byte(stream, i % 16);
    end
    tag = key.encrypt(counter_block(iv, 1)) ^ ghash(h, aad, cipher);
  endfunction

  // ------------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------------

  class Session;
    bit         valid;
    bit         aes256;
    bit [255:0] key;
    bit [127:0] h;
    bit [95:0]  salt;
    AesKey      cipher;

    function new(bit valid, bit aes256, bit [255:0] key, bit [95:0] salt);
      this.valid  = valid;
      this.aes256 = aes256;
      this.key    = aes256 ? key : {key[255:128], 128'h0};
      this.salt   = salt;
      cipher      = new(this.key, aes256);
      h           = cipher.encrypt(0);
    endfunction

    function bit [95:0] nonce(bit [47:0] seq);
      return salt ^ {48'h0, seq};
    endfunction

    // stream bytes [offset, offset + length) of a record
    function byte_array keystream(bit [47:0] seq, int offset, int length);
      byte_array  stream;
      bit [127:0] block;
      int         index;
      stream = new[length];
      index = -1;
      for (int j = 0; j < length; j++) begin
        if ((offset + j) / 16 != index) begin
          index = (offset + j) / 16;
          block = cipher.encrypt(counter_block(nonce(seq), index + 2));
        end
        stream[j] = get_byte(block, (offset + j) % 16);
      end
      return stream;
    endfunction

    // TLS 1.3 record tag over the whole record's ciphertext
    function bit [127:0] record_tag(bit [47:0] seq, byte_array cipher_text);
      byte_array    header;
      int           total;
      total  = cipher_text.size() + 16;
      header = new[5];
      header[0] = 8'h17;
      header[1] = 8'h03;
      header[2] = 8'h03;
      header[3] = 8'(total >> 8);
      header[4] = 8'(total);
      return cipher.encrypt(counter_block(nonce(seq), 1)) ^ ghash(h, header, cipher_text);
    endfunction
  endclass

  typedef class Packet;

  class Record;
    int           id;
    int           slot;
    int           session;
    int           length;
    bit [47:0]    seq;
    Session       keys;
    byte_array    plain;
    byte_array    cipher;
    bit           failed;
    bit           rd_accepted;
    int           first_send_waiting;
    int           first_send_done;
    int           packets_left;
    bit           tag_known;
    bit [127:0]   tag;
    byte_array    observed;
    bit           observed_set [];
    bit           retransmit_later;
    bit           overlap;
    longint       rd_cycle;
    Packet        rd_after;
    int           rd_after_cycles;

    // ciphertext of the whole record under the record's keys
    function void encrypt();
      byte_array stream;
      cipher = new[length];
      if (keys == null)
        return;
      stream = keys.keystream(seq, 0, length);
      for (int i = 0; i < length; i++)
        cipher[i] = plain[i] ^ stream[i];
      tag_known = 0;
    endfunction

    function bit [127:0] expected_tag();
      if (!tag_known) begin
        tag       = keys.record_tag(seq, cipher);
        tag_known = 1;
      end
      return tag;
    endfunction
  endclass

  class Packet;
    int           id;
    int           engine;
    Record        rec;
    int           slot;
    int           session;
    int           offset;
    int           length;
    bit [47:0]    seq;
    bit           retransmit;
    bit           eor;
    bit           parked;
    bit           reject;
    bit           check_data;
    bit           wait_last;
    bit           probe;
    bit           early;
    bit           hold;
    bit           tight;
    bit           sd_hold;
    bit           fresh_plain;
    int           gap_percent;
    int           pre_delay;
    byte_array    plain;
    byte_array    cipher;
    Session       choices [$];
    bit           accepted;
    longint       accept_cycle;
    longint       beat_cycle[$];
    bit           pt_done;
    bit           emitted;
    longint       emit_cycle;

    function int beats();
      return (length + 15) / 16;
    endfunction

    function bit [95:0] descriptor();
      return {eor, retransmit, seq, 15'(length), 15'(offset), 8'(session), 8'(slot)};
    endfunction
  endclass

endpackage
