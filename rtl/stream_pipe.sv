// ==========================================================================
// stream_pipe.sv  Two-entry valid/ready stage for long wires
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
  // Either side may be far away, so neither in_valid nor out_ready reaches a
  // data enable. The entry at the write pointer loads in every ready cycle,
  // whether or not a beat arrives, and the output is selected by the read
  // pointer. The two handshakes only move the pointers and the count.

  logic             take;
  logic             give;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic [WIDTH-1:0] entry_data [2];

  assign take = in_valid && in_ready;
  assign give = out_valid && out_ready;

  always_comb begin
    count_next = count;
    if (take && !give) begin
      count_next = count + 2'd1;
    end else if (give && !take) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= '0;
      out_valid     <= 1'b0;
      in_ready      <= 1'b0;
    end else begin
      count     <= count_next;
      out_valid <= count_next != 2'd0;
      in_ready  <= count_next != 2'd2;
      if (take) begin
        write_pointer <= !write_pointer;
      end
      if (give) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // in_ready is 1 only while the entry at the write pointer is free
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (in_ready && write_pointer == 1'(i)) begin
        entry_data[i] <= in_data;
      end
    end
  end

  assign out_data = read_pointer ? entry_data[1] : entry_data[0];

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

  assign idle = count == 2'd0 && linger_count == '0;

endmodule
