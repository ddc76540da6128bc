// ==========================================================================
// stream_pipe.sv  Registered valid/ready stage with skid entry
// ==========================================================================

module stream_pipe #(
  parameter int WIDTH  = 128,
  parameter int LINGER = 3
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             idle
);

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  // The main entry drives the output. A beat that arrives while the output
  // is stalled waits in the skid entry, and in_ready is a flop, so neither
  // ready crosses the stage in one cycle.

  logic             main_valid;
  logic             skid_valid;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             give;
  logic             main_free;
  logic             skid_valid_next;

  assign take      = in_valid && in_ready;
  assign give      = main_valid && out_ready;
  assign main_free = !main_valid || out_ready;

  always_comb begin
    skid_valid_next = skid_valid;
    if (main_free) begin
      skid_valid_next = 1'b0;
    end else if (take) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      in_ready   <= !skid_valid_next;
      if (main_free) begin
        main_valid <= skid_valid || take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      if (skid_valid) begin
        main_data <= skid_data;
      end else begin
        main_data <= in_data;
      end
    end
    if (!main_free && take) begin
      skid_data <= in_data;
    end
  end

  assign out_valid = main_valid;
  assign out_data  = main_data;

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------
  // The receiver reports its own idle through a register or two, so the
  // stage stays busy for LINGER cycles after its last beat leaves. A message
  // then never falls between two idle reports.

  logic [$clog2(LINGER+1)-1:0] linger_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      linger_count <= '0;
    end else if (give) begin
      linger_count <= LINGER[$clog2(LINGER+1)-1:0];
    end else if (linger_count != '0) begin
      linger_count <= linger_count - 1'b1;
    end
  end

  assign idle = !main_valid && !skid_valid && linger_count == '0;

endmodule
