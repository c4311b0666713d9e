module norm_template_store
  import norm_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        tpl_we,
  input  logic [36:0] tpl_row,
  output logic        write_pending,
  input  logic [3:0]  read_type,
  output logic        read_valid,
  output logic        read_event,
  output logic [5:0]  read_symbol,
  output logic [5:0]  read_side,
  output logic [5:0]  read_price,
  output logic [5:0]  read_quantity,
  output logic [6:0]  read_end
);

  // write stage
  // The row is registered before its consistency check so that no path runs
  // from the update engine through the check into the sixteen rows.
  logic [36:0] write_row;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      write_pending <= 1'b0;
    else
      write_pending <= tpl_we;
  end

  always_ff @(posedge core_clk) begin
    if (tpl_we)
      write_row <= tpl_row;
  end

  // consistency check
  logic [5:0] write_symbol;
  logic [5:0] write_side;
  logic [5:0] write_price;
  logic [5:0] write_quantity;
  logic [6:0] write_end;
  logic       write_consistent;

  assign write_symbol = write_row[TPL_SYMBOL_LSB +: 6];
  assign write_side = write_row[TPL_SIDE_LSB +: 6];
  assign write_price = write_row[TPL_PRICE_LSB +: 6];
  assign write_quantity = write_row[TPL_QUANTITY_LSB +: 6];
  assign write_end = write_row[TPL_END_LSB +: 7];

  // The offset limits follow from an end of at most 64, so only the end is
  // compared.
  always_comb begin
    write_consistent = 1'b1;
    if (write_end > 7'd64)
      write_consistent = 1'b0;
    if (write_end < {1'b0, write_symbol} + 7'd8)
      write_consistent = 1'b0;
    if (write_end < {1'b0, write_side} + 7'd1)
      write_consistent = 1'b0;
    if (write_end < {1'b0, write_price} + 7'd4)
      write_consistent = 1'b0;
    if (write_end < {1'b0, write_quantity} + 7'd4)
      write_consistent = 1'b0;
  end

  // rows
  logic       row_valid [TEMPLATES];
  logic       row_event [TEMPLATES];
  logic [5:0] row_symbol [TEMPLATES];
  logic [5:0] row_side [TEMPLATES];
  logic [5:0] row_price [TEMPLATES];
  logic [5:0] row_quantity [TEMPLATES];
  logic [6:0] row_end [TEMPLATES];
  logic [3:0] write_type;

  assign write_type = write_row[TPL_TYPE_LSB +: 4];

  always_ff @(posedge core_clk) begin
    for (int t = 0; t < TEMPLATES; t++) begin
      if (!core_rst_n) begin
        row_valid[t] <= 1'b0;
      end else if (write_pending && write_type == t[3:0]) begin
        row_valid[t] <= write_row[TPL_VALID_BIT] & write_consistent;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int t = 0; t < TEMPLATES; t++) begin
      if (write_pending && write_type == t[3:0]) begin
        row_event[t] <= write_row[TPL_EVENT_BIT];
        row_symbol[t] <= write_symbol;
        row_side[t] <= write_side;
        row_price[t] <= write_price;
        row_quantity[t] <= write_quantity;
        row_end[t] <= write_end;
      end
    end
  end

  // read port
  assign read_valid = row_valid[read_type];
  assign read_event = row_event[read_type];
  assign read_symbol = row_symbol[read_type];
  assign read_side = row_side[read_type];
  assign read_price = row_price[read_type];
  assign read_quantity = row_quantity[read_type];
  assign read_end = row_end[read_type];

endmodule
