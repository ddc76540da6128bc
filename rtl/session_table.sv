// ==========================================================================
// session_table.sv  Key, hash key and salt for 256 sessions
// ==========================================================================

module session_table (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         read_enable,
  input  logic [7:0]   read_session,
  output logic [255:0] read_key,
  output logic [127:0] read_hash_key,
  output logic [95:0]  read_salt,
  output logic         read_aes256,
  output logic         read_valid,

  input  logic         write_enable,
  input  logic [7:0]   write_session,
  input  logic [255:0] write_key,
  input  logic [127:0] write_hash_key,
  input  logic [95:0]  write_salt,
  input  logic         write_aes256,

  input  logic         valid_clear,
  input  logic         valid_set,
  input  logic         clear_all,
  output logic [255:0] session_valid,

  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic [3:0]   bist_fail
);

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  // Macro 0 holds key bytes 0..15, macro 1 key bytes 16..31, macro 2 the hash
  // key and macro 3 the salt and key size. Each BIST controller takes the
  // reset through a flop of its own, placed by its macro.

  logic [511:0] write_data;
  logic [511:0] macro_rdata;
  logic [3:0]   macro_busy;
  logic [3:0]   macro_done;

  assign write_data = {write_key, write_hash_key, write_salt, write_aes256, 31'b0};

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic         mem_write;
    logic [7:0]   mem_write_addr;
    logic [127:0] mem_write_data;
    logic         mem_read;
    logic [7:0]   mem_read_addr;
    logic         rst_q;

    always_ff @(posedge clk) begin
      rst_q <= rst_n;
    end

    mbist_march #(.ADDR_WIDTH(8), .DATA_WIDTH(128)) u_bist (
      .clk             (clk),
      .rst_n           (rst_q),
      .start           (bist_start),
      .busy            (macro_busy[m]),
      .done            (macro_done[m]),
      .fail            (bist_fail[m]),
      .func_write      (write_enable),
      .func_write_addr (write_session),
      .func_write_data (write_data[128*(3-m) +: 128]),
      .func_read       (read_enable),
      .func_read_addr  (read_session),
      .mem_write       (mem_write),
      .mem_write_addr  (mem_write_addr),
      .mem_write_data  (mem_write_data),
      .mem_read        (mem_read),
      .mem_read_addr   (mem_read_addr),
      .mem_read_data   (macro_rdata[128*(3-m) +: 128])
    );

    sram_sp_256x128 u_sram (
      .clk   (clk),
      .ce    (mem_write || mem_read),
      .we    (mem_write),
      .addr  (mem_write ? mem_write_addr : mem_read_addr),
      .wdata (mem_write_data),
      .rdata (macro_rdata[128*(3-m) +: 128])
    );
  end

  assign bist_busy = |macro_busy;
  assign bist_done = &macro_done;

  // --------------------------------------------------------------------------
  // Read data register
  // --------------------------------------------------------------------------

  logic       read_pending;
  logic [7:0] read_session_q;
  logic       rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      read_pending   <= 1'b0;
      read_session_q <= '0;
      read_valid     <= 1'b0;
    end else begin
      read_pending <= read_enable && !write_enable && !bist_busy;
      if (read_enable) begin
        read_session_q <= read_session;
      end
      if (read_pending) begin
        read_valid <= session_valid[read_session_q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_key      <= macro_rdata[511:256];
      read_hash_key <= macro_rdata[255:128];
      read_salt     <= macro_rdata[127:32];
      read_aes256   <= macro_rdata[31];
    end
  end

  // --------------------------------------------------------------------------
  // Session valid flops
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      session_valid <= '0;
    end else if (clear_all) begin
      session_valid <= '0;
    end else begin
      if (valid_clear) begin
        session_valid[write_session] <= 1'b0;
      end
      if (valid_set) begin
        session_valid[write_session] <= 1'b1;
      end
    end
  end

endmodule
