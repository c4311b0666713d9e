module norm_event_queue
  import norm_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         in_valid,
  input  logic [124:0] in_data,
  output logic [124:0] ev_tdata,
  output logic         ev_tvalid,
  input  logic         ev_tready,
  output logic [3:0]   level
);

  // The output register is the oldest entry, and the other entries wait in a
  // ring of EVENT_QUEUE_DEPTH - 1 words behind it.
  localparam int RING = EVENT_QUEUE_DEPTH - 1;

  logic [124:0] ring [RING];
  logic [2:0]   read_pointer;
  logic [2:0]   write_pointer;
  logic [2:0]   ring_count;
  logic         pop;
  logic         ring_empty;
  logic         load_output;
  logic         ring_write;
  logic         ring_read;

  assign pop = ev_tvalid & ev_tready;
  assign ring_empty = ring_count == 3'd0;
  assign load_output = !ev_tvalid || pop;
  assign ring_read = load_output & ~ring_empty;
  assign ring_write = in_valid & ~(load_output & ring_empty);

  // output register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      ev_tvalid <= 1'b0;
    else if (load_output)
      ev_tvalid <= in_valid | ~ring_empty;
  end

  always_ff @(posedge core_clk) begin
    if (ring_read)
      ev_tdata <= ring[read_pointer];
    else if (load_output && in_valid)
      ev_tdata <= in_data;
  end

  // ring
  always_ff @(posedge core_clk) begin
    if (ring_write)
      ring[write_pointer] <= in_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      ring_count <= 3'd0;
    end else begin
      if (ring_read)
        read_pointer <= (read_pointer == 3'(RING - 1)) ? 3'd0 : read_pointer + 3'd1;
      if (ring_write)
        write_pointer <= (write_pointer == 3'(RING - 1)) ? 3'd0 : write_pointer + 3'd1;
      ring_count <= ring_count + 3'(ring_write) - 3'(ring_read);
    end
  end

  assign level = 4'(ev_tvalid) + 4'(ring_count);

endmodule
