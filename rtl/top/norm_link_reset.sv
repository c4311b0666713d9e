module norm_link_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fabric_clk,
  input  logic fabric_rst_n,
  input  logic test_mode,

  output logic core_link_up,
  output logic read_clear_n,

  output logic fabric_link_up,
  output logic write_clear_n,
  output logic core_in_reset,
  output logic core_reset_status
);

  logic run;
  logic run_next;
  logic flush_done;
  logic request;
  logic request_sync;
  logic read_clear;
  logic acknowledge;
  logic acknowledge_sync;
  logic fabric_down;
  logic fabric_down_sync;
  logic core_reset_caught_n;
  logic core_seen_n;
  logic status_n;

  // core reset seen from the fabric side
  // the first flop clears asynchronously and so catches a pulse of any length, and the two plain
  // flops behind it assert and release the copy at fabric_clk edges
  norm_reset_sync #(.STAGES(1)) u_core_reset_catch (
    .clk(fabric_clk),
    .rst_n(core_rst_n),
    .enable(1'b1),
    .test_mode(test_mode),
    .rst_sync_n(core_reset_caught_n)
  );

  norm_sync2 u_core_reset_sync (
    .clk(fabric_clk),
    .rst_n(1'b1),
    .d(core_reset_caught_n),
    .q(core_seen_n)
  );

  assign core_in_reset = !core_seen_n;

  // STATUS bit 8 is set by the core reset itself, so a read that starts after core_rst_n falls
  // shows it. This flop only drives read data, and it stays set until the synchronized copy has
  // taken over, so a short pulse gives one clean high period.
  norm_reset_sync #(.STAGES(1)) u_core_reset_status (
    .clk(fabric_clk),
    .rst_n(core_rst_n),
    .enable(status_n | core_in_reset),
    .test_mode(test_mode),
    .rst_sync_n(status_n)
  );

  assign core_reset_status = !status_n | core_in_reset;

  // fabric reset, held until the core side has stopped and requests the flush
  always_ff @(posedge fabric_clk) begin
    fabric_down <= !fabric_rst_n | (fabric_down & !request_sync);
  end

  norm_sync2 u_fabric_down_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(fabric_down),
    .q(fabric_down_sync)
  );

  // core side: stop, request, clear the read side, run again
  assign flush_done = request & acknowledge_sync & read_clear;
  assign run_next = core_rst_n & !fabric_down_sync & (run | flush_done);

  always_ff @(posedge core_clk) begin
    run <= run_next;
  end

  // a request rises only once the previous acknowledge has fallen, so a late acknowledge is never
  // taken for a new flush
  always_ff @(posedge core_clk) begin
    request <= !run & (request | !acknowledge_sync);
    read_clear <= !run_next & request & acknowledge_sync;
  end

  assign core_link_up = run & !fabric_down_sync;
  assign read_clear_n = !read_clear;

  // fabric side: the write side stays cleared while the request is seen
  norm_sync2 u_request_sync (
    .clk(fabric_clk),
    .rst_n(1'b1),
    .d(request),
    .q(request_sync)
  );

  always_ff @(posedge fabric_clk) begin
    acknowledge <= request_sync;
  end

  norm_sync2 u_acknowledge_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  assign write_clear_n = !request_sync;
  assign fabric_link_up = fabric_rst_n & !fabric_down & !request_sync & core_seen_n;

endmodule
