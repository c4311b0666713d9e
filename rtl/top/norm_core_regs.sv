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

  logic                    req_sync;
  logic                    start;
  logic                    busy;
  logic                    step1;
  logic                    step2;
  logic [7:0]              addr_q;
  logic                    write_q;
  logic [7:0]              wdata_q;
  logic [SOURCES-1:0]      counter_select;
  logic                    read_low;
  logic                    read_high;
  logic                    read_force;
  logic                    read_ready;
  logic                    write_force;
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
      ack <= 1'b0;
    end else begin
      step1 <= start;
      step2 <= step1;
      if (start)
        busy <= 1'b1;
      else if (step2)
        busy <= 1'b0;
      if (step2)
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

  // counter select, one cycle
  always_comb begin
    selected = '0;
    for (int i = 0; i < SOURCES; i++)
      selected = selected | (counts[i*COUNTER_BITS +: COUNTER_BITS] & {COUNTER_BITS{counter_select[i]}});
  end

  always_ff @(posedge core_clk) begin
    if (step2) begin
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
    end else if (step2) begin
      if (write_force)
        clock_force <= wdata_q;
      if (read_low)
        snapshot_high <= selected[47:32];
    end
  end

endmodule
