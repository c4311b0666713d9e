module norm_lane_clock (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic slice_holds,
  input  logic lane_busy,
  input  logic clock_request,
  input  logic clock_force,
  output logic lane_clk,
  output logic lane_rst_n,
  output logic clock_runs
);

  // lane reset, one stage beside the clock root
  always_ff @(posedge core_clk) begin
    lane_rst_n <= core_rst_n;
  end

  // gate enable on the free-running clock
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      clock_runs <= 1'b1;
    else
      clock_runs <= slice_holds | lane_busy | clock_request | clock_force | !lane_rst_n;
  end

  norm_clock_gate u_gate (
    .clk(core_clk),
    .enable(clock_runs),
    .scan_en(scan_en),
    .gated_clk(lane_clk)
  );

endmodule
