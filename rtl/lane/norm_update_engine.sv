module norm_update_engine
  import norm_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lane_up,
  input  logic        slot,
  input  logic        head_valid,
  input  logic [2:0]  head_op,
  input  logic [83:0] head_data,
  output logic        retire,
  output logic [3:0]  way_we,
  output logic [7:0]  table_addr,
  output logic [63:0] way_wdata,
  output logic        id_ce,
  output logic        id_we,
  output logic [63:0] id_wdata,
  input  logic [63:0] id_rdata,
  output logic        bitmap_ce,
  output logic        bitmap_we,
  output logic [7:0]  bitmap_addr,
  output logic [63:0] bitmap_wdata,
  input  logic [63:0] bitmap_rdata,
  output logic        tpl_we,
  output logic [36:0] tpl_row,
  output logic        busy
);

  logic [55:0] key;
  logic [7:0]  bucket;
  logic [1:0]  way;
  logic [3:0]  scale;
  logic [13:0] id;

  assign key    = head_data[CMD_KEY_LSB +: 56];
  assign bucket = head_data[CMD_BUCKET_LSB +: 8];
  assign way    = head_data[CMD_WAY_LSB +: 2];
  assign scale  = head_data[CMD_SCALE_LSB +: 4];
  assign id     = head_data[CMD_ID_LSB +: 14];

  logic is_add;
  logic is_delete;
  logic is_subscription;

  assign is_add          = (head_op == OP_ADD);
  assign is_delete       = (head_op == OP_DELETE);
  assign is_subscription = (head_op == OP_SUBSCRIBE) || (head_op == OP_UNSUBSCRIBE);

  // start in the entry's own update slot
  // An add or a subscription change reads in its start cycle, captures the
  // word in the next and writes it back in the one after, in its own slot
  // parity again. Every other command is done in its start cycle.
  logic capture_cycle;
  logic write_cycle;
  logic start;
  logic parity_ok;

  always_comb begin
    if (is_add || is_delete)
      parity_ok = slot;
    else if (is_subscription)
      parity_ok = !slot;
    else
      parity_ok = 1'b1;
  end

  assign start = lane_up && head_valid && !capture_cycle && !write_cycle && parity_ok;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      capture_cycle <= 1'b0;
      write_cycle   <= 1'b0;
    end else begin
      capture_cycle <= start && (is_add || is_subscription);
      write_cycle   <= capture_cycle;
    end
  end

  // An entry retires with its last write. A lookup that read the old word
  // has taken the pending view into its match registers by then.
  assign retire = write_cycle || (start && !is_add && !is_subscription);
  assign busy   = capture_cycle || write_cycle;

  // read half of the read-modify-write
  logic [63:0] word;

  always_ff @(posedge core_clk) begin
    if (capture_cycle)
      word <= is_add ? id_rdata : bitmap_rdata;
  end

  // way word
  assign table_addr = bucket;
  assign way_wdata  = is_add ? {3'b000, 1'b1, scale, key} : 64'd0;

  always_comb begin
    for (int w = 0; w < 4; w++)
      way_we[w] = start && (is_add || is_delete) && (way == 2'(w));
  end

  // id word
  assign id_we = write_cycle && is_add;
  assign id_ce = (start && is_add) || id_we;

  // The field is placed at constant offsets. Yosys writes a select at
  // 14 * way back as a part-select with a negative start, and Verilator then
  // loses the id for ways 1 to 3 in the netlist view of the lane.
  always_comb begin
    id_wdata = {8'd0, word[55:0]};
    for (int w = 0; w < 4; w++)
      if (way == 2'(w))
        id_wdata[14 * w +: 14] = id;
  end

  // bitmap word
  assign bitmap_we   = write_cycle && is_subscription;
  assign bitmap_ce   = (start && is_subscription) || bitmap_we;
  assign bitmap_addr = id[13:6];

  always_comb begin
    bitmap_wdata = word;
    bitmap_wdata[id[5:0]] = (head_op == OP_SUBSCRIBE);
  end

  // template row
  assign tpl_we  = start && (head_op == OP_TEMPLATE);
  assign tpl_row = head_data[TPL_BITS-1:0];

endmodule
