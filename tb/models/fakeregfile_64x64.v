// ==========================================================================
// fakeregfile_64x64.v  Simulation model of the 64x64 register file
// ==========================================================================

module fakeregfile_64x64 (
  input             wclk,
  input             rclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:63];

  // Injected fault
  // +stuck_cell lists parts of instance paths, separated by commas (for
  // example u_engine1.u_fifo1), or is all. Bit 0 of the last word
  // of every macro it names reads 1, whatever was written.
  reg stuck;

  function automatic bit path_has(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  initial begin : pick_fault
    string list;
    string name;
    string path;
    int    start;
    stuck = 1'b0;
    name  = $sformatf("%m");
    path  = "";
    // netlist names are escaped, so backslashes and spaces are dropped
    for (int i = 0; i < name.len(); i++)
      if (name[i] != "\\" && name[i] != " ")
        path = {path, name.substr(i, i)};
    if ($value$plusargs("stuck_cell=%s", list)) begin
      start = 0;
      for (int i = 0; i <= list.len(); i++)
        if (i == list.len() || list[i] == ",") begin
          if (i > start && (list.substr(start, i - 1) == "all" || path_has(path, list.substr(start, i - 1))))
            stuck = 1'b1;
          start = i + 1;
        end
    end
  end

  // Masked write, read of the old word on a same-address collision
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in] | {63'b0, stuck && raddr_in == 6'h3f};
  end

  // Same-word collision check
  // The keystream FIFO reads a word no earlier than the cycle after its
  // write (specification section 3.4), and March C- never reads and writes
  // in one cycle, so a read of the word being written is flagged. Checking
  // starts once ren_in has been low for 32 cycles, as it is in every reset,
  // so that a random start is not judged.
  integer quiet_cycles;

  initial quiet_cycles = 0;

  always @(posedge rclk) begin
    if (quiet_cycles < 32)
      quiet_cycles <= (ren_in === 1'b0) ? quiet_cycles + 1 : 0;
    else if (wen_in === 1'b1 && ren_in === 1'b1 && waddr_in === raddr_in)
      $error("word %0d read in the cycle it is written", raddr_in);
  end

endmodule
