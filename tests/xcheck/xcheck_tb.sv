// ==========================================================================
// xcheck_tb.sv  Unknown values on tlstx_top control outputs
// ==========================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_NS      = 0.678;
  localparam real PCLK_NS     = 10.0;
  localparam real RESET_NS    = 8.0 * PCLK_NS;
  localparam int  IDLE_CYCLES = 600;
  localparam int  WAIT_LIMIT  = 20000;

  localparam bit [11:0] ADDR_STATUS = 12'h004;
  localparam bit [11:0] ADDR_KEY0   = 12'h010;
  localparam bit [11:0] ADDR_HKEY0  = 12'h030;
  localparam bit [11:0] ADDR_SALT0  = 12'h040;
  localparam bit [11:0] ADDR_COMMIT = 12'h050;

  // ========================================================================
  // Design
  // ========================================================================

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic [71:0]  scan_in;
  wire  [71:0]  scan_out;

  logic [127:0] pt_tdata  [4];
  logic [15:0]  pt_tkeep  [4];
  logic         pt_tlast  [4];
  logic         pt_tvalid [4];
  wire          pt_tready [4];
  wire  [127:0] ct_tdata  [4];
  wire  [15:0]  ct_tkeep  [4];
  wire          ct_tlast  [4];
  wire  [24:0]  ct_tuser  [4];
  wire          ct_tvalid [4];
  logic         ct_tready [4];

  logic         rd_valid;
  wire          rd_ready;
  logic [63:0]  rd_data;
  logic         sd_valid [4];
  wire          sd_ready [4];
  logic [95:0]  sd_data  [4];

  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  tlstx_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .pt0_tdata   (pt_tdata[0]),
    .pt0_tkeep   (pt_tkeep[0]),
    .pt0_tlast   (pt_tlast[0]),
    .pt0_tvalid  (pt_tvalid[0]),
    .pt0_tready  (pt_tready[0]),
    .pt1_tdata   (pt_tdata[1]),
    .pt1_tkeep   (pt_tkeep[1]),
    .pt1_tlast   (pt_tlast[1]),
    .pt1_tvalid  (pt_tvalid[1]),
    .pt1_tready  (pt_tready[1]),
    .pt2_tdata   (pt_tdata[2]),
    .pt2_tkeep   (pt_tkeep[2]),
    .pt2_tlast   (pt_tlast[2]),
    .pt2_tvalid  (pt_tvalid[2]),
    .pt2_tready  (pt_tready[2]),
    .pt3_tdata   (pt_tdata[3]),
    .pt3_tkeep   (pt_tkeep[3]),
    .pt3_tlast   (pt_tlast[3]),
    .pt3_tvalid  (pt_tvalid[3]),
    .pt3_tready  (pt_tready[3]),
    .ct0_tdata   (ct_tdata[0]),
    .ct0_tkeep   (ct_tkeep[0]),
    .ct0_tlast   (ct_tlast[0]),
    .ct0_tuser   (ct_tuser[0]),
    .ct0_tvalid  (ct_tvalid[0]),
    .ct0_tready  (ct_tready[0]),
    .ct1_tdata   (ct_tdata[1]),
    .ct1_tkeep   (ct_tkeep[1]),
    .ct1_tlast   (ct_tlast[1]),
    .ct1_tuser   (ct_tuser[1]),
    .ct1_tvalid  (ct_tvalid[1]),
    .ct1_tready  (ct_tready[1]),
    .ct2_tdata   (ct_tdata[2]),
    .ct2_tkeep   (ct_tkeep[2]),
    .ct2_tlast   (ct_tlast[2]),
    .ct2_tuser   (ct_tuser[2]),
    .ct2_tvalid  (ct_tvalid[2]),
    .ct2_tready  (ct_tready[2]),
    .ct3_tdata   (ct_tdata[3]),
    .ct3_tkeep   (ct_tkeep[3]),
    .ct3_tlast   (ct_tlast[3]),
    .ct3_tuser   (ct_tuser[3]),
    .ct3_tvalid  (ct_tvalid[3]),
    .ct3_tready  (ct_tready[3]),
    .rd_valid    (rd_valid),
    .rd_ready    (rd_ready),
    .rd_data     (rd_data),
    .sd0_valid   (sd_valid[0]),
    .sd0_ready   (sd_ready[0]),
    .sd0_data    (sd_data[0]),
    .sd1_valid   (sd_valid[1]),
    .sd1_ready   (sd_ready[1]),
    .sd1_data    (sd_data[1]),
    .sd2_valid   (sd_valid[2]),
    .sd2_ready   (sd_ready[2]),
    .sd2_data    (sd_data[2]),
    .sd3_valid   (sd_valid[3]),
    .sd3_ready   (sd_ready[3]),
    .sd3_data    (sd_data[3]),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // ========================================================================
  // Clocks
  // ========================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(3.1);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // ========================================================================
  // Output checks
  // ========================================================================

  bit checking;
  int unknown_count;

  function automatic void report(string name, logic [127:0] value, bit unknown);
    if (!unknown)
      return;
    unknown_count++;
    if (unknown_count <= 20)
      $display("xcheck: %0.3f ns: %s is unknown (%0h)", $realtime, name, value);
  endfunction

  // Sampled half a period after each edge, away from the inputs' changes
  always @(negedge clk) begin
    if (checking) begin
      report("rd_ready", rd_ready, $isunknown(rd_ready));
      report("scan_out", scan_out, $isunknown(scan_out));
      for (int e = 0; e < 4; e++) begin
        report($sformatf("sd%0d_ready", e), sd_ready[e], $isunknown(sd_ready[e]));
        report($sformatf("pt%0d_tready", e), pt_tready[e], $isunknown(pt_tready[e]));
        report($sformatf("ct%0d_tvalid", e), ct_tvalid[e], $isunknown(ct_tvalid[e]));
        report($sformatf("ct%0d_tlast", e), ct_tlast[e], $isunknown(ct_tlast[e]));
        report($sformatf("ct%0d_tuser", e), ct_tuser[e], $isunknown(ct_tuser[e]));
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      report("apb_pready", apb_pready, $isunknown(apb_pready));
      report("apb_pslverr", apb_pslverr, $isunknown(apb_pslverr));
    end
  end

  // ========================================================================
  // APB master
  // ========================================================================

  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata);
    int waited;
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 100);
    if (apb_pready !== 1'b1)
      $error("xcheck: APB access to 0x%03x never completed", address);
    if (apb_pslverr === 1'b1)
      $error("xcheck: APB access to 0x%03x got PSLVERR", address);
    rdata = apb_prdata;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    apb_transfer(1'b1, address, data, unused);
  endtask

  task automatic wait_status_clear(input int bit_index, input string what);
    bit [31:0] status;
    for (int i = 0; i < 200; i++) begin
      apb_transfer(1'b0, ADDR_STATUS, 0, status);
      if (status[bit_index] === 1'b0)
        return;
    end
    $error("xcheck: STATUS bit %0d (%s) never cleared", bit_index, what);
  endtask

  // ========================================================================
  // Traffic
  // ========================================================================

  // One record of 100 bytes in two segments on engines 0 and 1
  localparam bit [7:0]  SLOT    = 8'd3;
  localparam bit [7:0]  SESSION = 8'd1;
  localparam bit [31:0] SEQ     = 32'h0000_1234;

  int ct_beats [4];

  always @(posedge clk) begin
    for (int e = 0; e < 4; e++)
      if (checking && ct_tvalid[e] === 1'b1 && ct_tready[e])
        ct_beats[e]++;
  end

  task automatic send_descriptor(int engine, int offset, int length, bit eor);
    sd_valid[engine] <= 1'b1;
    sd_data[engine]  <= {eor, 1'b0, 16'b0, SEQ, 15'(length), 15'(offset), SESSION, SLOT};
    do
      @(posedge clk);
    while (sd_ready[engine] !== 1'b1);
    sd_valid[engine] <= 1'b0;
  endtask

  task automatic send_plaintext(int engine, int length);
    for (int k = 0; k < (length + 15) / 16; k++) begin
      pt_tvalid[engine] <= 1'b1;
      pt_tdata[engine]  <= {4{32'(k + 16 * engine) ^ 32'h5a5a_a5a5}};
      pt_tkeep[engine]  <= (length - 16 * k >= 16) ? 16'hffff : 16'((1 << (length - 16 * k)) - 1);
      pt_tlast[engine]  <= (k == (length + 15) / 16 - 1);
      do
        @(posedge clk);
      while (pt_tready[engine] !== 1'b1);
    end
    pt_tvalid[engine] <= 1'b0;
  endtask

  task automatic run_traffic();
    for (int i = 0; i < 4; i++)
      apb_write(ADDR_KEY0 + 12'(4 * i), 32'h0001_0203 + 32'h0404_0404 * i);
    for (int i = 0; i < 4; i++)
      apb_write(ADDR_HKEY0 + 12'(4 * i), 32'h6644_2211 ^ i);
    for (int i = 0; i < 3; i++)
      apb_write(ADDR_SALT0 + 12'(4 * i), 32'hcafe_0000 + i);
    apb_write(ADDR_COMMIT, {22'b0, 1'b1, 1'b0, SESSION});
    wait_status_clear(0, "commit_busy");

    @(posedge clk);
    rd_valid <= 1'b1;
    rd_data  <= {SEQ, 1'b0, 15'd100, SESSION, SLOT};
    do
      @(posedge clk);
    while (rd_ready !== 1'b1);
    rd_valid <= 1'b0;

    fork
      begin
        send_descriptor(0, 0, 60, 1'b0);
        send_descriptor(1, 60, 40, 1'b1);
      end
      send_plaintext(0, 60);
      send_plaintext(1, 40);
    join

    for (int i = 0; i < WAIT_LIMIT && !(ct_beats[0] >= 4 && ct_beats[1] >= 4); i++)
      @(posedge clk);
    if (ct_beats[0] != 4 || ct_beats[1] != 4)
      $error("xcheck: traffic ended with %0d and %0d beats on ct0 and ct1, expected 4 and 4",
             ct_beats[0], ct_beats[1]);
  endtask

  // ========================================================================
  // Sequence
  // ========================================================================

  initial begin
    rst_n       = 1'b0;
    presetn     = 1'b0;
    scan_in     = '0;
    rd_valid    = 1'b0;
    rd_data     = '0;
    apb_paddr   = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_pwdata  = '0;
    checking    = 1'b0;
    unknown_count = 0;
    for (int e = 0; e < 4; e++) begin
      pt_tdata[e]  = '0;
      pt_tkeep[e]  = '0;
      pt_tlast[e]  = 1'b0;
      pt_tvalid[e] = 1'b0;
      ct_tready[e] = 1'b1;
      sd_valid[e]  = 1'b0;
      sd_data[e]   = '0;
      ct_beats[e]  = 0;
    end

    // both resets for their minimum length, then idle
    #(RESET_NS);
    @(posedge clk);
    rst_n    <= 1'b1;
    presetn  <= 1'b1;
    checking <= 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("xcheck: %0d idle cycles checked, %0d unknown samples", IDLE_CYCLES, unknown_count);

    run_traffic();
    repeat (IDLE_CYCLES) @(posedge clk);
    checking = 1'b0;

    if (unknown_count > 0) begin
      $error("xcheck: %0d unknown samples on control outputs", unknown_count);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  initial begin
    #(200000.0);
    $error("xcheck: watchdog at 200 us");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
