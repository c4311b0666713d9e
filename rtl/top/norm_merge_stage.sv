module norm_merge_stage #(
  parameter int WIDTH = 128,
  parameter bit OUTPUT_SKID = 1'b0
) (
  input  logic             core_clk,
  input  logic             core_rst_n,

  input  logic             in0_valid,
  input  logic [WIDTH-1:0] in0_data,
  output logic             in0_ready,

  input  logic             in1_valid,
  input  logic [WIDTH-1:0] in1_data,
  output logic             in1_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             hold0_valid;
  logic             hold1_valid;
  logic [WIDTH-1:0] hold0_data;
  logic [WIDTH-1:0] hold1_data;
  logic             arrive0;
  logic             arrive1;
  logic             head0_valid;
  logic             head1_valid;
  logic [WIDTH-1:0] head0_data;
  logic [WIDTH-1:0] head1_data;
  logic             last_grant;
  logic             grant1;
  logic             accept;
  logic             take0;
  logic             take1;
  logic             take;
  logic [WIDTH-1:0] take_data;
  logic             hold0_next;
  logic             hold1_next;

  // held event first, then the arriving one
  assign arrive0 = in0_valid & in0_ready;
  assign arrive1 = in1_valid & in1_ready;
  assign head0_valid = hold0_valid | arrive0;
  assign head1_valid = hold1_valid | arrive1;
  assign head0_data = hold0_valid ? hold0_data : in0_data;
  assign head1_data = hold1_valid ? hold1_data : in1_data;

  // round robin
  assign grant1 = head1_valid & (!head0_valid | !last_grant);
  assign take0 = accept & head0_valid & !grant1;
  assign take1 = accept & grant1;
  assign take = take0 | take1;
  assign take_data = grant1 ? head1_data : head0_data;

  assign hold0_next = head0_valid & !take0;
  assign hold1_next = head1_valid & !take1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hold0_valid <= 1'b0;
      hold1_valid <= 1'b0;
      in0_ready <= 1'b0;
      in1_ready <= 1'b0;
      last_grant <= 1'b0;
    end else begin
      hold0_valid <= hold0_next;
      hold1_valid <= hold1_next;
      in0_ready <= !hold0_next;
      in1_ready <= !hold1_next;
      if (take)
        last_grant <= take1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (arrive0 && !take0)
      hold0_data <= in0_data;
    if (arrive1 && !take1)
      hold1_data <= in1_data;
  end

  // output register
  if (OUTPUT_SKID) begin : g_skid
    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             out_free;

    // out_ready reaches only the output and skid registers
    assign accept = !skid_valid;
    assign out_free = !out_valid | out_ready;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        out_valid <= 1'b0;
        skid_valid <= 1'b0;
      end else if (out_free) begin
        out_valid <= skid_valid | take;
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end

    always_ff @(posedge core_clk) begin
      if (out_free) begin
        if (skid_valid)
          out_data <= skid_data;
        else if (take)
          out_data <= take_data;
      end else if (take) begin
        skid_data <= take_data;
      end
    end
  end else begin : g_direct
    assign accept = !out_valid | out_ready;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n)
        out_valid <= 1'b0;
      else if (accept)
        out_valid <= take;
    end

    always_ff @(posedge core_clk) begin
      if (take)
        out_data <= take_data;
    end
  end

endmodule
