module norm_ahb_slave (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        bus_rst_n,
  input  logic        link_up,
  input  logic        core_in_reset,
  input  logic        core_reset_status,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        fifo_push,
  output logic [86:0] fifo_data,
  input  logic        fifo_full,
  input  logic [3:0]  fifo_count,

  output logic        core_req,
  output logic [7:0]  core_addr,
  output logic        core_write,
  output logic [7:0]  core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    KIND_FABRIC,
    KIND_DOORBELL,
    KIND_CORE,
    KIND_ERROR
  } kind_t;

  kind_t       kind;
  kind_t       kind_q;
  logic        active_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [3:0]  index;

  logic        error_q;
  logic        in_transfer;
  logic        opcode_ok;
  logic        doorbell_error;
  logic        core_error;
  logic        error_start;
  logic        register_write;
  logic        core_ack_sync;
  logic        core_done;
  logic        core_start;
  logic [31:0] core_rdata_q;
  logic [31:0] fabric_rdata;
  logic [3:0]  status_count;
  logic        status_full;

  logic [2:0]  ctrl_opcode;
  logic [7:0]  ctrl_mask;
  logic [31:0] key_low;
  logic [23:0] key_high;
  logic [13:0] arg_id;
  logic [3:0]  arg_scale;
  logic [1:0]  arg_way;
  logic [5:0]  template_symbol;
  logic [5:0]  template_side;
  logic [5:0]  template_price;
  logic [5:0]  template_quantity;
  logic [6:0]  template_end;
  logic        template_event;
  logic        template_valid;
  logic [3:0]  template_type;
  logic [36:0] template_row;
  logic [55:0] command_key;

  // address decode
  assign index = haddr[5:2];

  always_comb begin
    if (hsize != 3'd2 || haddr[1:0] != 2'd0)
      kind = KIND_ERROR;
    else if (haddr[11])
      kind = (haddr[10:9] == 2'd0 && haddr[5:3] < 3'd6) ? KIND_CORE : KIND_ERROR;
    else if (index == 4'd6 && hwrite)
      kind = KIND_DOORBELL;
    else if (index <= 4'd7)
      kind = KIND_FABRIC;
    else if (index <= 4'd9)
      kind = KIND_CORE;
    else
      kind = KIND_ERROR;
  end

  // fabric_rst_n is the fabric reset as the fabric side's logic sees it, asserted and released only
  // at fabric_clk edges, so that no enable of state that it does not clear (the FIFO's entries and
  // write pointer, the core request's address and data) changes between edges. bus_rst_n is the port
  // reset as the bus sees it, which ends a data phase at once.

  // address phase
  // An address phase taken at the first edge after the port releases fabric_rst_n is kept, so a
  // master that starts at once is held until the slave leaves reset. While the port holds reset, the
  // data phase ends at the next edge, and the state that decides the response is cleared even when
  // hready stays low.
  always_ff @(posedge fabric_clk) begin
    if (hready) begin
      active_q <= hsel & htrans[1];
      kind_q <= kind;
    end else if (!bus_rst_n) begin
      active_q <= 1'b0;
      kind_q <= KIND_FABRIC;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (hready) begin
      write_q <= hwrite;
      addr_q <= {haddr[11], haddr[8:2]};
    end
  end

  // data phase
  assign in_transfer = fabric_rst_n & active_q & !error_q;
  assign opcode_ok = ctrl_opcode >= 3'd1 && ctrl_opcode <= 3'd5;
  assign doorbell_error = !opcode_ok | core_in_reset;
  assign core_error = core_in_reset & !core_done;

  always_comb begin
    case (kind_q)
      KIND_DOORBELL: error_start = in_transfer & doorbell_error;
      KIND_CORE:     error_start = in_transfer & core_error;
      KIND_ERROR:    error_start = in_transfer;
      default:       error_start = 1'b0;
    endcase
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n)
      error_q <= 1'b0;
    else
      error_q <= error_start;
  end

  // high while the port holds reset, then a transfer waits until the slave leaves reset
  always_comb begin
    if (!bus_rst_n)
      hreadyout = 1'b1;
    else if (!fabric_rst_n)
      hreadyout = !active_q;
    else if (error_q || !active_q)
      hreadyout = 1'b1;
    else begin
      case (kind_q)
        KIND_FABRIC:   hreadyout = 1'b1;
        KIND_DOORBELL: hreadyout = !doorbell_error & !fifo_full & link_up;
        KIND_CORE:     hreadyout = core_done;
        default:       hreadyout = 1'b0;
      endcase
    end
  end

  // An ERROR response cut by the port reset does not go on: error_q, set at the first edge after the
  // assertion, reaches the port only while the slave's logic is out of reset.
  assign hresp = bus_rst_n & fabric_rst_n & (error_q | error_start);

  // staged command
  assign register_write = in_transfer & write_q & kind_q == KIND_FABRIC;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      ctrl_opcode <= '0;
      ctrl_mask <= '0;
      key_low <= '0;
      key_high <= '0;
      arg_id <= '0;
      arg_scale <= '0;
      arg_way <= '0;
      template_symbol <= '0;
      template_side <= '0;
      template_price <= '0;
      template_quantity <= '0;
      template_end <= '0;
      template_event <= 1'b0;
      template_valid <= 1'b0;
      template_type <= '0;
    end else if (register_write) begin
      case (addr_q[3:0])
        4'd0: begin
          ctrl_opcode <= hwdata[2:0];
          ctrl_mask <= hwdata[15:8];
        end
        4'd1: key_low <= hwdata;
        4'd2: key_high <= hwdata[23:0];
        4'd3: begin
          arg_id <= hwdata[13:0];
          arg_scale <= hwdata[19:16];
          arg_way <= hwdata[25:24];
        end
        4'd4: begin
          template_symbol <= hwdata[5:0];
          template_side <= hwdata[13:8];
          template_price <= hwdata[21:16];
          template_quantity <= hwdata[29:24];
        end
        4'd5: begin
          template_end <= hwdata[6:0];
          template_event <= hwdata[8];
          template_valid <= hwdata[9];
          template_type <= hwdata[19:16];
        end
        default: ;
      endcase
    end
  end

  // doorbell
  assign template_row = {template_valid, template_event, template_end, template_quantity,
                         template_price, template_side, template_symbol, template_type};
  assign command_key = ctrl_opcode == 3'd5 ? {19'd0, template_row} : {key_high, key_low};
  assign fifo_data = {ctrl_mask, ctrl_opcode, arg_id, arg_scale, arg_way, command_key};
  assign fifo_push = in_transfer & kind_q == KIND_DOORBELL & !doorbell_error & !fifo_full & link_up;

  // core register handshake
  norm_sync2 u_ack_sync (
    .clk(fabric_clk),
    .rst_n(link_up),
    .d(core_ack),
    .q(core_ack_sync)
  );

  assign core_start = in_transfer & kind_q == KIND_CORE & !core_error & !core_done & !core_req & !core_ack_sync;

  always_ff @(posedge fabric_clk) begin
    if (!link_up) begin
      core_req <= 1'b0;
      core_done <= 1'b0;
    end else begin
      core_done <= core_req & core_ack_sync;
      if (core_req && core_ack_sync)
        core_req <= 1'b0;
      else if (core_start)
        core_req <= 1'b1;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (core_start) begin
      core_addr <= addr_q;
      core_write <= write_q;
      core_wdata <= hwdata[7:0];
    end
    if (core_req && core_ack_sync)
      core_rdata_q <= core_rdata;
  end

  // read data
  // the FIFO reads as empty while the core side is in reset, because its commands are lost
  assign status_count = core_reset_status ? 4'd0 : fifo_count;
  assign status_full = fifo_full & !core_reset_status;

  always_comb begin
    case (addr_q[3:0])
      4'd0:    fabric_rdata = {16'd0, ctrl_mask, 5'd0, ctrl_opcode};
      4'd1:    fabric_rdata = key_low;
      4'd2:    fabric_rdata = {8'd0, key_high};
      4'd3:    fabric_rdata = {6'd0, arg_way, 4'd0, arg_scale, 2'd0, arg_id};
      4'd4:    fabric_rdata = {2'd0, template_quantity, 2'd0, template_price, 2'd0, template_side, 2'd0, template_symbol};
      4'd5:    fabric_rdata = {12'd0, template_type, 6'd0, template_valid, template_event, 1'b0, template_end};
      4'd7:    fabric_rdata = {23'd0, core_reset_status, 3'd0, status_full, status_count};
      default: fabric_rdata = '0;
    endcase
  end

  assign hrdata = kind_q == KIND_CORE ? core_rdata_q : fabric_rdata;

endmodule
