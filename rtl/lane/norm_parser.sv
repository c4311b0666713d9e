module norm_parser
  import norm_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         lane_up,
  input  logic [63:0]  rx_tdata,
  input  logic [7:0]   rx_tkeep,
  input  logic         rx_tlast,
  input  logic         rx_tuser,
  input  logic         rx_tvalid,
  output logic         rx_tready,
  input  logic         tpl_we,
  input  logic [36:0]  tpl_row,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [55:0]  req_key,
  output logic [7:0]   req_bucket,
  output logic [31:0]  req_price,
  output logic [31:0]  req_quantity,
  output logic [7:0]   req_side,
  output logic [3:0]   req_type,
  output logic         stat_msg,
  output logic         stat_parse_err,
  output logic         stat_rx_err,
  output logic         busy
);

  // field bytes: symbol 0 to 7, side 8, price 9 to 12, quantity 13 to 16
  localparam int FIELD_BYTES = 17;
  localparam int SIDE_BYTE = 8;
  localparam int PRICE_BYTE = 9;
  localparam int QUANTITY_BYTE = 13;

  // beat count at the port
  // The count saturates at 8, which stands for any beat past byte 63.
  logic       accept;
  logic [3:0] port_beat;

  assign accept = rx_tvalid & rx_tready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      port_beat <= 4'd0;
    else if (accept && rx_tlast)
      port_beat <= 4'd0;
    else if (accept && port_beat != 4'd8)
      port_beat <= port_beat + 4'd1;
  end

  // beat register
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_last;
  logic        beat_user;
  logic [3:0]  beat_index;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= accept;
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      beat_data <= rx_tdata;
      beat_keep <= rx_tkeep;
      beat_last <= rx_tlast;
      beat_user <= rx_tuser;
      beat_index <= port_beat;
    end
  end

  // template rows
  logic       template_write;
  logic       lookup_valid;
  logic       lookup_event;
  logic [5:0] lookup_symbol;
  logic [5:0] lookup_side;
  logic [5:0] lookup_price;
  logic [5:0] lookup_quantity;
  logic [6:0] lookup_end;

  norm_template_store u_templates (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tpl_we        (tpl_we),
    .tpl_row       (tpl_row),
    .write_pending (template_write),
    .read_type     (beat_data[3:0]),
    .read_valid    (lookup_valid),
    .read_event    (lookup_event),
    .read_symbol   (lookup_symbol),
    .read_side     (lookup_side),
    .read_price    (lookup_price),
    .read_quantity (lookup_quantity),
    .read_end      (lookup_end)
  );

  // row latch at beat 0
  // Beat 0 is kept one more cycle because its fields can only be picked once
  // the row is registered.
  logic        first_beat;
  logic        row_valid;
  logic        row_event;
  logic [5:0]  row_symbol;
  logic [5:0]  row_side;
  logic [5:0]  row_price;
  logic [5:0]  row_quantity;
  logic [6:0]  row_end;
  logic [3:0]  row_type;
  logic        head_pending;
  logic [63:0] head_data;

  assign first_beat = beat_valid & (beat_index == 4'd0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      head_pending <= 1'b0;
    else
      head_pending <= first_beat;
  end

  always_ff @(posedge core_clk) begin
    if (first_beat) begin
      row_valid <= lookup_valid & (beat_data[7:4] == 4'd0);
      row_event <= lookup_event;
      row_symbol <= lookup_symbol;
      row_side <= lookup_side;
      row_price <= lookup_price;
      row_quantity <= lookup_quantity;
      row_end <= lookup_end;
      row_type <= beat_data[3:0];
      head_data <= beat_data;
    end
  end

  // field byte positions
  logic [5:0] position [FIELD_BYTES];

  always_comb begin
    for (int k = 0; k < 8; k++)
      position[k] = row_symbol + 6'(k);
    position[SIDE_BYTE] = row_side;
    for (int k = 0; k < 4; k++) begin
      position[PRICE_BYTE + k] = row_price + 6'(k);
      position[QUANTITY_BYTE + k] = row_quantity + 6'(k);
    end
  end

  // field capture
  logic [7:0] field [FIELD_BYTES];

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < FIELD_BYTES; k++) begin
      if (head_pending && position[k][5:3] == 3'd0)
        field[k] <= head_data[8 * position[k][2:0] +: 8];
      else if (beat_valid && beat_index == {1'b0, position[k][5:3]} && position[k][5:3] != 3'd0)
        field[k] <= beat_data[8 * position[k][2:0] +: 8];
    end
  end

  // message checks on the last beat
  logic       user_seen;
  logic [3:0] keep_count;
  logic [6:0] length;
  logic       length_ok;
  logic       rx_error;
  logic       format_error;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      user_seen <= 1'b0;
    else if (beat_valid)
      user_seen <= (user_seen | beat_user) & ~beat_last;
  end

  always_comb begin
    keep_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (beat_keep[i])
        keep_count = 4'(i + 1);
    end
  end

  assign length = {beat_index[2:0], 3'b000} + {3'b000, keep_count};
  assign length_ok = beat_index[3] | (length >= row_end);
  assign rx_error = user_seen | beat_user;
  assign format_error = (beat_index < 4'(MIN_BEATS - 1)) | ~row_valid | ~length_ok;

  // check stage
  logic       check_valid;
  logic       check_rx_error;
  logic       check_format_error;
  logic       check_candidate;
  logic       symbol_error;
  logic       push;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      check_valid <= 1'b0;
    else
      check_valid <= beat_valid & beat_last;
  end

  always_ff @(posedge core_clk) begin
    if (beat_valid && beat_last) begin
      check_rx_error <= rx_error;
      check_format_error <= format_error;
      check_candidate <= ~rx_error & ~format_error & row_event;
    end
  end

  always_comb begin
    symbol_error = 1'b0;
    for (int k = 0; k < 8; k++)
      symbol_error = symbol_error | field[k][7];
  end

  assign push = check_valid & check_candidate & ~symbol_error;

  // strobes
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stat_msg <= 1'b0;
      stat_parse_err <= 1'b0;
      stat_rx_err <= 1'b0;
    end else begin
      stat_msg <= check_valid;
      stat_parse_err <= check_valid & ~check_rx_error & (check_format_error | symbol_error);
      stat_rx_err <= check_valid & check_rx_error;
    end
  end

  // request fields
  logic [55:0] key;
  logic [7:0]  bucket;
  logic [31:0] price;
  logic [31:0] quantity;

  always_comb begin
    for (int k = 0; k < 8; k++)
      key[55 - 7 * k -: 7] = field[k][6:0];
    price = {field[PRICE_BYTE + 3], field[PRICE_BYTE + 2], field[PRICE_BYTE + 1], field[PRICE_BYTE]};
    quantity = {field[QUANTITY_BYTE + 3], field[QUANTITY_BYTE + 2], field[QUANTITY_BYTE + 1], field[QUANTITY_BYTE]};
  end

  assign bucket = bucket_hash(key);

  // request queue, output register and one spare
  logic         spare_valid;
  logic [139:0] spare_request;
  logic [139:0] new_request;
  logic [139:0] out_request;
  logic         pop;

  assign new_request = {key, bucket, price, quantity, field[SIDE_BYTE], row_type};
  assign pop = req_valid & req_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!req_valid || pop) begin
      req_valid <= spare_valid | push;
      spare_valid <= spare_valid & push;
    end else if (push) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!req_valid || pop) begin
      if (spare_valid)
        out_request <= spare_request;
      else if (push)
        out_request <= new_request;
    end
  end

  always_ff @(posedge core_clk) begin
    if (push && (spare_valid || req_valid && !pop))
      spare_request <= new_request;
  end

  assign {req_key, req_bucket, req_price, req_quantity, req_side, req_type} = out_request;

  // flow control
  // Requests that may still reach the queue are counted from the port to the
  // queue, taking every message of four beats or more as one, and the port is
  // stopped while the queue could overflow.
  logic [2:0] held;
  logic [2:0] held_next;
  logic       port_candidate;
  logic       beat_candidate;
  logic       ready_q;

  assign port_candidate = accept & rx_tlast & (port_beat >= 4'(MIN_BEATS - 1));
  assign beat_candidate = beat_valid & beat_last & (beat_index >= 4'(MIN_BEATS - 1));
  assign held = 3'(req_valid) + 3'(spare_valid);
  assign held_next = held - 3'(pop) + 3'(check_valid & check_candidate) + 3'(beat_candidate) + 3'(port_candidate);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= lane_up & (held_next <= 3'd1);
  end

  assign rx_tready = ready_q;

  assign busy = beat_valid | head_pending | check_valid | req_valid | spare_valid | stat_msg | template_write;

endmodule
