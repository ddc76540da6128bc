// ==========================================================================
// reg_stage.sv  Register stage for long one-way signals
// ==========================================================================

module reg_stage #(
  parameter int WIDTH       = 1,
  parameter int RESET_WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The low RESET_WIDTH bits are control and clear in reset. The rest is
  // data qualified by them and has no reset.
  always_ff @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (i < RESET_WIDTH && !rst_n) begin
        q[i] <= 1'b0;
      end else begin
        q[i] <= d[i];
      end
    end
  end

endmodule
