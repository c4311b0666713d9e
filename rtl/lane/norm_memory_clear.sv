module norm_memory_clear (
  input  logic       core_clk,
  input  logic       core_rst_n,
  output logic       clearing,
  output logic [7:0] clear_addr,
  output logic       lane_up
);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clearing   <= 1'b1;
      clear_addr <= 8'd0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'hff)
        clearing <= 1'b0;
    end
  end

  assign lane_up = !clearing;

endmodule
