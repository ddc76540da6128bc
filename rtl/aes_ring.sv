// ==========================================================================
// aes_ring.sv  AES round ring with two entry points
// ==========================================================================
// Blocks enter at the head (stage 0) and at stage R/2, and leave at the
// outputs of stage R-1 (exit 0) and stage R/2-1 (exit 1). With R = 4 both key
// sizes leave at the entry point they did not use. With R = 3 some pairs of key
// size and entry point would end at a third stage, so each entry point takes
// only the size that ends at an exit (AES-128 at the head, AES-256 at stage 1).
// A stage runs its round over three register sub-stages, so a block takes 30
// (AES-128) or 42 (AES-256) cycles from entry to exit.

module aes_ring #(
  parameter int ROUND_STAGES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_block,
  input  logic [255:0] req_key,
  input  logic         req_aes256,
  input  logic [5:0]   req_addr,
  output logic [1:0]   out_valid,
  output logic [255:0] out_block,
  output logic [11:0]  out_addr
);

  localparam int R      = ROUND_STAGES;
  localparam int MIDDLE = R / 2;

  localparam logic HEAD_TAKES_128   = (10 % R == 0) || (10 % R == MIDDLE);
  localparam logic HEAD_TAKES_256   = (14 % R == 0) || (14 % R == MIDDLE);
  localparam logic MIDDLE_TAKES_128 = ((MIDDLE + 10) % R == 0) || ((MIDDLE + 10) % R == MIDDLE);
  localparam logic MIDDLE_TAKES_256 = ((MIDDLE + 14) % R == 0) || ((MIDDLE + 14) % R == MIDDLE);

  // An unsupported R instantiates a module that does not exist, to stop elaboration.
  if (R < 2 || R > 4 || !(HEAD_TAKES_128 || MIDDLE_TAKES_128) || !(HEAD_TAKES_256 || MIDDLE_TAKES_256)) begin : unsupported
    aes_ring_round_stages_must_be_2_to_4 u_check ();
  end

  // ------------------------------------------------------------------------
  // Entry
  // ------------------------------------------------------------------------

  logic         first_valid  [R];
  logic         second_valid [R];
  logic         second_last  [R];
  logic         ring_valid   [R];
  logic         ring_done    [R];
  logic [127:0] ring_state   [R];
  logic [255:0] ring_key     [R];
  logic [3:0]   ring_round   [R];
  logic         ring_aes256  [R];
  logic [5:0]   ring_addr    [R];

  logic [12:0]  head_busy;
  logic [12:0]  middle_busy;
  logic         head_open;
  logic         middle_open;
  logic         enter_head;
  logic         enter_middle;
  logic [127:0] entry_state;
  logic [255:0] entry_key;

  // An entry point is busy when the block arriving there goes on round the
  // ring. The flags are registered one cycle ahead from the exit stages'
  // second sub-stage, so the wide entry multiplexers select from a flop and
  // only the valid bits wait for req_valid. Each flag is kept in 13 copies
  // (4 state words, 8 key words, control) to take its fanout of about 400
  // off the first sub-stage. Synthesis keeps registers as written, so the
  // copies are not merged.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_busy   <= '0;
      middle_busy <= '0;
    end else begin
      head_busy   <= {13{second_valid[R-1] && !second_last[R-1]}};
      middle_busy <= {13{second_valid[MIDDLE-1] && !second_last[MIDDLE-1]}};
    end
  end

  assign head_open   = !head_busy[12] && (req_aes256 ? HEAD_TAKES_256 : HEAD_TAKES_128);
  assign middle_open = !middle_busy[12] && (req_aes256 ? MIDDLE_TAKES_256 : MIDDLE_TAKES_128);

  assign req_ready    = head_open || middle_open;
  assign enter_head   = req_valid && head_open;
  assign enter_middle = req_valid && middle_open && !head_open;

  // initial AddRoundKey, and the last AES-128 key word copied to the low
  // half for the key step's S-box
  assign entry_state = req_block ^ req_key[255:128];
  assign entry_key   = {req_key[255:32], req_aes256 ? req_key[31:0] : req_key[159:128]};

  // ------------------------------------------------------------------------
  // Stages
  // ------------------------------------------------------------------------

  for (genvar s = 0; s < R; s++) begin : stage
    localparam int  PREVIOUS = (s + R - 1) % R;
    localparam bit  ENTRY    = (s == 0) || (s == MIDDLE);
    localparam bit  EXIT     = (s == R - 1) || (s == MIDDLE - 1);

    logic         in_valid;
    logic [127:0] in_state;
    logic [255:0] in_key;
    logic [3:0]   in_round;
    logic         in_aes256;
    logic [5:0]   in_addr;

    logic [191:0] first_state_d;
    logic [127:0] first_prefix_d;
    logic [47:0]  first_key_d;
    logic [127:0] first_newer_d;
    logic [127:0] second_state_d;
    logic [31:0]  second_key_d;
    logic [127:0] round_key;
    logic [127:0] next_state;
    logic [255:0] next_key;

    logic [191:0] first_state;
    logic [127:0] first_prefix;
    logic [47:0]  first_key;
    logic [127:0] first_newer;
    logic [3:0]   first_round;
    logic         first_aes256;
    logic [5:0]   first_addr;

    logic [127:0] second_state;
    logic [127:0] second_prefix;
    logic [31:0]  second_key;
    logic [127:0] second_newer;
    logic [3:0]   second_round;
    logic         second_aes256;
    logic [5:0]   second_addr;

    // stage input
    if (ENTRY) begin : entry
      logic [12:0] busy;
      logic        enter;

      assign busy      = (s == 0) ? head_busy : middle_busy;
      assign enter     = (s == 0) ? enter_head : enter_middle;
      assign in_valid  = busy[12] || enter;
      assign in_round  = busy[12] ? ring_round[PREVIOUS] : 4'd1;
      assign in_aes256 = busy[12] ? ring_aes256[PREVIOUS] : req_aes256;
      assign in_addr   = busy[12] ? ring_addr[PREVIOUS] : req_addr;

      for (genvar w = 0; w < 4; w++) begin : state_word
        assign in_state[127-32*w -: 32] = busy[w] ? ring_state[PREVIOUS][127-32*w -: 32] : entry_state[127-32*w -: 32];
      end

      for (genvar w = 0; w < 8; w++) begin : key_word
        assign in_key[255-32*w -: 32] = busy[4+w] ? ring_key[PREVIOUS][255-32*w -: 32] : entry_key[255-32*w -: 32];
      end
    end else begin : pass
      assign in_valid  = ring_valid[PREVIOUS];
      assign in_state  = ring_state[PREVIOUS];
      assign in_key    = ring_key[PREVIOUS];
      assign in_round  = ring_round[PREVIOUS];
      assign in_aes256 = ring_aes256[PREVIOUS];
      assign in_addr   = ring_addr[PREVIOUS];
    end

    // round and key step, all three sub-stages
    aes_round u_round (
      .state_in   (in_state),
      .first_out  (first_state_d),
      .first_in   (first_state),
      .second_out (second_state_d),
      .second_in  (second_state),
      .last_round (second_last[s]),
      .round_key  (round_key),
      .state_out  (next_state)
    );

    aes_key_step u_key_step (
      .key_in       (in_key),
      .aes256       (in_aes256),
      .round        (in_round),
      .prefix_out   (first_prefix_d),
      .first_out    (first_key_d),
      .newer_out    (first_newer_d),
      .first_in     (first_key),
      .second_out   (second_key_d),
      .prefix_in    (second_prefix),
      .second_in    (second_key),
      .newer_in     (second_newer),
      .aes256_in    (second_aes256),
      .odd_round_in (second_round[0]),
      .round_key    (round_key),
      .key_out      (next_key)
    );

    // first sub-stage register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_valid[s] <= 1'b0;
      end else begin
        first_valid[s] <= in_valid;
      end
    end

    always_ff @(posedge clk) begin
      first_state  <= first_state_d;
      first_prefix <= first_prefix_d;
      first_key    <= first_key_d;
      first_newer  <= first_newer_d;
      first_round  <= in_round;
      first_aes256 <= in_aes256;
      first_addr   <= in_addr;
    end

    // second sub-stage register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second_valid[s] <= 1'b0;
      end else begin
        second_valid[s] <= first_valid[s];
      end
    end

    always_ff @(posedge clk) begin
      second_state  <= second_state_d;
      second_prefix <= first_prefix;
      second_key    <= second_key_d;
      second_newer  <= first_newer;
      second_round  <= first_round;
      second_aes256 <= first_aes256;
      second_addr   <= first_addr;
    end

    // third sub-stage register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ring_valid[s] <= 1'b0;
      end else begin
        ring_valid[s] <= second_valid[s];
      end
    end

    always_ff @(posedge clk) begin
      ring_state[s]  <= next_state;
      ring_key[s]    <= next_key;
      ring_round[s]  <= second_round + 4'd1;
      ring_aes256[s] <= second_aes256;
      ring_addr[s]   <= second_addr;
    end

    // Only exit stages can run a last round, so only they carry the flag.
    if (EXIT) begin : last_flag
      logic in_last;
      logic first_last;
      logic last;
      logic done;

      assign in_last = in_round == (in_aes256 ? 4'd14 : 4'd10);

      always_ff @(posedge clk) begin
        first_last <= in_last;
        last       <= first_last;
        done       <= last;
      end

      assign second_last[s] = last;
      assign ring_done[s]   = done;
    end else begin : no_last_flag
      assign second_last[s] = 1'b0;
      assign ring_done[s]   = 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Exits
  // ------------------------------------------------------------------------

  assign out_valid[0]       = ring_valid[R-1] && ring_done[R-1];
  assign out_valid[1]       = ring_valid[MIDDLE-1] && ring_done[MIDDLE-1];
  assign out_block[127:0]   = ring_state[R-1];
  assign out_block[255:128] = ring_state[MIDDLE-1];
  assign out_addr[5:0]      = ring_addr[R-1];
  assign out_addr[11:6]     = ring_addr[MIDDLE-1];

endmodule
