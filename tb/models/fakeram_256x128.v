// ==========================================================================
// fakeram_256x128.v  Simulation model of the 256x128 single-port macro
// ==========================================================================

module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];

  // Injected fault
  // +stuck_cell lists parts of instance paths, separated by commas (for
  // example u_key_power.g_power[8]), or is all. Bit 0 of the last word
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

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in] | {127'b0, stuck && addr_in == 8'hff};
  end

endmodule
