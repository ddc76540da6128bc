// ==========================================================================
// descriptor_stage.sv  Port register for the record descriptor
// ==========================================================================

module descriptor_stage #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Single entry
  // --------------------------------------------------------------------------
  // The port may only be ready once the previous descriptor has finished in
  // the receiver, so in_ready is raised from the receiver's own ready flop
  // and only while the entry is empty. The entry loads in every ready cycle,
  // which keeps in_valid off the data enables.

  logic take;
  logic give;

  assign take = in_valid && in_ready;
  assign give = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      out_valid <= 1'b0;
      in_ready  <= 1'b0;
    end else begin
      if (take) begin
        out_valid <= 1'b1;
      end else if (give) begin
        out_valid <= 1'b0;
      end
      in_ready <= !hold && !take && !out_valid && out_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready) begin
      out_data <= in_data;
    end
  end

endmodule
