module norm_async_fifo #(
  parameter int WIDTH = 87
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic [3:0]       wr_count,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_pop
);

  logic [WIDTH-1:0] entries [8];
  logic [3:0]       wr_bin;
  logic [3:0]       wr_gray;
  logic [3:0]       rd_bin;
  logic [3:0]       rd_gray;
  logic [3:0]       wr_gray_sync;
  logic [3:0]       rd_gray_sync;
  logic [3:0]       rd_bin_sync;
  logic [3:0]       wr_bin_next;
  logic [3:0]       rd_bin_next;

  // write side
  assign wr_bin_next = wr_bin + 4'd1;
  assign wr_full = wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]};

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push)
      entries[wr_bin[2:0]] <= wr_data;
  end

  norm_sync2 #(.WIDTH(4)) u_rd_gray_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray),
    .q(rd_gray_sync)
  );

  // fill level for STATUS
  for (genvar i = 0; i < 4; i++) begin : g_gray_to_binary
    assign rd_bin_sync[i] = ^rd_gray_sync[3:i];
  end

  assign wr_count = wr_bin - rd_bin_sync;

  // read side
  assign rd_bin_next = rd_bin + 4'd1;
  assign rd_valid = rd_gray != wr_gray_sync;
  assign rd_data = entries[rd_bin[2:0]];

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  norm_sync2 #(.WIDTH(4)) u_wr_gray_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray),
    .q(wr_gray_sync)
  );

endmodule
