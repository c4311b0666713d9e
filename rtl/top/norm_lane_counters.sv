module norm_lane_counters
  import norm_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            clock_runs,
  input  logic [COUNTERS-1:0]             strobe,
  output logic [COUNTERS*COUNTER_BITS-1:0] counts
);

  logic [COUNTERS-1:0] strobe_q;

  // a strobe lasts one lane clock edge, so a stopped lane is not counted twice
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      strobe_q <= '0;
    else
      strobe_q <= strobe & {COUNTERS{clock_runs}};
  end

  // the reset is folded into the enable, so that synthesis puts each counter behind a clock gate
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    always_ff @(posedge core_clk) begin
      if (!core_rst_n || strobe_q[c])
        counts[c*COUNTER_BITS +: COUNTER_BITS] <= core_rst_n ? counts[c*COUNTER_BITS +: COUNTER_BITS] + 1'b1 : '0;
    end
  end

endmodule
