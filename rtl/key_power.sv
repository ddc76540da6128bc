// ==========================================================================
// key_power.sv  Commit sequencer and hash key power tables
// ==========================================================================

module key_power (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          command_valid,
  input  logic [7:0]    command_session,
  input  logic          command_enable,
  input  logic [127:0]  command_hash_key,
  output logic          command_done,

  output logic          power_busy,
  input  logic          combiner_hold,

  output logic          table_write,
  output logic [7:0]    table_session,
  output logic          valid_clear,
  output logic          valid_set,

  input  logic          power_read,
  input  logic [7:0]    power_read_session,
  output logic [1279:0] power_rdata,

  input  logic          bist_start,
  output logic          bist_busy,
  output logic          bist_done,
  output logic [9:0]    bist_fail
);

  // --------------------------------------------------------------------------
  // GF(2^128) squaring
  // --------------------------------------------------------------------------
  // Block bit 127 is the coefficient of x^0. Squaring spreads coefficient i to
  // 2i, and the upper half folds back through x^128 = 1 + x + x^2 + x^7.

  function automatic logic [127:0] gf_square(input logic [127:0] value);
    logic [254:0] wide;
    logic [127:0] result;
    wide = '0;
    for (int i = 0; i < 128; i++) begin
      wide[2*i] = value[127-i];
    end
    for (int j = 254; j >= 128; j--) begin
      wide[j-128] = wide[j-128] ^ wide[j];
      wide[j-127] = wide[j-127] ^ wide[j];
      wide[j-126] = wide[j-126] ^ wide[j];
      wide[j-121] = wide[j-121] ^ wide[j];
    end
    for (int i = 0; i < 128; i++) begin
      result[127-i] = wide[i];
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Commit sequence
  // --------------------------------------------------------------------------
  // A commit takes priority over new reads. It waits only for a combiner
  // operation that already holds power table data, then clears the valid
  // flop, writes the session table with power 0 and one power a cycle after.

  logic         pending;
  logic         active;
  logic [3:0]   step;
  logic         enable_q;
  logic [127:0] power_value;
  logic         start;
  logic         rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign start        = pending && !active && !combiner_hold;
  assign power_busy   = pending || active;
  assign table_write  = active && step == 4'd0;
  assign valid_clear  = start;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      pending       <= 1'b0;
      active        <= 1'b0;
      step          <= '0;
      enable_q      <= 1'b0;
      table_session <= '0;
      valid_set     <= 1'b0;
      command_done  <= 1'b0;
    end else begin
      valid_set    <= 1'b0;
      command_done <= 1'b0;
      if (command_valid) begin
        pending       <= 1'b1;
        table_session <= command_session;
        enable_q      <= command_enable;
      end
      if (start) begin
        pending <= 1'b0;
        active  <= 1'b1;
        step    <= '0;
      end
      if (active) begin
        step <= step + 4'd1;
        if (step == 4'd9) begin
          active       <= 1'b0;
          valid_set    <= enable_q;
          command_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      power_value <= command_hash_key;
    end else if (active) begin
      power_value <= gf_square(power_value);
    end
  end

  // --------------------------------------------------------------------------
  // Power tables
  // --------------------------------------------------------------------------
  // The ten tables span much of the column, so each BIST controller takes
  // the reset through a flop of its own.

  logic [9:0] macro_busy;
  logic [9:0] macro_done;

  for (genvar k = 0; k < 10; k++) begin : g_power
    logic         mem_write;
    logic [7:0]   mem_write_addr;
    logic [127:0] mem_write_data;
    logic         mem_read;
    logic [7:0]   mem_read_addr;
    logic         rst_q;

    always_ff @(posedge clk) begin
      rst_q <= rst_n;
    end

    mbist_march_staged #(.ADDR_WIDTH(8), .DATA_WIDTH(128)) u_bist (
      .clk             (clk),
      .rst_n           (rst_q),
      .start           (bist_start),
      .busy            (macro_busy[k]),
      .done            (macro_done[k]),
      .fail            (bist_fail[k]),
      .func_write      (active && step == 4'(k)),
      .func_write_addr (table_session),
      .func_write_data (power_value),
      .func_read       (power_read),
      .func_read_addr  (power_read_session),
      .mem_write       (mem_write),
      .mem_write_addr  (mem_write_addr),
      .mem_write_data  (mem_write_data),
      .mem_read        (mem_read),
      .mem_read_addr   (mem_read_addr),
      .mem_read_data   (power_rdata[128*k +: 128])
    );

    sram_sp_256x128 u_sram (
      .clk   (clk),
      .ce    (mem_write || mem_read),
      .we    (mem_write),
      .addr  (mem_write ? mem_write_addr : mem_read_addr),
      .wdata (mem_write_data),
      .rdata (power_rdata[128*k +: 128])
    );
  end

  assign bist_busy = |macro_busy;
  assign bist_done = &macro_done;

endmodule
