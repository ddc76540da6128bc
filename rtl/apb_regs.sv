// ==========================================================================
// apb_regs.sv  APB3 register map and session staging
// ==========================================================================

module apb_regs (
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         core_in_reset,
  input  logic         request_busy,
  output logic         request_start,
  output logic         request_bist,
  output logic [7:0]   request_session,
  output logic         request_aes256,
  output logic         request_enable,
  output logic [255:0] held_key,
  output logic [127:0] held_hash_key,
  output logic [95:0]  held_salt,

  input  logic         status_bist_busy,
  input  logic         status_bist_done,
  input  logic         status_bist_fail,
  input  logic         status_engines_idle,
  input  logic         status_records_open,
  input  logic [31:0]  bist_result,
  input  logic [31:0]  error_count,
  input  logic [31:0]  record_count
);

  // --------------------------------------------------------------------------
  // Address map (word index)
  // --------------------------------------------------------------------------

  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_STATUS      = 10'h001;
  localparam logic [9:0] ADDR_KEY_FIRST   = 10'h004;
  localparam logic [9:0] ADDR_HASH_FIRST  = 10'h00C;
  localparam logic [9:0] ADDR_SALT_FIRST  = 10'h010;
  localparam logic [9:0] ADDR_SALT_LAST   = 10'h012;
  localparam logic [9:0] ADDR_COMMIT      = 10'h014;
  localparam logic [9:0] ADDR_BIST_CTRL   = 10'h018;
  localparam logic [9:0] ADDR_BIST_RESULT = 10'h019;
  localparam logic [9:0] ADDR_ERR_COUNT   = 10'h01C;
  localparam logic [9:0] ADDR_REC_COUNT   = 10'h01D;

  localparam logic [31:0] ID_VALUE = 32'h544C5354;

  // --------------------------------------------------------------------------
  // Transfer phases
  // --------------------------------------------------------------------------

  logic       rst_q;
  logic       pready_q;
  logic       pslverr_q;
  logic [31:0] prdata_q;
  logic [9:0] word;
  logic       respond;
  logic       access;
  logic       write_access;

  // A setup phase seen while reset is still held is lost, so the response
  // is also computed in any selected cycle that has no pready yet. An
  // access started right after reset then waits in its access phase.
  always_ff @(posedge pclk) begin
    rst_q <= rst_n;
  end

  assign word         = apb_paddr[11:2];
  assign respond      = apb_psel && !pready_q;
  assign access       = apb_psel && apb_penable && pready_q;
  assign write_access = access && apb_pwrite && !pslverr_q;

  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata  = prdata_q;

  // --------------------------------------------------------------------------
  // Staging registers
  // --------------------------------------------------------------------------

  logic [31:0] key_word  [8];
  logic [31:0] hash_word [4];
  logic [31:0] salt_word [3];
  logic        staging_write;
  logic        staging_enable;
  logic        staging_clk;

  assign staging_write  = write_access && (word >= ADDR_KEY_FIRST) && (word <= ADDR_SALT_LAST);
  assign staging_enable = staging_write || !rst_q;

  clock_gate u_staging_gate (
    .clk         (pclk),
    .enable      (staging_enable),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!rst_q) begin
      for (int i = 0; i < 8; i++) begin
        key_word[i] <= '0;
      end
      for (int i = 0; i < 4; i++) begin
        hash_word[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        salt_word[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (word == ADDR_KEY_FIRST + 10'(i)) begin
          key_word[i] <= apb_pwdata;
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (word == ADDR_HASH_FIRST + 10'(i)) begin
          hash_word[i] <= apb_pwdata;
        end
      end
      for (int i = 0; i < 3; i++) begin
        if (word == ADDR_SALT_FIRST + 10'(i)) begin
          salt_word[i] <= apb_pwdata;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write checks
  // --------------------------------------------------------------------------

  logic core_refuses;
  logic bist_refused;
  logic write_error;

  assign core_refuses = request_busy || status_bist_busy || core_in_reset;
  assign bist_refused = apb_pwdata[0] && (status_records_open || !status_engines_idle);

  always_comb begin
    write_error = 1'b0;
    if (apb_pwrite && word == ADDR_COMMIT) begin
      write_error = core_refuses;
    end
    if (apb_pwrite && word == ADDR_BIST_CTRL) begin
      write_error = core_refuses || bist_refused;
    end
  end

  // --------------------------------------------------------------------------
  // Commit and BIST requests
  // --------------------------------------------------------------------------

  logic commit_write;
  logic bist_write;
  logic held_clk;

  assign commit_write  = write_access && word == ADDR_COMMIT;
  assign bist_write    = write_access && word == ADDR_BIST_CTRL && apb_pwdata[0];
  assign request_start = commit_write || bist_write;

  always_ff @(posedge pclk) begin
    if (!rst_q) begin
      request_bist <= 1'b0;
    end else if (request_start) begin
      request_bist <= bist_write;
    end
  end

  // The held bank changes only while no request is in flight, and the core
  // samples it only after the request toggle, so it needs no reset.
  clock_gate u_held_gate (
    .clk         (pclk),
    .enable      (commit_write),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    request_session <= apb_pwdata[7:0];
    request_aes256  <= apb_pwdata[8];
    request_enable  <= apb_pwdata[9];
    held_key        <= {key_word[0], key_word[1], key_word[2], key_word[3],
                        key_word[4], key_word[5], key_word[6], key_word[7]};
    held_hash_key   <= {hash_word[0], hash_word[1], hash_word[2], hash_word[3]};
    held_salt       <= {salt_word[0], salt_word[1], salt_word[2]};
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] status_word;
  logic [31:0] read_value;

  assign status_word = {25'b0,
                        status_records_open,
                        status_engines_idle,
                        core_in_reset,
                        status_bist_fail,
                        status_bist_done,
                        status_bist_busy || (request_busy && request_bist),
                        request_busy && !request_bist};

  always_comb begin
    read_value = '0;
    if (word == ADDR_ID) begin
      read_value = ID_VALUE;
    end
    if (word == ADDR_STATUS) begin
      read_value = status_word;
    end
    for (int i = 0; i < 8; i++) begin
      if (word == ADDR_KEY_FIRST + 10'(i)) begin
        read_value = key_word[i];
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (word == ADDR_HASH_FIRST + 10'(i)) begin
        read_value = hash_word[i];
      end
    end
    for (int i = 0; i < 3; i++) begin
      if (word == ADDR_SALT_FIRST + 10'(i)) begin
        read_value = salt_word[i];
      end
    end
    if (word == ADDR_BIST_RESULT) begin
      read_value = bist_result;
    end
    if (word == ADDR_ERR_COUNT) begin
      read_value = error_count;
    end
    if (word == ADDR_REC_COUNT) begin
      read_value = record_count;
    end
  end

  // --------------------------------------------------------------------------
  // Response registers
  // --------------------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (!rst_q) begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end else begin
      pready_q  <= respond;
      pslverr_q <= respond && write_error;
      if (respond && !apb_pwrite) begin
        prdata_q <= read_value;
      end else begin
        prdata_q <= '0;
      end
    end
  end

endmodule
