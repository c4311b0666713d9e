module norm_rx_slice (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [63:0] in_tdata,
  input  logic [7:0]  in_tkeep,
  input  logic        in_tlast,
  input  logic        in_tuser,
  input  logic        in_tvalid,
  output logic        in_tready,

  output logic [63:0] out_tdata,
  output logic [7:0]  out_tkeep,
  output logic        out_tlast,
  output logic        out_tuser,
  output logic        out_tvalid,
  input  logic        out_tready,

  input  logic        clock_runs,
  output logic        holds,
  output logic        lane_up
);

  localparam int BEAT_BITS = 64 + 8 + 1 + 1;

  logic [BEAT_BITS-1:0] in_beat;
  logic [BEAT_BITS-1:0] main_beat;
  logic [BEAT_BITS-1:0] skid_beat;
  logic                 main_valid;
  logic                 skid_valid;
  logic                 ready_q;
  logic                 in_fire;
  logic                 out_fire;
  logic                 main_free;
  logic                 skid_valid_next;
  logic                 lane_up_next;

  assign in_beat = {in_tuser, in_tlast, in_tkeep, in_tdata};

  // reset gating stays combinational so tready falls with core_rst_n
  assign in_tready = ready_q & core_rst_n;
  assign in_fire = in_tvalid & in_tready;

  // the lane sees a beat only in cycles that end with a lane clock edge
  assign out_tvalid = main_valid & clock_runs;
  assign {out_tuser, out_tlast, out_tkeep, out_tdata} = main_beat;
  assign out_fire = out_tvalid & out_tready;
  assign main_free = !main_valid | out_fire;
  // the lane clock is requested from the offered beat on, so that its registered enable is up in the
  // cycle after the beat enters the slice and the slice never fills while the clock starts. The
  // request takes in_tvalid rather than in_fire, so that the net that enables the beat registers
  // does not also run to the lane's clock gate.
  assign holds = main_valid | in_tvalid;

  assign skid_valid_next = main_free ? 1'b0 : (skid_valid | in_fire);
  assign lane_up_next = lane_up | out_tready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
      lane_up <= 1'b0;
    end else begin
      if (main_free)
        main_valid <= skid_valid | in_fire;
      skid_valid <= skid_valid_next;
      ready_q <= lane_up_next & !skid_valid_next;
      lane_up <= lane_up_next;
    end
  end

  // beat registers
  always_ff @(posedge core_clk) begin
    if (main_free) begin
      if (skid_valid)
        main_beat <= skid_beat;
      else if (in_fire)
        main_beat <= in_beat;
    end
    if (!main_free && in_fire)
      skid_beat <= in_beat;
  end

endmodule
