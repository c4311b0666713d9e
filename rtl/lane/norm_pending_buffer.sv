module norm_pending_buffer
  import norm_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             lane_up,
  input  logic             cmd_valid,
  input  logic [2:0]       cmd_op,
  input  logic [83:0]      cmd_data,
  output logic             cmd_ready,
  input  logic             retire,
  output logic             head_valid,
  output logic [2:0]       head_op,
  output logic [83:0]      head_data,
  input  logic [55:0]      lookup_key,
  input  logic [7:0]       lookup_bucket,
  output logic [3:0]       pending_any,
  output logic [3:0]       pending_hit,
  output logic [3:0][13:0] pending_id,
  output logic [3:0][3:0]  pending_scale,
  output logic             busy
);

  localparam int ENTRIES = PENDING_ENTRIES;

  // entry 0 is the oldest and the head, entries shift down as it retires
  // The valid bits form a thermometer, so the write position and the credit
  // come from neighbouring bits without a counter.
  logic [ENTRIES-1:0]        valid;
  logic [ENTRIES-1:0]        live;
  logic [ENTRIES-1:0][2:0]   op;
  logic [ENTRIES-1:0][83:0]  data;

  logic [ENTRIES-1:0]        valid_next;
  logic [ENTRIES-1:0]        live_next;
  logic [ENTRIES-1:0][2:0]   op_next;
  logic [ENTRIES-1:0][83:0]  data_next;
  logic [ENTRIES-1:0]        first_free;
  logic [ENTRIES-1:0]        last_used;
  logic [ENTRIES-1:0]        write_here;
  logic                      cmd_table;
  logic [ENTRIES-1:0]        superseded;

  assign cmd_table = (cmd_op == OP_ADD) || (cmd_op == OP_DELETE);

  // a new add or delete supersedes every older entry on its bucket and way
  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      superseded[e] = cmd_valid && cmd_table
                   && (data[e][CMD_BUCKET_LSB +: 10] == cmd_data[CMD_BUCKET_LSB +: 10]);
  end

  // write position, before and after the shift
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      first_free[e] = !valid[e] && (e == 0 || valid[e == 0 ? 0 : e - 1]);
      last_used[e]  = valid[e] && (e == ENTRIES - 1 || !valid[e == ENTRIES - 1 ? e : e + 1]);
      write_here[e] = cmd_valid && (retire ? last_used[e] : first_free[e]);
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (retire && e == ENTRIES - 1) begin
        valid_next[e] = 1'b0;
        live_next[e]  = 1'b0;
        op_next[e]    = op[e];
        data_next[e]  = data[e];
      end else if (retire) begin
        valid_next[e] = valid[e + 1];
        live_next[e]  = live[e + 1] && !superseded[e + 1];
        op_next[e]    = op[e + 1];
        data_next[e]  = data[e + 1];
      end else begin
        valid_next[e] = valid[e];
        live_next[e]  = live[e] && !superseded[e];
        op_next[e]    = op[e];
        data_next[e]  = data[e];
      end

      if (write_here[e]) begin
        valid_next[e] = 1'b1;
        live_next[e]  = cmd_table;
        op_next[e]    = cmd_op;
        data_next[e]  = cmd_data;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid     <= '0;
      live      <= '0;
      cmd_ready <= 1'b0;
    end else begin
      valid     <= valid_next;
      live      <= live_next;
      cmd_ready <= lane_up && !valid_next[ENTRIES - CMD_WINDOW];
    end
  end

  always_ff @(posedge core_clk) begin
    op   <= op_next;
    data <= data_next;
  end

  assign head_valid = valid[0];
  assign head_op    = op[0];
  assign head_data  = data[0];
  assign busy       = valid[0];

  // per-way view of the live entries for the lookup in its capture cycle
  logic [ENTRIES-1:0][3:0] select;
  logic [ENTRIES-1:0]      key_equal;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      key_equal[e] = (op[e] == OP_ADD) && (data[e][CMD_KEY_LSB +: 56] == lookup_key);
      for (int w = 0; w < 4; w++)
        select[e][w] = valid[e] && live[e]
                    && (data[e][CMD_BUCKET_LSB +: 8] == lookup_bucket)
                    && (data[e][CMD_WAY_LSB +: 2] == 2'(w));
    end
  end

  always_comb begin
    pending_any   = '0;
    pending_hit   = '0;
    pending_id    = '0;
    pending_scale = '0;
    for (int w = 0; w < 4; w++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        pending_any[w]   = pending_any[w] | select[e][w];
        pending_hit[w]   = pending_hit[w] | (select[e][w] & key_equal[e]);
        pending_id[w]    = pending_id[w] | ({14{select[e][w]}} & data[e][CMD_ID_LSB +: 14]);
        pending_scale[w] = pending_scale[w] | ({4{select[e][w]}} & data[e][CMD_SCALE_LSB +: 4]);
      end
    end
  end

endmodule
