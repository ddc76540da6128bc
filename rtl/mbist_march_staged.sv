// ==========================================================================
// mbist_march_staged.sv  March C- with a registered read check
// ==========================================================================

module mbist_march_staged #(
  parameter int ADDR_WIDTH = 8,
  parameter int DATA_WIDTH = 128
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  start,
  output logic                  busy,
  output logic                  done,
  output logic                  fail,

  input  logic                  func_write,
  input  logic [ADDR_WIDTH-1:0] func_write_addr,
  input  logic [DATA_WIDTH-1:0] func_write_data,
  input  logic                  func_read,
  input  logic [ADDR_WIDTH-1:0] func_read_addr,

  output logic                  mem_write,
  output logic [ADDR_WIDTH-1:0] mem_write_addr,
  output logic [DATA_WIDTH-1:0] mem_write_data,
  output logic                  mem_read,
  output logic [ADDR_WIDTH-1:0] mem_read_addr,
  input  logic [DATA_WIDTH-1:0] mem_read_data
);

  localparam logic [ADDR_WIDTH-1:0] LAST_ADDR = {ADDR_WIDTH{1'b1}};
  localparam logic [2:0]            LAST_ELEMENT = 3'd5;

  // ------------------------------------------------------------------------
  // Element sequence
  // ------------------------------------------------------------------------
  // Elements 0 to 5 are: up w0, up (r0, w1), up (r1, w0), down (r0, w1),
  // down (r1, w0), up r0. Phase 0 is the read of a read-write pair.

  logic                  active_q;
  logic [2:0]            element_q;
  logic [ADDR_WIDTH-1:0] address_q;
  logic                  phase_q;

  logic                  element_reads;
  logic                  element_writes;
  logic                  read_value;
  logic                  write_value;
  logic                  going_down;
  logic                  test_read;
  logic                  test_write;
  logic                  step_address;
  logic                  last_address;
  logic [ADDR_WIDTH-1:0] address_up;
  logic [ADDR_WIDTH-1:0] address_down;

  always_comb begin
    element_reads  = element_q != 3'd0;
    element_writes = element_q != LAST_ELEMENT;
    going_down     = (element_q == 3'd3) || (element_q == 3'd4);
    read_value     = (element_q == 3'd2) || (element_q == 3'd4);
    write_value    = (element_q == 3'd1) || (element_q == 3'd3);
  end

  assign test_read    = active_q && element_reads && !phase_q;
  assign test_write   = active_q && element_writes && (phase_q || !element_reads);
  assign step_address = test_write || (test_read && !element_writes);
  assign last_address = going_down ? (address_q == '0) : (address_q == LAST_ADDR);
  assign address_up   = address_q + 1'b1;
  assign address_down = address_q - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q  <= 1'b0;
      element_q <= 3'd0;
      address_q <= '0;
      phase_q   <= 1'b0;
    end else if (start && !active_q) begin
      active_q  <= 1'b1;
      element_q <= 3'd0;
      address_q <= '0;
      phase_q   <= 1'b0;
    end else if (active_q) begin
      if (test_read && element_writes) begin
        phase_q <= 1'b1;
      end

      if (step_address) begin
        phase_q <= 1'b0;
        if (last_address) begin
          if (element_q == LAST_ELEMENT) begin
            active_q <= 1'b0;
          end
          element_q <= element_q + 3'd1;
          address_q <= ((element_q == 3'd2) || (element_q == 3'd3)) ? LAST_ADDR : '0;
        end else begin
          address_q <= going_down ? address_down : address_up;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Read check
  // ------------------------------------------------------------------------
  // The macro output is compared in two steps. Each byte is checked against
  // the expected value and registered, and the byte flags are combined a
  // cycle later. This takes the reduction tree off the derated read, at the
  // cost of one more cycle before done.

  localparam int BYTES = DATA_WIDTH / 8;

  logic                  read_pending_q;
  logic                  check_pending_q;
  logic                  expect_q;
  logic                  finishing_q;
  logic                  checking_q;
  logic [DATA_WIDTH-1:0] difference;
  logic [BYTES-1:0]      byte_mismatch_q;

  assign difference = mem_read_data ^ {DATA_WIDTH{expect_q}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending_q  <= 1'b0;
      check_pending_q <= 1'b0;
      expect_q        <= 1'b0;
      finishing_q     <= 1'b0;
      checking_q      <= 1'b0;
      byte_mismatch_q <= '0;
      fail            <= 1'b0;
      done            <= 1'b0;
    end else begin
      read_pending_q  <= test_read;
      check_pending_q <= read_pending_q;
      expect_q        <= read_value;
      finishing_q     <= active_q && step_address && last_address && (element_q == LAST_ELEMENT);
      checking_q      <= finishing_q;
      for (int b = 0; b < BYTES; b++) begin
        byte_mismatch_q[b] <= |difference[8*b +: 8];
      end

      if (start && !active_q) begin
        fail <= 1'b0;
      end else if (check_pending_q && |byte_mismatch_q) begin
        fail <= 1'b1;
      end

      if (start && !active_q) begin
        done <= 1'b0;
      end else if (checking_q) begin
        done <= 1'b1;
      end
    end
  end

  assign busy = active_q || finishing_q || checking_q;

  // ------------------------------------------------------------------------
  // Pin mux
  // ------------------------------------------------------------------------

  assign mem_write      = busy ? test_write : func_write;
  assign mem_write_addr = busy ? address_q : func_write_addr;
  assign mem_write_data = busy ? {DATA_WIDTH{write_value}} : func_write_data;
  assign mem_read       = busy ? test_read : func_read;
  assign mem_read_addr  = busy ? address_q : func_read_addr;

endmodule
