module norm_lookup
  import norm_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             lane_up,
  output logic             slot,
  input  logic             req_valid,
  output logic             req_ready,
  input  logic [55:0]      req_key,
  input  logic [7:0]       req_bucket,
  input  logic [31:0]      req_price,
  input  logic [31:0]      req_quantity,
  input  logic [7:0]       req_side,
  input  logic [3:0]       req_type,
  output logic             table_ce,
  output logic [7:0]       table_addr,
  input  logic [3:0][63:0] way_rdata,
  input  logic [63:0]      id_rdata,
  output logic             bitmap_ce,
  output logic [7:0]       bitmap_addr,
  input  logic [63:0]      bitmap_rdata,
  output logic [55:0]      lookup_key,
  output logic [7:0]       lookup_bucket,
  input  logic [3:0]       pending_any,
  input  logic [3:0]       pending_hit,
  input  logic [3:0][13:0] pending_id,
  input  logic [3:0][3:0]  pending_scale,
  input  logic             cmd_valid,
  input  logic [2:0]       cmd_op,
  input  logic [83:0]      cmd_data,
  output logic             rescale_valid,
  output logic [31:0]      rescale_price,
  output logic [3:0]       rescale_scale,
  input  logic [63:0]      scaled_price,
  input  logic             scaled_unscaled,
  output logic             queue_valid,
  output logic [124:0]     queue_data,
  input  logic [3:0]       queue_level,
  output logic             stat_event,
  output logic             stat_miss,
  output logic             stat_unsub,
  output logic             busy
);

  // slot parity, low for table lookups
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      slot <= 1'b0;
    else
      slot <= !slot;
  end

  // issue
  // Every lookup in flight is counted against the queue, so the pipeline
  // never has to stall after the memory read. The room flag is registered
  // and may lag a queue pop by one cycle.
  logic       issue;
  logic       room;
  logic [3:0] in_flight;
  logic       out_valid;

  assign req_ready  = lane_up && !slot && room;
  assign issue      = req_valid && req_ready;
  assign table_ce   = issue;
  assign table_addr = req_bucket;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_flight <= 4'd0;
      room      <= 1'b0;
    end else begin
      in_flight <= in_flight + {3'd0, issue} - {3'd0, out_valid};
      room      <= ({1'b0, queue_level} + {1'b0, in_flight} + {4'd0, issue}) < 5'(EVENT_QUEUE_DEPTH);
    end
  end

  // capture stage, read data at the macro pins
  logic        cap_valid;
  logic [55:0] cap_key;
  logic [7:0]  cap_bucket;
  logic [31:0] cap_price;
  logic [31:0] cap_quantity;
  logic [7:0]  cap_side;
  logic [3:0]  cap_type;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      cap_valid <= 1'b0;
    else
      cap_valid <= issue;
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      cap_key      <= req_key;
      cap_bucket   <= req_bucket;
      cap_price    <= req_price;
      cap_quantity <= req_quantity;
      cap_side     <= req_side;
      cap_type     <= req_type;
    end
  end

  assign lookup_key    = cap_key;
  assign lookup_bucket = cap_bucket;

  // match stage inputs
  // The pending entries are resolved per way during the capture cycle. A
  // command accepted at the edge that starts the match cycle is not yet in
  // that view, so it is kept apart as the fresh command and wins over it.
  logic             match_valid;
  logic [55:0]      match_key;
  logic [3:0][60:0] match_word;
  logic [55:0]      match_ids;
  logic [3:0]       use_memory;
  logic [3:0]       use_fresh;
  logic [3:0]       fresh_add;
  logic [3:0]       pending_found;
  logic [3:0][13:0] match_pending_id;
  logic [3:0][3:0]  match_pending_scale;
  logic [55:0]      fresh_key;
  logic [13:0]      fresh_id;
  logic [3:0]       fresh_scale;
  logic [31:0]      match_price;
  logic [31:0]      match_quantity;
  logic [7:0]       match_side;
  logic [3:0]       match_type;
  logic [3:0]       fresh_select;

  always_comb begin
    for (int w = 0; w < 4; w++)
      fresh_select[w] = cmd_valid
                     && (cmd_op == OP_ADD || cmd_op == OP_DELETE)
                     && (cmd_data[CMD_BUCKET_LSB +: 8] == cap_bucket)
                     && (cmd_data[CMD_WAY_LSB +: 2] == 2'(w));
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      match_valid <= 1'b0;
    else
      match_valid <= cap_valid;
  end

  always_ff @(posedge core_clk) begin
    if (cap_valid) begin
      match_key           <= cap_key;
      match_ids           <= id_rdata[55:0];
      use_memory          <= ~fresh_select & ~pending_any;
      use_fresh           <= fresh_select;
      fresh_add           <= fresh_select & {4{cmd_op == OP_ADD}};
      pending_found       <= ~fresh_select & pending_any & pending_hit;
      match_pending_id    <= pending_id;
      match_pending_scale <= pending_scale;
      fresh_key           <= cmd_data[CMD_KEY_LSB +: 56];
      fresh_id            <= cmd_data[CMD_ID_LSB +: 14];
      fresh_scale         <= cmd_data[CMD_SCALE_LSB +: 4];
      match_price         <= cap_price;
      match_quantity      <= cap_quantity;
      match_side          <= cap_side;
      match_type          <= cap_type;
      for (int w = 0; w < 4; w++)
        match_word[w] <= way_rdata[w][60:0];
    end
  end

  // match
  // Only the five compares depend on the captured words, and everything they
  // select between is ready at the start of the cycle. The byte compares, the
  // way hits and the per-way fields are kept as nets, because mapping would
  // otherwise fold the 56 bits into one long chain and mix the late way hits
  // deep into the field select.
  (* keep *) logic [3:0][6:0]  memory_byte_equal;
  (* keep *) logic [6:0]       fresh_byte_equal;
  (* keep *) logic [3:0]       way_hit;
  (* keep *) logic [3:0][13:0] way_id;
  (* keep *) logic [3:0][3:0]  way_scale;
  logic [3:0]       memory_hit;
  logic             fresh_hit;

  always_comb begin
    for (int b = 0; b < 7; b++) begin
      fresh_byte_equal[b] = (fresh_key[8 * b +: 8] == match_key[8 * b +: 8]);
      for (int w = 0; w < 4; w++)
        memory_byte_equal[w][b] = (match_word[w][WAY_KEY_LSB + 8 * b +: 8] == match_key[8 * b +: 8]);
    end
  end

  assign fresh_hit = &fresh_byte_equal;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      memory_hit[w] = match_word[w][WAY_VALID_BIT] && (&memory_byte_equal[w]);
      way_hit[w]    = pending_found[w] | (use_memory[w] & memory_hit[w]) | (fresh_add[w] & fresh_hit);
      if (use_fresh[w]) begin
        way_id[w]    = fresh_id;
        way_scale[w] = fresh_scale;
      end else if (use_memory[w]) begin
        way_id[w]    = match_ids[14 * w +: 14];
        way_scale[w] = match_word[w][WAY_SCALE_LSB +: 4];
      end else begin
        way_id[w]    = match_pending_id[w];
        way_scale[w] = match_pending_scale[w];
      end
    end
  end

  // hit select, a key held in two ways by a host error reports the lower
  (* keep *) logic low_hit;
  logic        hit;
  logic [1:0]  hit_way;
  logic [13:0] hit_id;
  logic [3:0]  hit_scale;

  assign low_hit   = way_hit[0] | way_hit[1];
  assign hit       = low_hit | way_hit[2] | way_hit[3];
  assign hit_way   = low_hit ? {1'b0, !way_hit[0]} : {1'b1, !way_hit[2]};
  assign hit_id    = low_hit ? (way_hit[0] ? way_id[0] : way_id[1]) : (way_hit[2] ? way_id[2] : way_id[3]);
  assign hit_scale = low_hit ? (way_hit[0] ? way_scale[0] : way_scale[1]) : (way_hit[2] ? way_scale[2] : way_scale[3]);

  // result stage, subscription read and rescale start
  logic        res_valid;
  logic        res_hit;
  logic [1:0]  res_way;
  logic [13:0] res_id;
  logic [3:0]  res_scale;
  logic [31:0] res_price;
  logic [31:0] res_quantity;
  logic [7:0]  res_side;
  logic [3:0]  res_type;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      res_valid <= 1'b0;
      res_hit   <= 1'b0;
    end else begin
      res_valid <= match_valid;
      res_hit   <= match_valid && hit;
    end
  end

  // the selected fields load without an enable to keep a mux off the path
  always_ff @(posedge core_clk) begin
    res_way   <= hit_way;
    res_id    <= hit_id;
    res_scale <= hit_scale;
  end

  always_ff @(posedge core_clk) begin
    if (match_valid) begin
      res_price    <= match_price;
      res_quantity <= match_quantity;
      res_side     <= match_side;
      res_type     <= match_type;
    end
  end

  assign bitmap_ce     = res_hit;
  assign bitmap_addr   = res_id[13:6];
  assign rescale_valid = res_hit;
  assign rescale_price = res_price;
  // The gate keeps synthesis from folding this register into the rescale's
  // factor table, which would pull the table decode into the match cycle.
  assign rescale_scale = res_scale & {4{res_hit}};

  // bitmap capture and bit select
  logic        sub_valid;
  logic        sub_hit;
  logic        bit_valid;
  logic        bit_hit;
  logic [63:0] bit_word;
  logic [1:0]  sub_way;
  logic [13:0] sub_id;
  logic [31:0] sub_quantity;
  logic [7:0]  sub_side;
  logic [3:0]  sub_type;
  logic [1:0]  bit_way;
  logic [13:0] bit_id;
  logic [31:0] bit_quantity;
  logic [7:0]  bit_side;
  logic [3:0]  bit_type;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sub_valid <= 1'b0;
      sub_hit   <= 1'b0;
      bit_valid <= 1'b0;
      bit_hit   <= 1'b0;
    end else begin
      sub_valid <= res_valid;
      sub_hit   <= res_hit;
      bit_valid <= sub_valid;
      bit_hit   <= sub_hit;
    end
  end

  always_ff @(posedge core_clk) begin
    if (res_valid) begin
      sub_way      <= res_way;
      sub_id       <= res_id;
      sub_quantity <= res_quantity;
      sub_side     <= res_side;
      sub_type     <= res_type;
    end
    if (sub_valid) begin
      bit_way      <= sub_way;
      bit_id       <= sub_id;
      bit_quantity <= sub_quantity;
      bit_side     <= sub_side;
      bit_type     <= sub_type;
    end
    if (sub_hit)
      bit_word <= bitmap_rdata;
  end

  // event assembly, in step with the rescale output
  logic        out_hit;
  logic        out_subscribed;
  logic [1:0]  out_way;
  logic [13:0] out_id;
  logic [31:0] out_quantity;
  logic [7:0]  out_side;
  logic [3:0]  out_type;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid      <= 1'b0;
      out_hit        <= 1'b0;
      out_subscribed <= 1'b0;
    end else begin
      out_valid      <= bit_valid;
      out_hit        <= bit_hit;
      out_subscribed <= bit_hit && bit_word[bit_id[5:0]];
    end
  end

  always_ff @(posedge core_clk) begin
    if (bit_valid) begin
      out_way      <= bit_way;
      out_id       <= bit_id;
      out_quantity <= bit_quantity;
      out_side     <= bit_side;
      out_type     <= bit_type;
    end
  end

  assign queue_valid = out_subscribed;

  always_comb begin
    queue_data = '0;
    queue_data[EV_PRICE_LSB +: 64]    = scaled_price;
    queue_data[EV_QUANTITY_LSB +: 32] = out_quantity;
    queue_data[EV_ID_LSB +: 14]       = out_id;
    queue_data[EV_TYPE_LSB +: 4]      = out_type;
    queue_data[EV_SIDE_LSB +: 8]      = out_side;
    queue_data[EV_UNSCALED_BIT]       = scaled_unscaled;
    queue_data[EV_WAY_LSB +: 2]       = out_way;
  end

  // outcome strobes
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stat_event <= 1'b0;
      stat_miss  <= 1'b0;
      stat_unsub <= 1'b0;
    end else begin
      stat_event <= out_subscribed;
      stat_miss  <= out_valid && !out_hit;
      stat_unsub <= out_hit && !out_subscribed;
    end
  end

  assign busy = cap_valid | match_valid | res_valid | sub_valid | bit_valid | out_valid
              | stat_event | stat_miss | stat_unsub;

endmodule
