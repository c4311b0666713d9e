module norm_cmd_broadcast
  import norm_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,

  input  logic                         fifo_valid,
  input  logic [86:0]                  fifo_data,
  output logic                         fifo_pop,

  input  logic [LANES-1:0]             lane_cmd_ready,
  input  logic [LANES-1:0]             clock_runs,
  output logic [LANES-1:0]             clock_request,

  output logic [LANES-1:0]             cmd_valid,
  output logic [LANES/2-1:0][2:0]      cmd_op,
  output logic [LANES/2-1:0][CMD_DATA_BITS-1:0] cmd_data
);

  logic [7:0]               entry_mask;
  logic [2:0]               entry_op;
  logic [13:0]              entry_id;
  logic [3:0]               entry_scale;
  logic [1:0]               entry_way;
  logic [55:0]              entry_key;

  logic                     hash_valid;
  logic [LANES-1:0]         hash_mask;
  logic [2:0]               hash_op;
  logic [CMD_DATA_BITS-1:0] hash_data;
  logic [LANES-1:0]         ready_q;
  logic [LANES-1:0]         lane_ok;
  logic                     issue;
  logic                     hash_free;

  assign {entry_mask, entry_op, entry_id, entry_scale, entry_way, entry_key} = fifo_data;

  // hash stage
  assign fifo_pop = fifo_valid & hash_free;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      hash_valid <= 1'b0;
    else if (hash_free)
      hash_valid <= fifo_valid;
  end

  always_ff @(posedge core_clk) begin
    if (fifo_pop) begin
      hash_mask <= entry_mask;
      hash_op <= entry_op;
      hash_data <= {entry_id, entry_scale, entry_way, bucket_hash(entry_key), entry_key};
    end
  end

  // lane credit, registered once more beside each column
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      ready_q <= '0;
    else
      ready_q <= lane_cmd_ready;
  end

  // issue when every addressed lane runs and has credit, and drop a zero mask
  assign lane_ok = ~hash_mask | (ready_q & clock_runs);
  assign issue = hash_valid & (|hash_mask) & (&lane_ok);
  assign hash_free = !hash_valid | issue | !(|hash_mask);

  // the waiting and the broadcast command keep their lanes' clocks on
  assign clock_request = ({LANES{hash_valid}} & hash_mask) | cmd_valid;

  // broadcast register beside each column
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      cmd_valid <= '0;
    else
      cmd_valid <= {LANES{issue}} & hash_mask;
  end

  for (genvar k = 0; k < LANES / 2; k++) begin : g_column
    always_ff @(posedge core_clk) begin
      if (issue && (hash_mask[2*k] || hash_mask[2*k+1])) begin
        cmd_op[k] <= hash_op;
        cmd_data[k] <= hash_data;
      end
    end
  end

endmodule
