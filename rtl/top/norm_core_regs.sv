module norm_core_regs
  import norm_pkg::*;
(
  input  logic                                   core_clk,
  input  logic                                   core_rst_n,
  input  logic                                   link_rst_n,

  input  logic                                   req,
  input  logic [7:0]                             addr,
  input  logic                                   write,
  input  logic [7:0]                             wdata,
  output logic                                   ack,
  output logic [31:0]                            rdata,

  output logic [LANES-1:0]                       clock_force,
  input  logic [LANES-1:0]                       lane_up,
  input  logic [LANES*COUNTERS*COUNTER_BITS-1:0] counts
);

  localparam int SOURCES = LANES * COUNTERS;
  localparam int COLUMNS = LANES / 2;
  localparam int COLUMN_SOURCES = 2 * COUNTERS;

  logic                    req_sync;
  logic                    start;
  logic                    busy;
  logic                    step1;
  logic                    step2;
  logic                    step3;
  logic [7:0]              addr_q;
  logic                    write_q;
  logic [7:0]              wdata_q;
  logic [SOURCES-1:0]      counter_select;
  logic                    read_low;
  logic                    read_high;
  logic                    read_force;
  logic                    read_ready;
  logic                    write_force;
  logic [COLUMNS-1:0][COUNTER_BITS-1:0] column_selected;
  logic [COLUMNS-1:0][COUNTER_BITS-1:0] column_selected_q;
  logic [COUNTER_BITS-1:0] selected;
  logic [15:0]             snapshot_high;

  norm_sync2 u_req_sync (
    .clk(core_clk),
    .rst_n(link_rst_n),
    .d(req),
    .q(req_sync)
  );

  // request and acknowledge
  assign start = req_sync & !ack & !busy;

  always_ff @(posedge core_clk) begin
    if (!link_rst_n) begin
      busy <= 1'b0;
      step1 <= 1'b0;
      step2 <= 1'b0;
      step3 <= 1'b0;
      ack <= 1'b0;
    end else begin
      step1 <= start;
      step2 <= step1;
      step3 <= step2;
      if (start)
        busy <= 1'b1;
      else if (step3)
        busy <= 1'b0;
      if (step3)
        ack <= 1'b1;
      else if (!req_sync)
        ack <= 1'b0;
    end
  end

  // the fabric side holds these while req is high
  always_ff @(posedge core_clk) begin
    if (start) begin
      addr_q <= addr;
      write_q <= write;
      wdata_q <= wdata;
    end
  end

  // decode, one cycle
  always_ff @(posedge core_clk) begin
    if (step1) begin
      for (int i = 0; i < SOURCES; i++)
        counter_select[i] <= addr_q[7] && !write_q && !addr_q[0] && addr_q[6:1] == 6'((i / COUNTERS) * 8 + i % COUNTERS);
      read_low <= addr_q[7] && !write_q && !addr_q[0];
      read_high <= addr_q[7] && !write_q && addr_q[0];
      read_force <= !addr_q[7] && addr_q[3:0] == 4'd8;
      read_ready <= !addr_q[7] && addr_q[3:0] == 4'd9;
      write_force <= !addr_q[7] && addr_q[3:0] == 4'd8 && write_q;
    end
  end

  // counter select, first within each column of two lanes, then across the columns
  // The counters of a column sit in the band above it, so the register stage between the two
  // halves keeps the readout within a cycle across the width of the die.
  always_comb begin
    column_selected = '0;
    for (int i = 0; i < SOURCES; i++)
      column_selected[i / COLUMN_SOURCES] = column_selected[i / COLUMN_SOURCES]
        | (counts[i*COUNTER_BITS +: COUNTER_BITS] & {COUNTER_BITS{counter_select[i]}});
  end

  always_ff @(posedge core_clk) begin
    if (step2)
      column_selected_q <= column_selected;
  end

  always_comb begin
    selected = '0;
    for (int column = 0; column < COLUMNS; column++)
      selected = selected | column_selected_q[column];
  end

  always_ff @(posedge core_clk) begin
    if (step3) begin
      if (read_low)
        rdata <= selected[31:0];
      else if (read_high)
        rdata <= {16'h0000, snapshot_high};
      else if (read_force)
        rdata <= {{(32 - LANES){1'b0}}, clock_force};
      else if (read_ready)
        rdata <= {{(32 - LANES){1'b0}}, lane_up};
      else
        rdata <= '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clock_force <= '0;
      snapshot_high <= '0;
    end else if (step3) begin
      if (write_force)
        clock_force <= wdata_q;
      if (read_low)
        snapshot_high <= selected[47:32];
    end
  end

endmodule
