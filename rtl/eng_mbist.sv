// ==========================================================================
// eng_mbist.sv  Memory test of the four engine macros
// ==========================================================================

module eng_mbist (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic [3:0]   bist_fail,

  // keystream FIFO, functional side
  input  logic         fifo_wen,
  input  logic [5:0]   fifo_waddr,
  input  logic [127:0] fifo_wdata,
  input  logic         fifo_ren,
  input  logic [5:0]   fifo_raddr,

  // park buffer banks, functional side
  input  logic         park0_ce,
  input  logic         park0_we,
  input  logic [7:0]   park0_addr,
  input  logic [127:0] park0_wdata,
  input  logic         park1_ce,
  input  logic         park1_we,
  input  logic [7:0]   park1_addr,
  input  logic [127:0] park1_wdata,

  // macro pins
  output logic         fifo0_wen,
  output logic [5:0]   fifo0_waddr,
  output logic [63:0]  fifo0_wdata,
  output logic         fifo0_ren,
  output logic [5:0]   fifo0_raddr,
  input  logic [63:0]  fifo0_rdata,
  output logic         fifo1_wen,
  output logic [5:0]   fifo1_waddr,
  output logic [63:0]  fifo1_wdata,
  output logic         fifo1_ren,
  output logic [5:0]   fifo1_raddr,
  input  logic [63:0]  fifo1_rdata,
  output logic         park0_mem_ce,
  output logic         park0_mem_we,
  output logic [7:0]   park0_mem_addr,
  output logic [127:0] park0_mem_wdata,
  input  logic [127:0] park0_rdata,
  output logic         park1_mem_ce,
  output logic         park1_mem_we,
  output logic [7:0]   park1_mem_addr,
  output logic [127:0] park1_mem_wdata,
  input  logic [127:0] park1_rdata
);

  logic [3:0] busy;
  logic [3:0] done;

  // ------------------------------------------------------------------------
  // Keystream FIFO halves
  // ------------------------------------------------------------------------

  mbist_march #(
    .ADDR_WIDTH (6),
    .DATA_WIDTH (64)
  ) u_march_fifo0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (bist_start),
    .busy            (busy[0]),
    .done            (done[0]),
    .fail            (bist_fail[0]),
    .func_write      (fifo_wen),
    .func_write_addr (fifo_waddr),
    .func_write_data (fifo_wdata[127:64]),
    .func_read       (fifo_ren),
    .func_read_addr  (fifo_raddr),
    .mem_write       (fifo0_wen),
    .mem_write_addr  (fifo0_waddr),
    .mem_write_data  (fifo0_wdata),
    .mem_read        (fifo0_ren),
    .mem_read_addr   (fifo0_raddr),
    .mem_read_data   (fifo0_rdata)
  );

  mbist_march #(
    .ADDR_WIDTH (6),
    .DATA_WIDTH (64)
  ) u_march_fifo1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (bist_start),
    .busy            (busy[1]),
    .done            (done[1]),
    .fail            (bist_fail[1]),
    .func_write      (fifo_wen),
    .func_write_addr (fifo_waddr),
    .func_write_data (fifo_wdata[63:0]),
    .func_read       (fifo_ren),
    .func_read_addr  (fifo_raddr),
    .mem_write       (fifo1_wen),
    .mem_write_addr  (fifo1_waddr),
    .mem_write_data  (fifo1_wdata),
    .mem_read        (fifo1_ren),
    .mem_read_addr   (fifo1_raddr),
    .mem_read_data   (fifo1_rdata)
  );

  // ------------------------------------------------------------------------
  // Park buffer banks
  // ------------------------------------------------------------------------
  // Single-port macros: the functional side gives one address for both read
  // and write, and the test addresses both alike, so the write address is
  // the macro address.

  logic       park0_write;
  logic       park0_read;
  logic [7:0] park0_read_addr;
  logic       park1_write;
  logic       park1_read;
  logic [7:0] park1_read_addr;

  mbist_march #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (128)
  ) u_march_park0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (bist_start),
    .busy            (busy[2]),
    .done            (done[2]),
    .fail            (bist_fail[2]),
    .func_write      (park0_ce && park0_we),
    .func_write_addr (park0_addr),
    .func_write_data (park0_wdata),
    .func_read       (park0_ce && !park0_we),
    .func_read_addr  (park0_addr),
    .mem_write       (park0_write),
    .mem_write_addr  (park0_mem_addr),
    .mem_write_data  (park0_mem_wdata),
    .mem_read        (park0_read),
    .mem_read_addr   (park0_read_addr),
    .mem_read_data   (park0_rdata)
  );

  mbist_march #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (128)
  ) u_march_park1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (bist_start),
    .busy            (busy[3]),
    .done            (done[3]),
    .fail            (bist_fail[3]),
    .func_write      (park1_ce && park1_we),
    .func_write_addr (park1_addr),
    .func_write_data (park1_wdata),
    .func_read       (park1_ce && !park1_we),
    .func_read_addr  (park1_addr),
    .mem_write       (park1_write),
    .mem_write_addr  (park1_mem_addr),
    .mem_write_data  (park1_mem_wdata),
    .mem_read        (park1_read),
    .mem_read_addr   (park1_read_addr),
    .mem_read_data   (park1_rdata)
  );

  assign park0_mem_ce = park0_write || park0_read;
  assign park0_mem_we = park0_write;
  assign park1_mem_ce = park1_write || park1_read;
  assign park1_mem_we = park1_write;

  // ------------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------------

  assign bist_busy = |busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
    end else begin
      bist_done <= &done;
    end
  end

endmodule
