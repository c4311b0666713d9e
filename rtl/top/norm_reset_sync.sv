module norm_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [STAGES-1:0] stages;

  // asynchronous assert, release after STAGES edges with enable high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stages <= '0;
    else
      stages <= STAGES'({stages, enable});
  end

  assign rst_sync_n = test_mode ? rst_n : stages[STAGES-1];

endmodule
