module norm_lane
  import norm_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [63:0]  rx_tdata,
  input  logic [7:0]   rx_tkeep,
  input  logic         rx_tlast,
  input  logic         rx_tuser,
  input  logic         rx_tvalid,
  output logic         rx_tready,
  output logic [124:0] ev_tdata,
  output logic         ev_tvalid,
  input  logic         ev_tready,
  input  logic         cmd_valid,
  input  logic [2:0]   cmd_op,
  input  logic [83:0]  cmd_data,
  output logic         cmd_ready,
  output logic         stat_msg,
  output logic         stat_event,
  output logic         stat_miss,
  output logic         stat_unsub,
  output logic         stat_parse_err,
  output logic         stat_rx_err,
  output logic         busy,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // chains are stitched by the flow
  assign scan_out = 4'b0000;

  // memory clear
  logic       lane_up;
  logic       clearing;
  logic [7:0] clear_addr;

  norm_memory_clear u_clear (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .clearing   (clearing),
    .clear_addr (clear_addr),
    .lane_up    (lane_up)
  );

  // parser
  logic        tpl_we;
  logic [36:0] tpl_row;
  logic        req_valid;
  logic        req_ready;
  logic [55:0] req_key;
  logic [7:0]  req_bucket;
  logic [31:0] req_price;
  logic [31:0] req_quantity;
  logic [7:0]  req_side;
  logic [3:0]  req_type;
  logic        parser_busy;

  norm_parser u_parser (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lane_up        (lane_up),
    .rx_tdata       (rx_tdata),
    .rx_tkeep       (rx_tkeep),
    .rx_tlast       (rx_tlast),
    .rx_tuser       (rx_tuser),
    .rx_tvalid      (rx_tvalid),
    .rx_tready      (rx_tready),
    .tpl_we         (tpl_we),
    .tpl_row        (tpl_row),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_key        (req_key),
    .req_bucket     (req_bucket),
    .req_price      (req_price),
    .req_quantity   (req_quantity),
    .req_side       (req_side),
    .req_type       (req_type),
    .stat_msg       (stat_msg),
    .stat_parse_err (stat_parse_err),
    .stat_rx_err    (stat_rx_err),
    .busy           (parser_busy)
  );

  // pending buffer
  logic              retire;
  logic              head_valid;
  logic [2:0]        head_op;
  logic [83:0]       head_data;
  logic              pending_busy;
  logic [55:0]       lookup_key;
  logic [7:0]        lookup_bucket;
  logic [3:0]        pending_any;
  logic [3:0]        pending_hit;
  logic [3:0][13:0]  pending_id;
  logic [3:0][3:0]   pending_scale;

  norm_pending_buffer u_pending (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_up       (lane_up),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_data      (cmd_data),
    .cmd_ready     (cmd_ready),
    .retire        (retire),
    .head_valid    (head_valid),
    .head_op       (head_op),
    .head_data     (head_data),
    .lookup_key    (lookup_key),
    .lookup_bucket (lookup_bucket),
    .pending_any   (pending_any),
    .pending_hit   (pending_hit),
    .pending_id    (pending_id),
    .pending_scale (pending_scale),
    .busy          (pending_busy)
  );

  // memory read data
  logic [3:0][63:0] way_rdata;
  logic [63:0]      id_rdata;
  logic [63:0]      bitmap_rdata;

  // update engine
  logic        slot;
  logic [3:0]  update_way_we;
  logic [7:0]  update_table_addr;
  logic [63:0] update_way_wdata;
  logic        update_id_ce;
  logic        update_id_we;
  logic [63:0] update_id_wdata;
  logic        update_bitmap_ce;
  logic        update_bitmap_we;
  logic [7:0]  update_bitmap_addr;
  logic [63:0] update_bitmap_wdata;
  logic        update_busy;

  norm_update_engine u_update (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_up       (lane_up),
    .slot          (slot),
    .head_valid    (head_valid),
    .head_op       (head_op),
    .head_data     (head_data),
    .retire        (retire),
    .way_we        (update_way_we),
    .table_addr    (update_table_addr),
    .way_wdata     (update_way_wdata),
    .id_ce         (update_id_ce),
    .id_we         (update_id_we),
    .id_wdata      (update_id_wdata),
    .id_rdata      (id_rdata),
    .bitmap_ce     (update_bitmap_ce),
    .bitmap_we     (update_bitmap_we),
    .bitmap_addr   (update_bitmap_addr),
    .bitmap_wdata  (update_bitmap_wdata),
    .bitmap_rdata  (bitmap_rdata),
    .tpl_we        (tpl_we),
    .tpl_row       (tpl_row),
    .busy          (update_busy)
  );

  // lookup pipeline
  logic         lookup_table_ce;
  logic [7:0]   lookup_table_addr;
  logic         lookup_bitmap_ce;
  logic [7:0]   lookup_bitmap_addr;
  logic         rescale_valid;
  logic [31:0]  rescale_price;
  logic [3:0]   rescale_scale;
  logic [63:0]  scaled_price;
  logic         scaled_unscaled;
  logic         queue_valid;
  logic [124:0] queue_data;
  logic [3:0]   queue_level;
  logic         lookup_busy;

  norm_lookup u_lookup (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lane_up         (lane_up),
    .slot            (slot),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_key         (req_key),
    .req_bucket      (req_bucket),
    .req_price       (req_price),
    .req_quantity    (req_quantity),
    .req_side        (req_side),
    .req_type        (req_type),
    .table_ce        (lookup_table_ce),
    .table_addr      (lookup_table_addr),
    .way_rdata       (way_rdata),
    .id_rdata        (id_rdata),
    .bitmap_ce       (lookup_bitmap_ce),
    .bitmap_addr     (lookup_bitmap_addr),
    .bitmap_rdata    (bitmap_rdata),
    .lookup_key      (lookup_key),
    .lookup_bucket   (lookup_bucket),
    .pending_any     (pending_any),
    .pending_hit     (pending_hit),
    .pending_id      (pending_id),
    .pending_scale   (pending_scale),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_data        (cmd_data),
    .rescale_valid   (rescale_valid),
    .rescale_price   (rescale_price),
    .rescale_scale   (rescale_scale),
    .scaled_price    (scaled_price),
    .scaled_unscaled (scaled_unscaled),
    .queue_valid     (queue_valid),
    .queue_data      (queue_data),
    .queue_level     (queue_level),
    .stat_event      (stat_event),
    .stat_miss       (stat_miss),
    .stat_unsub      (stat_unsub),
    .busy            (lookup_busy)
  );

  // rescale and output queue
  norm_rescale u_rescale (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .in_valid     (rescale_valid),
    .in_price     (rescale_price),
    .in_scale     (rescale_scale),
    .out_valid    (),
    .out_price    (scaled_price),
    .out_unscaled (scaled_unscaled)
  );

  norm_event_queue u_queue (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .in_valid   (queue_valid),
    .in_data    (queue_data),
    .ev_tdata   (ev_tdata),
    .ev_tvalid  (ev_tvalid),
    .ev_tready  (ev_tready),
    .level      (queue_level)
  );

  // memory ports
  // Way and id memories serve lookups while slot is low and updates while it
  // is high, the bitmap the other way round, so the select is the slot flop
  // alone and a lookup never meets an update on one memory.
  logic [3:0]       way_ce;
  logic [3:0]       way_we;
  logic [7:0]       table_addr;
  logic [63:0]      way_wdata;
  logic             id_ce;
  logic             id_we;
  logic [63:0]      id_wdata;
  logic             bitmap_ce;
  logic             bitmap_we;
  logic [7:0]       bitmap_addr;
  logic [63:0]      bitmap_wdata;

  always_comb begin
    if (clearing) begin
      way_ce       = 4'b1111;
      way_we       = 4'b1111;
      table_addr   = clear_addr;
      id_ce        = 1'b1;
      id_we        = 1'b1;
      bitmap_ce    = 1'b1;
      bitmap_we    = 1'b1;
      bitmap_addr  = clear_addr;
    end else if (slot) begin
      way_ce       = update_way_we;
      way_we       = update_way_we;
      table_addr   = update_table_addr;
      id_ce        = update_id_ce;
      id_we        = update_id_we;
      bitmap_ce    = lookup_bitmap_ce;
      bitmap_we    = 1'b0;
      bitmap_addr  = lookup_bitmap_addr;
    end else begin
      way_ce       = {4{lookup_table_ce}};
      way_we       = 4'b0000;
      table_addr   = lookup_table_addr;
      id_ce        = lookup_table_ce;
      id_we        = 1'b0;
      bitmap_ce    = update_bitmap_ce;
      bitmap_we    = update_bitmap_we;
      bitmap_addr  = update_bitmap_addr;
    end
  end

  // the clear writes zeros
  assign way_wdata    = clearing ? 64'd0 : update_way_wdata;
  assign id_wdata     = clearing ? 64'd0 : update_id_wdata;
  assign bitmap_wdata = clearing ? 64'd0 : update_bitmap_wdata;

  // memories
  norm_ram_256x64 u_mem_way0 (
    .core_clk (core_clk),
    .ce       (way_ce[0]),
    .we       (way_we[0]),
    .addr     (table_addr),
    .wdata    (way_wdata),
    .rdata    (way_rdata[0])
  );

  norm_ram_256x64 u_mem_way1 (
    .core_clk (core_clk),
    .ce       (way_ce[1]),
    .we       (way_we[1]),
    .addr     (table_addr),
    .wdata    (way_wdata),
    .rdata    (way_rdata[1])
  );

  norm_ram_256x64 u_mem_way2 (
    .core_clk (core_clk),
    .ce       (way_ce[2]),
    .we       (way_we[2]),
    .addr     (table_addr),
    .wdata    (way_wdata),
    .rdata    (way_rdata[2])
  );

  norm_ram_256x64 u_mem_way3 (
    .core_clk (core_clk),
    .ce       (way_ce[3]),
    .we       (way_we[3]),
    .addr     (table_addr),
    .wdata    (way_wdata),
    .rdata    (way_rdata[3])
  );

  norm_ram_256x64 u_mem_id (
    .core_clk (core_clk),
    .ce       (id_ce),
    .we       (id_we),
    .addr     (table_addr),
    .wdata    (id_wdata),
    .rdata    (id_rdata)
  );

  norm_ram_256x64 u_mem_bitmap (
    .core_clk (core_clk),
    .ce       (bitmap_ce),
    .we       (bitmap_we),
    .addr     (bitmap_addr),
    .wdata    (bitmap_wdata),
    .rdata    (bitmap_rdata)
  );

  // clock request
  assign busy = clearing | parser_busy | pending_busy | update_busy | lookup_busy
              | (queue_level != 4'd0)
              | stat_msg | stat_parse_err | stat_rx_err;

endmodule
