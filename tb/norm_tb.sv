module norm_tb;

  import norm_pkg::*;
  import norm_ref_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real FABRIC_PERIOD = 2.5;
  localparam real AHB_SKEW = 0.2;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_KEY0 = 12'h004;
  localparam logic [11:0] REG_KEY1 = 12'h008;
  localparam logic [11:0] REG_ARG = 12'h00C;
  localparam logic [11:0] REG_TEMPLATE0 = 12'h010;
  localparam logic [11:0] REG_TEMPLATE1 = 12'h014;
  localparam logic [11:0] REG_DOORBELL = 12'h018;
  localparam logic [11:0] REG_STATUS = 12'h01C;
  localparam logic [11:0] REG_CLOCK_FORCE = 12'h020;
  localparam logic [11:0] REG_LANE_READY = 12'h024;

  // STATUS bit 8 may lag the core release by this much
  localparam int STATUS_SLACK = 32;
  localparam int CORE_ACCESS_LIMIT = 16;

  // clocks and resets
  real core_period = 1.0;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  // lane inputs
  logic [63:0] rx_tdata [LANES];
  logic [7:0] rx_tkeep [LANES];
  logic [LANES-1:0] rx_tlast = '0;
  logic [LANES-1:0] rx_tuser = '0;
  logic [LANES-1:0] rx_tvalid = '0;
  wire [LANES-1:0] rx_tready;

  // event streams
  wire [127:0] ev_tdata [2];
  wire [1:0] ev_tvalid;
  logic [1:0] ev_tready = 2'b11;

  // ahb
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  assign ahb_hready = ahb_hreadyout;

  // scan held off
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  norm_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .rx0_tdata     (rx_tdata[0]),
    .rx0_tkeep     (rx_tkeep[0]),
    .rx0_tlast     (rx_tlast[0]),
    .rx0_tuser     (rx_tuser[0]),
    .rx0_tvalid    (rx_tvalid[0]),
    .rx0_tready    (rx_tready[0]),
    .rx1_tdata     (rx_tdata[1]),
    .rx1_tkeep     (rx_tkeep[1]),
    .rx1_tlast     (rx_tlast[1]),
    .rx1_tuser     (rx_tuser[1]),
    .rx1_tvalid    (rx_tvalid[1]),
    .rx1_tready    (rx_tready[1]),
    .rx2_tdata     (rx_tdata[2]),
    .rx2_tkeep     (rx_tkeep[2]),
    .rx2_tlast     (rx_tlast[2]),
    .rx2_tuser     (rx_tuser[2]),
    .rx2_tvalid    (rx_tvalid[2]),
    .rx2_tready    (rx_tready[2]),
    .rx3_tdata     (rx_tdata[3]),
    .rx3_tkeep     (rx_tkeep[3]),
    .rx3_tlast     (rx_tlast[3]),
    .rx3_tuser     (rx_tuser[3]),
    .rx3_tvalid    (rx_tvalid[3]),
    .rx3_tready    (rx_tready[3]),
    .rx4_tdata     (rx_tdata[4]),
    .rx4_tkeep     (rx_tkeep[4]),
    .rx4_tlast     (rx_tlast[4]),
    .rx4_tuser     (rx_tuser[4]),
    .rx4_tvalid    (rx_tvalid[4]),
    .rx4_tready    (rx_tready[4]),
    .rx5_tdata     (rx_tdata[5]),
    .rx5_tkeep     (rx_tkeep[5]),
    .rx5_tlast     (rx_tlast[5]),
    .rx5_tuser     (rx_tuser[5]),
    .rx5_tvalid    (rx_tvalid[5]),
    .rx5_tready    (rx_tready[5]),
    .rx6_tdata     (rx_tdata[6]),
    .rx6_tkeep     (rx_tkeep[6]),
    .rx6_tlast     (rx_tlast[6]),
    .rx6_tuser     (rx_tuser[6]),
    .rx6_tvalid    (rx_tvalid[6]),
    .rx6_tready    (rx_tready[6]),
    .rx7_tdata     (rx_tdata[7]),
    .rx7_tkeep     (rx_tkeep[7]),
    .rx7_tlast     (rx_tlast[7]),
    .rx7_tuser     (rx_tuser[7]),
    .rx7_tvalid    (rx_tvalid[7]),
    .rx7_tready    (rx_tready[7]),
    .ev0_tdata     (ev_tdata[0]),
    .ev0_tvalid    (ev_tvalid[0]),
    .ev0_tready    (ev_tready[0]),
    .ev1_tdata     (ev_tdata[1]),
    .ev1_tvalid    (ev_tvalid[1]),
    .ev1_tready    (ev_tready[1]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run state
  string test_name = "workload";
  longint cycle = 0;
  longint watchdog_cycles = 60000;
  lane_model models [LANES];

  // receive drivers
  message rx_queue [LANES][$];
  message rx_current [LANES];
  int rx_wait [LANES];
  bit rx_flush = 1'b0;
  longint last_accept [LANES];
  longint run_start [LANES];
  bit run_cold [LANES];
  bit message_cold [LANES];
  int serial [LANES];
  longint beats_accepted = 0;
  longint last_accept_any = 0;

  // streams of generated messages
  int stream_left [LANES];
  int stream_keys [LANES][$];
  int stream_types [LANES][$];
  int stream_extra [LANES];
  int stream_gap_percent [LANES];
  int stream_fault_percent [LANES];
  int stream_min_beats [LANES];
  bit price_patterns = 1'b0;

  // event sinks
  int ready_percent [2];
  bit valid_prev [2];
  bit taken_prev [2];
  logic [127:0] data_prev [2];
  longint valid_since [2];
  longint last_ready_low [2];
  longint last_taken [LANES];
  longint events_seen = 0;
  longint last_event_cycle = 0;
  longint latency_checked = 0;
  longint early_events = 0;
  int latency_worst = 0;

  // resets
  longint core_assert_cycle = 0;
  realtime core_assert_time = 0;
  longint core_release_cycle = -1;
  longint fabric_release_cycle = -1;
  bit checks_on = 1'b0;
  bit core_reset_pending = 1'b0;
  bit ready_seen [LANES];
  bit ready_late [LANES];
  int fabric_reset_edges = 0;
  int fabric_resets = 0;

  // directed lookups with a fixed answer
  message directed[$];
  int directed_hits = 0;
  int directed_misses = 0;

  // register shadows
  logic [31:0] staged_ctrl = '0;
  // the staging registers as they were when fabric_rst_n was last asserted
  logic [31:0] reset_staged [6];
  logic [31:0] staged_key0 = '0;
  logic [31:0] staged_key1 = '0;
  logic [31:0] staged_arg = '0;
  logic [31:0] staged_template0 = '0;
  logic [31:0] staged_template1 = '0;
  logic [7:0] clock_force = '0;
  bit clock_force_known = 1'b1;
  bit snapshot_taken = 1'b0;
  bit snapshot_before_reset = 1'b0;
  int status_peak = 0;
  int doorbell_stall = 0;

  // commands
  command all_commands[$];
  command last_command = null;
  command maybe_groups[$][$];
  bit last_group_open = 1'b0;
  longint last_bound = 0;
  int command_serial = 0;

  // keys known to the bench
  typedef struct {
    logic [63:0] symbol;
    logic [55:0] key;
    logic [7:0]  bucket;
    logic [13:0] id;
    logic [1:0]  way;
    logic [3:0]  scale;
    longint      live_from;
  } key_t;

  key_t keys[$];
  row_t layouts [16];

  // ahb transfers
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    bit          sel;
    int          idle;
    logic [31:0] rdata;
    bit          error;
    bit          error_wait;
    int          waits;
    int          held;
    bit          aborted;
    bit          done;
    longint      t_start;
    longint      t_end;
    realtime     t_begin;
  } ahb_t;

  ahb_t ahb_batch[$];
  ahb_t ahb_done[$];
  bit ahb_locked = 1'b0;

  initial begin
    for (int l = 0; l < LANES; l++) begin
      models[l] = new(l);
      rx_tdata[l] = '0;
      rx_tkeep[l] = '0;
      rx_current[l] = null;
      rx_wait[l] = 0;
      last_accept[l] = -100;
      run_start[l] = 0;
      run_cold[l] = 1'b1;
      message_cold[l] = 1'b0;
      serial[l] = 0;
      stream_left[l] = 0;
      stream_extra[l] = 0;
      stream_gap_percent[l] = 0;
      stream_fault_percent[l] = 0;
      stream_min_beats[l] = 4;
      last_taken[l] = -100;
      ready_seen[l] = 1'b0;
      ready_late[l] = 1'b0;
    end
    for (int s = 0; s < 2; s++) begin
      ready_percent[s] = 100;
      valid_prev[s] = 1'b0;
      taken_prev[s] = 1'b0;
      data_prev[s] = '0;
      valid_since[s] = 0;
      last_ready_low[s] = -100;
    end
  end

  // clocks
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      core_period = text.atoreal();
    #0.5;
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #0.3;
    forever begin
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD / 2.0);
      fabric_clk = 1'b0;
      #(FABRIC_PERIOD / 2.0);
    end
  end

  // keys, layouts and messages

  function automatic row_t layout(bit valid, bit yields, int symbol, int side, int price, int quantity, int last);
    row_t row;
    row.valid = valid;
    row.yields = yields;
    row.symbol = 6'(symbol);
    row.side = 6'(side);
    row.price = 6'(price);
    row.quantity = 6'(quantity);
    row.last = 7'(last);
    return row;
  endfunction

  function automatic void define_layouts();
    for (int t = 0; t < 16; t++)
      layouts[t] = '0;
    layouts[1] = layout(1, 1, 8, 16, 20, 24, 28);
    layouts[2] = layout(1, 1, 1, 9, 10, 14, 18);
    layouts[3] = layout(1, 1, 16, 24, 40, 44, 48);
    layouts[4] = layout(1, 0, 8, 16, 20, 24, 28);
    layouts[5] = layout(1, 1, 56, 55, 44, 48, 64);
    layouts[6] = layout(1, 1, 2, 1, 60, 30, 64);
    layouts[7] = layout(0, 1, 8, 16, 20, 24, 28);
    layouts[8] = layout(1, 1, 57, 16, 20, 24, 64);
    layouts[9] = layout(1, 1, 8, 16, 61, 24, 64);
    layouts[10] = layout(1, 1, 8, 16, 20, 24, 65);
    layouts[11] = layout(1, 1, 8, 16, 20, 40, 43);
    layouts[12] = layout(1, 1, 1, 9, 10, 26, 28);
    layouts[13] = layout(1, 1, 1, 9, 26, 10, 28);
    layouts[14] = layout(1, 1, 22, 9, 10, 14, 28);
    layouts[15] = layout(1, 1, 1, 28, 10, 14, 28);
  endfunction

  function automatic logic [63:0] random_symbol();
    logic [63:0] symbol;
    for (int i = 0; i < 8; i++)
      symbol[8 * i +: 8] = 8'($urandom_range(8'h7E, 8'h21));
    return symbol;
  endfunction

  function automatic bit same_slot(int a, int b);
    return keys[a].bucket == keys[b].bucket && keys[a].way == keys[b].way;
  endfunction

  function automatic bit symbol_used(logic [55:0] key);
    foreach (keys[i])
      if (keys[i].key == key)
        return 1'b1;
    return 1'b0;
  endfunction

  // new key in a bucket, or in any bucket when bucket is negative
  function automatic int new_key(int bucket, int way, int id, int scale);
    key_t entry;
    do begin
      entry.symbol = random_symbol();
      entry.key = pack_key(entry.symbol);
      entry.bucket = bucket_hash(entry.key);
    end while ((bucket >= 0 && int'(entry.bucket) != bucket) || symbol_used(entry.key));
    entry.id = 14'(id);
    entry.way = 2'(way);
    entry.scale = 4'(scale);
    entry.live_from = 0;
    keys.push_back(entry);
    return keys.size() - 1;
  endfunction

  function automatic int min_beats(row_t row);
    int beats;
    beats = (int'(row.last) + 7) / 8;
    return beats < MIN_BEATS ? MIN_BEATS : beats;
  endfunction

  // long runs of ones and the ends of the signed range give long carries in the rescale
  function automatic logic [31:0] patterned_price();
    logic [31:0] corners[$] = {32'h7FFF_FFFF, 32'h8000_0000, 32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0001,
                               32'hFFFF_FFFE, 32'h8000_0001, 32'h7FFF_FFFE, 32'h5555_5555, 32'hAAAA_AAAA};
    logic [31:0] run;
    run = 32'((64'd1 << $urandom_range(32, 1)) - 1) << $urandom_range(31);
    case ($urandom_range(5))
      0: return run;
      1: return ~run;
      2: return corners[$urandom_range(corners.size() - 1)];
      3: return 32'h7FFF_FFFF - 32'($urandom_range(255));
      4: return 32'h8000_0000 + 32'($urandom_range(255));
      default: return $urandom;
    endcase
  endfunction

  function automatic message build_message(int lane, logic [7:0] type_byte, row_t row, logic [63:0] symbol,
                                           int beats, int length);
    message m;
    logic [7:0] bytes [];
    logic [31:0] price;
    logic [31:0] quantity;
    int tail;
    int at_symbol;
    int at_side;
    int at_price;
    int at_quantity;
    m = new();
    m.lane = lane;
    m.serial = serial[lane];
    serial[lane]++;
    bytes = new[beats * 8];
    foreach (bytes[i])
      bytes[i] = 8'($urandom);
    price = price_patterns ? patterned_price() : $urandom;
    quantity = {lane[3:0], 4'h0, 24'(m.serial)};
    at_symbol = row.symbol;
    at_side = row.side;
    at_price = row.price;
    at_quantity = row.quantity;
    for (int i = 0; i < 8; i++)
      if (at_symbol + i < beats * 8)
        bytes[at_symbol + i] = symbol[8 * i +: 8];
    for (int i = 0; i < 4; i++) begin
      if (at_price + i < beats * 8)
        bytes[at_price + i] = price[8 * i +: 8];
      if (at_quantity + i < beats * 8)
        bytes[at_quantity + i] = quantity[8 * i +: 8];
    end
    bytes[0] = type_byte;
    for (int b = 0; b < beats; b++) begin
      logic [63:0] word;
      for (int i = 0; i < 8; i++)
        word[8 * i +: 8] = bytes[8 * b + i];
      m.data.push_back(word);
      m.keep.push_back(8'hFF);
      m.user.push_back(1'b0);
      m.gap.push_back(0);
    end
    tail = length - 8 * (beats - 1);
    if (tail <= 0)
      m.keep[beats - 1] = 8'h00;
    else if (tail < 8)
      m.keep[beats - 1] = 8'hFF >> (8 - tail);
    return m;
  endfunction

  function automatic message key_message(int lane, int type_code, int key_index, int beats);
    return build_message(lane, 8'(type_code), layouts[type_code], keys[key_index].symbol, beats, 8 * beats);
  endfunction

  function automatic int live_key(int lane);
    int choices[$];
    foreach (stream_keys[lane][i])
      if (keys[stream_keys[lane][i]].live_from <= cycle)
        choices.push_back(stream_keys[lane][i]);
    if (choices.size() == 0)
      return -1;
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  function automatic message stream_message(int lane);
    message m;
    int type_code;
    int key_index;
    int beats;
    int length;
    logic [63:0] symbol;
    row_t row;
    type_code = stream_types[lane][$urandom_range(stream_types[lane].size() - 1)];
    row = layouts[type_code];
    key_index = live_key(lane);
    symbol = key_index < 0 ? random_symbol() : keys[key_index].symbol;
    beats = min_beats(row);
    if (beats < stream_min_beats[lane])
      beats = stream_min_beats[lane];
    beats += $urandom_range(stream_extra[lane]);
    length = 8 * beats;
    if ($urandom_range(3) == 0) begin
      int floor;
      floor = 8 * (beats - 1) + 1;
      if (floor < int'(row.last))
        floor = int'(row.last);
      length = $urandom_range(8 * beats, floor);
    end

    if ($urandom_range(99) < stream_fault_percent[lane]) begin
      case ($urandom_range(5))
        0: symbol = random_symbol();
        1: symbol[8 * $urandom_range(7) + 7] = 1'b1;
        2: beats = $urandom_range(3, 1);
        3: if (int'(row.last) > 8 * (beats - 1))
             length = $urandom_range(int'(row.last) - 1, 8 * (beats - 1));
           else
             beats = beats - 1;
        4: type_code = $urandom_range(1) ? $urandom_range(255, 16) : $urandom_range(11, 7);
        default: ;
      endcase
      if (length > 8 * beats)
        length = 8 * beats;
    end
    m = build_message(lane, 8'(type_code), row, symbol, beats, length);
    if ($urandom_range(99) < stream_fault_percent[lane] / 2)
      m.user[$urandom_range(m.beats() - 1)] = 1'b1;
    for (int b = 0; b < m.beats(); b++)
      if ($urandom_range(99) < stream_gap_percent[lane])
        m.gap[b] = $urandom_range(3, 1);
    return m;
  endfunction

  function automatic void set_stream(int lane, int count, int types[$], int pool[$]);
    stream_left[lane] = count;
    stream_types[lane] = types;
    stream_keys[lane] = pool;
  endfunction

  // drivers, sinks and scoreboard on the core clock

  // a run of back-to-back beats that starts while the lane clock may be stopped pays the cycle that
  // the stopped clock costs (Interface, Power), so its messages are allowed 18 cycles
  function automatic void accept_beat(int lane);
    message m;
    m = rx_current[lane];
    if (last_accept[lane] != cycle - 1) begin
      run_start[lane] = cycle;
      run_cold[lane] = !clock_force[lane] && cycle - last_accept[lane] >= 3;
    end
    if (m.accepted == 0) begin
      m.t_first = cycle;
      message_cold[lane] = 1'b0;
      models[lane].start_message(m);
    end
    message_cold[lane] |= run_cold[lane];
    if (m.accepted == 2)
      m.t_third = cycle;
    if (cycle < core_release_cycle + CLEAR_CYCLES)
      fail($sformatf("rx%0d beat accepted %0d cycles after the core reset release", lane, cycle - core_release_cycle));
    last_accept[lane] = cycle;
    last_accept_any = cycle;
    beats_accepted++;
    m.accepted++;
    if (m.accepted == m.beats()) begin
      m.t_last = cycle;
      if (m.beats() < 3)
        m.t_third = cycle;
      m.run_start = run_start[lane];
      m.limit = message_cold[lane] ? 18 : 17;
      m.complete = 1'b1;
      rx_current[lane] = null;
      models[lane].fold(cycle);
    end else begin
      rx_wait[lane] = m.gap[m.accepted];
    end
  endfunction

  function automatic void present_beat(int lane);
    message m;
    int b;
    m = rx_current[lane];
    b = m.accepted;
    rx_tdata[lane] <= m.data[b];
    rx_tkeep[lane] <= m.keep[b];
    rx_tlast[lane] <= b == m.beats() - 1;
    rx_tuser[lane] <= m.user[b];
    rx_tvalid[lane] <= 1'b1;
  endfunction

  function automatic void drive_lane(int lane);
    bit taken;
    taken = rx_tvalid[lane] && rx_tready[lane] && core_rst_n;
    if (taken)
      accept_beat(lane);
    if (rx_flush) begin
      rx_tvalid[lane] <= 1'b0;
      rx_current[lane] = null;
      rx_queue[lane].delete();
      stream_left[lane] = 0;
      return;
    end
    if (rx_tvalid[lane] && !taken)
      return;
    if (rx_current[lane] == null) begin
      if (rx_queue[lane].size() == 0 && stream_left[lane] > 0) begin
        rx_queue[lane].push_back(stream_message(lane));
        stream_left[lane]--;
      end
      if (rx_queue[lane].size() > 0) begin
        rx_current[lane] = rx_queue[lane].pop_front();
        rx_wait[lane] = rx_current[lane].gap[0];
      end
    end
    if (rx_current[lane] == null) begin
      rx_tvalid[lane] <= 1'b0;
    end else if (rx_wait[lane] > 0) begin
      rx_wait[lane]--;
      rx_tvalid[lane] <= 1'b0;
    end else begin
      present_beat(lane);
    end
  endfunction

  function automatic void check_ready(int lane);
    if (!core_rst_n) begin
      if (rx_tready[lane])
        fail($sformatf("rx%0d_tready high while core_rst_n is low", lane));
      return;
    end
    if (rx_tready[lane] && cycle < core_release_cycle + CLEAR_CYCLES)
      fail($sformatf("rx%0d_tready high %0d cycles after the core reset release", lane, cycle - core_release_cycle));
    if (rx_tready[lane])
      ready_seen[lane] = 1'b1;
    if (!ready_seen[lane] && !ready_late[lane] && cycle > core_release_cycle + CLEAR_CYCLES + CLEAR_SLACK) begin
      ready_late[lane] = 1'b1;
      fail($sformatf("rx%0d_tready still low %0d cycles after the core reset release", lane, cycle - core_release_cycle));
    end
  endfunction

  function automatic void take_event(int stream, logic [127:0] data, longint since);
    int lane;
    bit contended;
    message m;
    lane = int'(data[127:125]);
    events_seen++;
    last_event_cycle = cycle;
    if (lane / 4 != stream) begin
      fail($sformatf("event of lane %0d on ev%0d", lane, stream));
      return;
    end
    m = models[lane].on_event(data[124:0], since);
    if (m == null) begin
      last_taken[lane] = cycle;
      return;
    end
    m.seen_event = 1'b1;
    m.event_data = data[124:0];
    if (!m.complete)
      early_events++;
    if (m.complete) begin
      contended = last_ready_low[stream] >= m.run_start;
      for (int other = 4 * stream; other < 4 * stream + 4; other++)
        if (other != lane && last_taken[other] >= m.run_start)
          contended = 1'b1;
      if (!contended) begin
        int latency;
        latency = int'(since - m.t_last);
        latency_checked++;
        if (latency > latency_worst)
          latency_worst = latency;
        if (latency > m.limit)
          fail($sformatf("%s: event %0d cycles after the last beat, bound %0d", m.describe(), latency, m.limit));
      end
    end
    last_taken[lane] = cycle;
  endfunction

  function automatic void sink_stream(int stream);
    bit taken;
    if (!checks_on) begin
      valid_prev[stream] = 1'b0;
      taken_prev[stream] = 1'b0;
      return;
    end
    if (!ev_tready[stream])
      last_ready_low[stream] = cycle;
    if (checks_on && !core_rst_n && ev_tvalid[stream] && cycle > core_assert_cycle)
      fail($sformatf("ev%0d_tvalid high while core_rst_n is low", stream));
    if (ev_tvalid[stream]) begin
      if (!valid_prev[stream] || taken_prev[stream])
        valid_since[stream] = cycle;
      else if (ev_tdata[stream] != data_prev[stream])
        fail($sformatf("ev%0d_tdata changed while the event waited", stream));
    end else if (valid_prev[stream] && !taken_prev[stream] && core_rst_n && cycle > core_release_cycle) begin
      fail($sformatf("ev%0d_tvalid fell before the event was taken", stream));
    end
    taken = ev_tvalid[stream] && ev_tready[stream];
    if (taken)
      take_event(stream, ev_tdata[stream], valid_since[stream]);
    valid_prev[stream] = ev_tvalid[stream];
    taken_prev[stream] = taken;
    data_prev[stream] = ev_tdata[stream];
    ev_tready[stream] <= $urandom_range(99) < ready_percent[stream];
  endfunction

  // outputs are judged once the initial reset has acted
  always @(posedge core_clk) begin
    cycle_now = cycle;
    if (cycle == 8)
      checks_on = 1'b1;
    for (int l = 0; l < LANES; l++)
      if (checks_on)
        check_ready(l);
    for (int s = 0; s < 2; s++)
      sink_stream(s);
    if (core_reset_pending && cycle > core_assert_cycle) begin
      core_reset_pending = 1'b0;
      for (int l = 0; l < LANES; l++)
        models[l].reset();
    end
    for (int l = 0; l < LANES; l++)
      drive_lane(l);
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
    cycle++;
  end

  always @(posedge fabric_clk) begin
    if (checks_on && !fabric_rst_n && fabric_reset_edges > 0 && (!ahb_hreadyout || ahb_hresp))
      fail("ahb_hreadyout low or ahb_hresp high while fabric_rst_n is low");
    fabric_reset_edges = fabric_rst_n ? 0 : fabric_reset_edges + 1;
  end

  // ahb protocol monitor
  // A data phase also ends at the first edge after fabric_rst_n is asserted, found by fabric_resets
  // because a pulse between two edges leaves no low sample. The port reset ends a transfer with OKAY
  // even in its first ERROR cycle, so no second cycle is required then.
  bit monitor_phase = 1'b0;
  bit monitor_error_first = 1'b0;
  int monitor_resets = 0;
  int monitor_phases = 0;
  int monitor_errors = 0;
  int monitor_cut = 0;

  // The master here drops its transfer at the very edge after a reset pulse, a race that the RTL and the
  // netlist resolve differently, so an address phase counts if the bus showed it just before the edge
  // or at it.
  bit monitor_bus = 1'b0;
  bit monitor_bus_before = 1'b0;
  realtime monitor_bus_time = 0;

  always @(ahb_hsel or ahb_htrans) begin
    if ($realtime != monitor_bus_time)
      monitor_bus_before = monitor_bus;
    monitor_bus = ahb_hsel && ahb_htrans[1];
    monitor_bus_time = $realtime;
  end

  function automatic string response_name(bit ready, bit response);
    return ready ? (response ? "ERROR" : "OKAY") : (response ? "error" : "wait");
  endfunction

  always @(posedge fabric_clk) begin
    bit reset_cut;
    bit ended;
    bit address;
    reset_cut = !fabric_rst_n || fabric_resets != monitor_resets;
    address = ahb_hsel && ahb_htrans[1];
    address |= monitor_bus_time == $realtime ? monitor_bus_before : monitor_bus;
    if (checks_on) begin
      if (!monitor_phase && (!ahb_hreadyout || ahb_hresp))
        fail($sformatf("ahb: %s (ahb_hreadyout %0b, ahb_hresp %0b) with no transfer in its data phase",
                       response_name(ahb_hreadyout, ahb_hresp), ahb_hreadyout, ahb_hresp));
      else if (ahb_hreadyout && ahb_hresp && !monitor_error_first)
        fail("ahb: second ERROR cycle without the first");
      else if (monitor_error_first && !(ahb_hreadyout && ahb_hresp) && !reset_cut)
        fail($sformatf("ahb: first ERROR cycle followed by %s, not by the second", response_name(ahb_hreadyout, ahb_hresp)));
    end

    if (monitor_phase && ahb_hreadyout && ahb_hresp)
      monitor_errors++;
    if (monitor_phase && reset_cut)
      monitor_cut++;
    ended = ahb_hreadyout || reset_cut;
    monitor_error_first = monitor_phase && !ended && ahb_hresp;
    if (ended)
      monitor_phase = ahb_hready && address;
    if (ended && monitor_phase)
      monitor_phases++;
    monitor_resets = fabric_resets;
  end

  // ahb master

  function automatic ahb_t transfer(bit write, logic [11:0] addr, logic [31:0] wdata);
    ahb_t t;
    t.write = write;
    t.addr = addr;
    t.size = 3'd2;
    t.wdata = wdata;
    t.sel = 1'b1;
    t.idle = 0;
    t.rdata = '0;
    t.error = 1'b0;
    t.error_wait = 1'b0;
    t.waits = 0;
    t.held = 0;
    t.aborted = 1'b0;
    t.done = 1'b0;
    t.t_start = 0;
    t.t_end = 0;
    t.t_begin = 0;
    return t;
  endfunction

  function automatic void drive_address(int index);
    ahb_hsel = ahb_batch[index].sel;
    ahb_haddr = ahb_batch[index].addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = ahb_batch[index].write;
    ahb_hsize = ahb_batch[index].size;
    ahb_batch[index].t_start = cycle;
    ahb_batch[index].t_begin = $realtime;
  endfunction

  function automatic void drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endfunction

  task automatic ahb_acquire();
    while (ahb_locked)
      @(posedge fabric_clk);
    ahb_locked = 1'b1;
  endtask

  function automatic void ahb_release();
    ahb_locked = 1'b0;
  endfunction

  // runs ahb_batch as one pipelined sequence and checks each transfer as it completes.
  // inputs change AHB_SKEW after the fabric edge, because an NBA from this task at the edge
  // itself can reach the slave's flops in the same step under Verilator.
  task automatic ahb_execute();
    int next;
    int address;
    int data;
    int idle_left;
    int resets_seen;
    bit wait_error;
    bit ready;
    bit response;
    logic [31:0] read_data;
    next = 0;
    address = -1;
    data = -1;
    wait_error = 1'b0;
    resets_seen = fabric_resets;
    if (ahb_batch.size() == 0)
      return;
    idle_left = ahb_batch[0].idle;
    #(AHB_SKEW);
    forever begin
      if (next >= ahb_batch.size()) begin
        drive_idle();
        address = -1;
      end else if (idle_left > 0) begin
        drive_idle();
        address = -1;
        idle_left--;
      end else begin
        drive_address(next);
        address = next;
        next++;
        idle_left = next < ahb_batch.size() ? ahb_batch[next].idle : 0;
      end
      if (address < 0 && data < 0 && next >= ahb_batch.size())
        break;

      forever begin
        @(posedge fabric_clk);
        ready = ahb_hreadyout;
        response = ahb_hresp;
        read_data = ahb_hrdata;
        // a reset pulse that fell between two edges resets this master too
        if (!fabric_rst_n || fabric_resets != resets_seen) begin
          if (data >= 0)
            doorbell_at_reset(ahb_batch[data]);
          foreach (ahb_batch[i])
            if (!ahb_batch[i].done) begin
              ahb_batch[i].aborted = 1'b1;
              if (ahb_batch[i].write && ahb_batch[i].addr[11:2] == REG_CLOCK_FORCE[11:2])
                clock_force_known = 1'b0;
            end
          drive_idle();
          return;
        end
        if (ready)
          break;
        if (address >= 0)
          ahb_batch[address].held++;
        if (data >= 0) begin
          ahb_batch[data].waits++;
          wait_error = response;
        end
      end

      if (data >= 0) begin
        ahb_batch[data].rdata = read_data;
        ahb_batch[data].error = response;
        ahb_batch[data].error_wait = wait_error;
        ahb_batch[data].t_end = cycle;
        ahb_batch[data].done = 1'b1;
        check_access(ahb_batch[data]);
      end
      data = address;
      wait_error = 1'b0;
      #(AHB_SKEW);
      if (data >= 0)
        ahb_hwdata = ahb_batch[data].wdata;
    end
  endtask

  task automatic ahb_run();
    ahb_execute();
    ahb_done = ahb_batch;
    ahb_batch.delete();
  endtask

  task automatic ahb_single(ahb_t t, output ahb_t result);
    ahb_acquire();
    ahb_batch.push_back(t);
    ahb_run();
    result = ahb_done[0];
    ahb_release();
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    ahb_t result;
    ahb_single(transfer(1'b1, addr, data), result);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    ahb_t result;
    ahb_single(transfer(1'b0, addr, '0), result);
    data = result.rdata;
  endtask

  // register model

  function automatic bit core_in_reset_over(longint t_start, longint t_end);
    return core_assert_cycle > core_release_cycle ? core_assert_cycle <= t_start
                                                  : core_assert_cycle <= t_start && core_release_cycle >= t_end;
  endfunction

  function automatic bit core_reset_near(longint t_start, longint t_end);
    if (core_assert_cycle > core_release_cycle)
      return t_end >= core_assert_cycle;
    return t_end >= core_assert_cycle && t_start <= core_release_cycle + STATUS_SLACK;
  endfunction

  function automatic void issue_command(longint t_door);
    command c;
    longint ready;
    c = new();
    c.serial = command_serial;
    command_serial++;
    c.op = staged_ctrl[2:0];
    c.lanes = staged_ctrl[15:8];
    c.key = {staged_key1[23:0], staged_key0};
    c.bucket = bucket_hash(c.key);
    c.id = staged_arg[13:0];
    c.scale = staged_arg[19:16];
    c.way = staged_arg[25:24];
    c.type_code = staged_template1[19:16];
    c.row = stored_row({staged_template1[9], staged_template1[8], staged_template0[5:0], staged_template0[13:8],
                        staged_template0[21:16], staged_template0[29:24], staged_template1[6:0]});
    c.t_door = t_door;
    c.t_bound = t_door + DELIVERY_CYCLES;
    if (c.t_bound < last_bound + RETIRE_CYCLES)
      c.t_bound = last_bound + RETIRE_CYCLES;
    ready = core_release_cycle + CLEAR_CYCLES + CLEAR_SLACK + DELIVERY_CYCLES;
    if (c.t_bound < ready)
      c.t_bound = ready;
    last_bound = c.t_bound;
    for (int l = 0; l < LANES; l++)
      if (c.lanes[l])
        models[l].add_command(c);
    all_commands.push_back(c);
    last_command = c;
  endfunction

  // Interface, AHB slave: a DOORBELL whose data phase ends at the first fabric_clk edge after
  // fabric_rst_n is asserted sends its whole command, as without the reset, unless the FIFO is full,
  // the link is down or the core side is in reset. Its command joins the commands that the reset may
  // cut, after them in FIFO order.
  function automatic void doorbell_at_reset(ahb_t t);
    if (!t.sel || !t.write || t.addr[11] || t.addr[5:2] != 4'd6 || t.addr[1:0] != 2'd0 || t.size != 3'd2)
      return;
    if (!issue_reset_staged())
      return;
    last_command.fate = FATE_MAYBE;
    if (!last_group_open) begin
      command fresh[$];
      maybe_groups.push_back(fresh);
    end
    maybe_groups[$].push_back(last_command);
    last_group_open = 1'b0;
  endfunction

  // the command of the staging registers as they were at the assertion of fabric_rst_n, if its opcode
  // is legal
  function automatic bit issue_reset_staged();
    if (reset_staged[0][2:0] < 3'd1 || reset_staged[0][2:0] > 3'd5)
      return 1'b0;
    {staged_ctrl, staged_key0, staged_key1, staged_arg, staged_template0, staged_template1} =
      {reset_staged[0], reset_staged[1], reset_staged[2], reset_staged[3], reset_staged[4], reset_staged[5]};
    issue_command(cycle);
    {staged_ctrl, staged_key0, staged_key1, staged_arg, staged_template0, staged_template1} = '0;
    return 1'b1;
  endfunction

  function automatic void check_access(ahb_t t);
    string what;
    bit counter_page;
    bit mapped;
    bit legal;
    bit core_side;
    bit in_reset;
    bit near_reset;
    logic [11:0] word;
    int lane;
    int index;
    what = $sformatf("%s of %03h (size %0d)", t.write ? "write" : "read", t.addr, t.size);
    if (!t.sel) begin
      if (t.error)
        fail($sformatf("unselected %s answered ERROR", what));
      return;
    end

    counter_page = t.addr[11];
    word = counter_page ? t.addr : {6'd0, t.addr[5:0]};
    lane = int'(t.addr[8:6]);
    index = int'(t.addr[5:3]);
    if (counter_page)
      mapped = t.addr[10:9] == 2'b00 && index < COUNTERS;
    else
      mapped = word <= REG_LANE_READY;
    legal = t.size == 3'd2 && t.addr[1:0] == 2'b00 && mapped;
    if (!legal) begin
      if (!t.error)
        fail($sformatf("illegal %s answered OKAY", what));
      else if (t.waits != 1)
        fail($sformatf("illegal %s: ERROR took %0d wait cycles, not one", what, t.waits));
      return;
    end
    if (t.error && !t.error_wait)
      fail($sformatf("%s: ERROR without its first cycle", what));
    if (!t.error && t.error_wait)
      fail($sformatf("%s: first ERROR cycle followed by OKAY", what));

    core_side = counter_page || word == REG_CLOCK_FORCE || word == REG_LANE_READY;
    in_reset = core_in_reset_over(t.t_start, t.t_end);
    near_reset = core_reset_near(t.t_start, t.t_end);

    if (!core_side) begin
      if (word == REG_DOORBELL && t.write) begin
        bit opcode_ok;
        opcode_ok = staged_ctrl[2:0] >= 3'd1 && staged_ctrl[2:0] <= 3'd5;
        if (!opcode_ok && !t.error)
          fail($sformatf("DOORBELL with opcode %0d answered OKAY", staged_ctrl[2:0]));
        else if (opcode_ok && in_reset && !t.error)
          fail("DOORBELL answered OKAY with the core side in reset");
        else if (opcode_ok && !near_reset && t.error)
          fail("DOORBELL answered ERROR");
        if (opcode_ok && !t.error)
          issue_command(t.t_end);
        if (t.waits > doorbell_stall)
          doorbell_stall = t.waits;
        return;
      end
      if (t.error) begin
        fail($sformatf("%s answered ERROR", what));
        return;
      end
      if (t.waits != 0 && t.t_start > fabric_release_cycle + 8)
        fail($sformatf("%s: fabric register held %0d wait cycles", what, t.waits));
      if (t.write) begin
        case (word)
          REG_CTRL:      staged_ctrl = t.wdata;
          REG_KEY0:      staged_key0 = t.wdata;
          REG_KEY1:      staged_key1 = t.wdata;
          REG_ARG:       staged_arg = t.wdata;
          REG_TEMPLATE0: staged_template0 = t.wdata;
          REG_TEMPLATE1: staged_template1 = t.wdata;
          default:       ;
        endcase
        return;
      end
      case (word)
        REG_CTRL:      compare(what, t.rdata, staged_ctrl, 32'h0000_FF07);
        REG_KEY0:      compare(what, t.rdata, staged_key0, 32'hFFFF_FFFF);
        REG_KEY1:      compare(what, t.rdata, staged_key1, 32'h00FF_FFFF);
        REG_ARG:       compare(what, t.rdata, staged_arg, 32'h030F_3FFF);
        REG_TEMPLATE0: compare(what, t.rdata, staged_template0, 32'h3F3F_3F3F);
        REG_TEMPLATE1: compare(what, t.rdata, staged_template1, 32'h000F_037F);
        REG_DOORBELL:  compare(what, t.rdata, 32'd0, 32'hFFFF_FFFF);
        REG_STATUS:    check_status(t, in_reset, near_reset);
        default:       ;
      endcase
      return;
    end

    if (in_reset && !t.error) begin
      fail($sformatf("%s answered OKAY with the core side in reset", what));
      return;
    end
    if (!near_reset && t.error)
      fail($sformatf("%s answered ERROR", what));
    if (!near_reset && t.waits > CORE_ACCESS_LIMIT && t.t_start > fabric_release_cycle + 8)
      fail($sformatf("%s held %0d wait cycles", what, t.waits));
    if (t.error)
      return;
    if (t.write) begin
      if (word == REG_CLOCK_FORCE) begin
        clock_force = t.wdata[7:0];
        clock_force_known = 1'b1;
      end
      return;
    end
    if (word == REG_CLOCK_FORCE) begin
      if (clock_force_known)
        compare(what, t.rdata, {24'd0, clock_force}, 32'h0000_00FF);
    end else if (word == REG_LANE_READY) begin
      if (t.t_end < core_release_cycle + CLEAR_CYCLES)
        compare(what, t.rdata, 32'd0, 32'h0000_00FF);
      else if (t.t_start > core_release_cycle + CLEAR_CYCLES + CLEAR_SLACK)
        compare(what, t.rdata, 32'hFF, 32'h0000_00FF);
    end else if (!t.addr[2]) begin
      longint low;
      longint high;
      longint before_low;
      longint before_high;
      models[lane].counter_bounds(index, t.t_start, t.t_end, low, high);
      snapshot_taken = 1'b1;
      if (t.t_begin < core_assert_time) begin
        // A read that began before the core reset may return the count at an instant before the
        // assertion, or else zero or the count since the release. The models may not have reset yet.
        if (core_reset_pending) begin
          before_low = low;
          before_high = high;
          high = 0;
        end else begin
          models[lane].counter_bounds_before_reset(index, t.t_start, t.t_end, before_low, before_high);
        end
        if ((t.rdata < before_low || t.rdata > before_high) && t.rdata > high)
          fail($sformatf("lane %0d counter %0d read %0d across the core reset, expected %0d to %0d or 0 to %0d",
                         lane, index, t.rdata, before_low, before_high, high));
      end else if (t.rdata < low || t.rdata > high) begin
        fail($sformatf("lane %0d counter %0d read %0d, expected %0d to %0d", lane, index, t.rdata, low, high));
      end
    end else if (snapshot_taken || (snapshot_before_reset && t.t_begin < core_assert_time)) begin
      compare(what, t.rdata, 32'd0, 32'h0000_FFFF);
    end
  endfunction

  function automatic void compare(string what, logic [31:0] seen, logic [31:0] expected, logic [31:0] mask);
    if ((seen & mask) != (expected & mask))
      fail($sformatf("%s returned %08h, expected %08h (mask %08h)", what, seen, expected, mask));
  endfunction

  function automatic void check_status(ahb_t t, bit in_reset, bit near_reset);
    int count;
    count = int'(t.rdata[3:0]);
    if (count > 8)
      fail($sformatf("STATUS shows %0d commands", count));
    if (t.rdata[4] != (count == 8))
      fail($sformatf("STATUS %08h: full flag disagrees with the count", t.rdata));
    if (in_reset && !t.rdata[8])
      fail("STATUS bit 8 clear with core_rst_n low");
    if (!near_reset && t.rdata[8])
      fail("STATUS bit 8 set with the core out of reset");
    if (in_reset && count != 0)
      fail($sformatf("STATUS shows %0d commands with the core in reset", count));
    if (!near_reset && fabric_reset_edges == 0 && t.t_start > last_bound && count != 0)
      fail($sformatf("STATUS shows %0d commands after every command was delivered", count));
    if (count > status_peak)
      status_peak = count;
  endfunction

  // commands

  function automatic ahb_t write_of(logic [11:0] addr, logic [31:0] data);
    return transfer(1'b1, addr, data);
  endfunction

  task automatic send_command(logic [2:0] op, logic [7:0] mask, int key_index, int way, int scale, int id,
                              int copies, output command issued);
    logic [55:0] key;
    key = key_index >= 0 ? keys[key_index].key : '0;
    ahb_acquire();
    last_command = null;
    ahb_batch.push_back(write_of(REG_CTRL, {16'd0, mask, 5'd0, op}));
    ahb_batch.push_back(write_of(REG_KEY0, key[31:0]));
    ahb_batch.push_back(write_of(REG_KEY1, {8'd0, key[55:32]}));
    ahb_batch.push_back(write_of(REG_ARG, {6'd0, 2'(way), 4'd0, 4'(scale), 2'd0, 14'(id)}));
    repeat (copies)
      ahb_batch.push_back(write_of(REG_DOORBELL, 32'd0));
    ahb_run();
    issued = last_command;
    ahb_release();
  endtask

  task automatic send_template(logic [7:0] mask, int type_code, row_t row);
    ahb_acquire();
    ahb_batch.push_back(write_of(REG_CTRL, {16'd0, mask, 5'd0, 3'(OP_TEMPLATE)}));
    ahb_batch.push_back(write_of(REG_TEMPLATE0, {2'd0, row.quantity, 2'd0, row.price, 2'd0, row.side, 2'd0, row.symbol}));
    ahb_batch.push_back(write_of(REG_TEMPLATE1, {12'd0, 4'(type_code), 6'd0, row.valid, row.yields, 1'b0, row.last}));
    ahb_batch.push_back(write_of(REG_DOORBELL, 32'd0));
    ahb_run();
    ahb_release();
  endtask

  // ADD and optional SUBSCRIBE, with the key live once both are certain to have landed
  task automatic add_entry(logic [7:0] mask, int key_index, bit subscribe);
    command add;
    command sub;
    send_command(3'(OP_ADD), mask, key_index, keys[key_index].way, keys[key_index].scale, keys[key_index].id, 1, add);
    keys[key_index].live_from = add != null ? add.t_bound : cycle;
    if (subscribe) begin
      send_command(3'(OP_SUBSCRIBE), mask, key_index, keys[key_index].way, keys[key_index].scale, keys[key_index].id, 1, sub);
      if (sub != null)
        if (sub.t_bound + VISIBILITY_CYCLES > keys[key_index].live_from)
          keys[key_index].live_from = sub.t_bound + VISIBILITY_CYCLES;
    end
  endtask

  task automatic load_layouts(logic [7:0] mask, int first, int last);
    for (int t = first; t <= last; t++)
      send_template(mask, t, layouts[t]);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic wait_settled();
    while (cycle < last_bound + VISIBILITY_CYCLES + 8)
      @(posedge core_clk);
  endtask

  // resets

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    core_assert_cycle = cycle;
    core_assert_time = $realtime;
    core_reset_pending = 1'b1;
    rx_flush = 1'b1;
    last_bound = cycle;
    clock_force = '0;
    clock_force_known = 1'b1;
    snapshot_before_reset = snapshot_taken;
    snapshot_taken = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      ready_seen[l] = 1'b0;
      ready_late[l] = 1'b0;
    end
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    rx_flush = 1'b0;
  endtask

  task automatic assert_fabric_reset();
    command group[$];
    fabric_rst_n = 1'b0;
    fabric_resets++;
    reset_staged = '{staged_ctrl, staged_key0, staged_key1, staged_arg, staged_template0, staged_template1};
    staged_ctrl = '0;
    staged_key0 = '0;
    staged_key1 = '0;
    staged_arg = '0;
    staged_template0 = '0;
    staged_template1 = '0;
    foreach (all_commands[i])
      if (all_commands[i].fate == FATE_LANDS && all_commands[i].t_bound > cycle) begin
        all_commands[i].fate = FATE_MAYBE;
        group.push_back(all_commands[i]);
      end
    if (group.size() > 0)
      maybe_groups.push_back(group);
    last_group_open = group.size() > 0;
  endtask

  task automatic release_fabric_reset();
    fabric_rst_n = 1'b1;
    fabric_release_cycle = cycle;
  endtask

  task automatic wait_lanes_ready();
    logic [31:0] value;
    int polls;
    value = 32'h100;
    polls = 0;
    while (value[8] && polls < 200) begin
      ahb_read(REG_STATUS, value);
      polls++;
    end
    value = '0;
    while (value[7:0] != 8'hFF && polls < 400) begin
      ahb_read(REG_LANE_READY, value);
      polls++;
    end
    if (value[7:0] != 8'hFF)
      fail("LANE_READY never reached FF");
  endtask

  task automatic bring_up();
    #1;
    wait_cycles(20);
    #0.25;
    release_fabric_reset();
    wait_cycles(4);
    #0.25;
    release_core_reset();
    wait_lanes_ready();
  endtask

  // checking

  task automatic drain();
    int stream_busy;
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    do begin
      @(posedge core_clk);
      stream_busy = 0;
      for (int l = 0; l < LANES; l++)
        if (stream_left[l] > 0 || rx_queue[l].size() > 0 || rx_current[l] != null)
          stream_busy++;
    end while (stream_busy > 0);
    while (cycle - last_accept_any < 150 || cycle - last_event_cycle < 150)
      @(posedge core_clk);
    for (int l = 0; l < LANES; l++)
      models[l].flush(cycle);
  endtask

  task automatic check_counters(logic [7:0] mask, bit high_words);
    logic [31:0] value;
    for (int l = 0; l < LANES; l++) begin
      if (!mask[l])
        continue;
      for (int c = 0; c < COUNTERS; c++) begin
        ahb_read(12'h800 + 12'(64 * l + 8 * c), value);
        if (high_words)
          ahb_read(12'h804 + 12'(64 * l + 8 * c), value);
      end
    end
  endtask

  function automatic void report_fates();
    int count [3];
    count = '{0, 0, 0};
    foreach (maybe_groups[g])
      foreach (maybe_groups[g][i])
        count[maybe_groups[g][i].fate]++;
    $display("bench: commands queued at a fabric reset: %0d landed, %0d lost, %0d not probed",
             count[FATE_LANDS], count[FATE_LOST], count[FATE_MAYBE]);
  endfunction

  function automatic void check_fates();
    foreach (maybe_groups[g]) begin
      bit lost;
      lost = 1'b0;
      foreach (maybe_groups[g][i]) begin
        command c;
        c = maybe_groups[g][i];
        if (c.fate == FATE_LOST)
          lost = 1'b1;
        else if (c.fate == FATE_LANDS && lost)
          fail($sformatf("%s landed after an earlier queued command was lost", c.describe()));
      end
    end
  endfunction

  // directed lookups

  function automatic void check_directed();
    foreach (directed[i]) begin
      message m;
      string what;
      m = directed[i];
      what = $sformatf("%s, a directed lookup,", m.describe());
      if (m.expect_hit && !m.seen_event)
        fail($sformatf("%s gave no event, expected ID %0d in way %0d", what, m.expect_id, m.expect_way));
      else if (m.expect_hit && (m.event_data[EV_ID_LSB +: 14] != m.expect_id || m.event_data[EV_WAY_LSB +: 2] != m.expect_way))
        fail($sformatf("%s reported ID %0d in way %0d, expected ID %0d in way %0d", what,
                       m.event_data[EV_ID_LSB +: 14], m.event_data[EV_WAY_LSB +: 2], m.expect_id, m.expect_way));
      else if (m.expect_miss && m.seen_event)
        fail($sformatf("%s found ID %0d in way %0d, expected no event", what, m.event_data[EV_ID_LSB +: 14],
                       m.event_data[EV_WAY_LSB +: 2]));
      else if (m.expect_hit)
        directed_hits++;
      else
        directed_misses++;
    end
    directed.delete();
  endfunction

  task automatic wait_directed();
    bit waiting;
    do begin
      @(posedge core_clk);
      waiting = 1'b0;
      foreach (directed[i])
        if (!directed[i].complete || cycle < directed[i].t_last + 60)
          waiting = 1'b1;
    end while (waiting);
    check_directed();
  endtask

  // a type 1 lookup of the key on every lane in mask with a fixed answer
  function automatic void queue_lookup(logic [7:0] mask, int key_index, bit found, int id, int way);
    for (int l = 0; l < LANES; l++) begin
      message m;
      if (!mask[l])
        continue;
      m = key_message(l, 1, key_index, 4);
      m.expect_hit = found;
      m.expect_miss = !found;
      m.expect_id = 14'(id);
      m.expect_way = 2'(way);
      directed.push_back(m);
      rx_queue[l].push_back(m);
    end
  endfunction

  task automatic lookup_lanes(logic [7:0] mask, int key_index, bit found, int id, int way);
    queue_lookup(mask, key_index, found, id, way);
    wait_directed();
  endtask

  task automatic subscribe_ids(logic [7:0] mask, int ids[$]);
    command issued;
    foreach (ids[i])
      send_command(3'(OP_SUBSCRIBE), mask, -1, 0, 0, ids[i], 1, issued);
  endtask

  // the template registers are written first and the other staging registers after them with the
  // inverted row, so a decode that lets another write reach a template field corrupts the row
  task automatic send_template_first(logic [7:0] mask, int type_code, row_t row);
    logic [31:0] first;
    logic [31:0] second;
    first = {2'd0, row.quantity, 2'd0, row.price, 2'd0, row.side, 2'd0, row.symbol};
    second = {12'd0, 4'(type_code), 6'd0, row.valid, row.yields, 1'b0, row.last};
    ahb_acquire();
    ahb_batch.push_back(write_of(REG_TEMPLATE0, first));
    ahb_batch.push_back(write_of(REG_TEMPLATE1, second));
    ahb_batch.push_back(write_of(REG_CTRL, {~first[31:16], mask, 5'd0, 3'(OP_TEMPLATE)}));
    ahb_batch.push_back(write_of(REG_KEY0, ~first));
    ahb_batch.push_back(write_of(REG_KEY1, ~second));
    ahb_batch.push_back(write_of(REG_ARG, ~(first ^ second)));
    ahb_batch.push_back(write_of(REG_DOORBELL, 32'd0));
    ahb_run();
    ahb_release();
  endtask

  task automatic read_staging();
    logic [31:0] value;
    ahb_read(REG_CTRL, value);
    ahb_read(REG_KEY0, value);
    ahb_read(REG_KEY1, value);
    ahb_read(REG_ARG, value);
    ahb_read(REG_TEMPLATE0, value);
    ahb_read(REG_TEMPLATE1, value);
  endtask

  task automatic finish_run();
    drain();
    check_directed();
    check_counters(8'hFF, 1'b1);
    check_fates();
    $display("FIGURE cycles %0d", cycle);
    $display("bench: %0d events, %0d beats, %0d commands, latency checked on %0d events (worst %0d), FIFO peak %0d",
             events_seen, beats_accepted, all_commands.size(), latency_checked, latency_worst, status_peak);
    $display("bench: %0d messages judged while a command could still be landing, longest DOORBELL stall %0d cycles",
             judged_open, doorbell_stall);
    $display("bench: ahb monitor: %0d data phases, %0d ERROR responses, %0d data phases ended by a fabric reset",
             monitor_phases, monitor_errors, monitor_cut);
    if (maybe_groups.size() > 0)
      report_fates();
    if (early_events > 0)
      $display("bench: %0d events left before the last beat of their message was taken", early_events);
    if (directed_hits + directed_misses > 0)
      $display("bench: %0d directed lookups found with the expected ID and way, %0d directed misses confirmed",
               directed_hits, directed_misses);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // runs

  function automatic int pool_all(ref int pool[$], input int first, input int last);
    pool.delete();
    for (int i = first; i <= last; i++)
      pool.push_back(i);
    return pool.size();
  endfunction

  task automatic run_workload();
    int pool[$];
    int buckets[$];
    int types[$];
    int id;
    longint window_start;
    longint window_end;
    longint events_start;
    longint rate;
    int messages;
    messages = 1400;
    types = {1};
    bring_up();
    load_layouts(8'hFF, 1, 1);
    id = 100;
    for (int b = 0; b < 8; b++) begin
      int bucket;
      do
        bucket = $urandom_range(255);
      while (bucket inside {buckets});
      buckets.push_back(bucket);
      for (int w = 0; w < 2; w++) begin
        pool.push_back(new_key(bucket, w, id, $urandom_range(15)));
        id += 7;
      end
    end
    foreach (pool[i])
      add_entry(8'hFF, pool[i], 1'b1);
    for (int b = 0; b < 8; b++)
      for (int w = 2; w < 4; w++) begin
        pool.push_back(new_key(buckets[b], w, id, $urandom_range(8)));
        keys[pool[$]].live_from = 64'h7FFF_FFFF_FFFF;
        id += 7;
      end
    wait_settled();

    for (int l = 0; l < LANES; l++)
      set_stream(l, messages, types, pool);

    // more entries land in the same buckets during traffic
    fork
      begin
        wait_cycles(100);
        for (int i = 16; i < 32; i++) begin
          int index;
          index = pool[i];
          keys[index].live_from = 64'h7FFF_FFFF_FFFF;
          add_entry(8'hFF, index, 1'b1);
        end
        for (int i = 0; i < 4; i++) begin
          command again;
          int index;
          index = pool[i];
          send_command(3'(OP_ADD), 8'hFF, index, keys[index].way, $urandom_range(15), keys[index].id, 1, again);
        end
      end
    join_none

    wait_cycles(400);
    window_start = cycle;
    events_start = events_seen;
    wait_cycles(4000);
    window_end = cycle;
    rate = (events_seen - events_start) * 1000 / (window_end - window_start);
    $display("FIGURE events_per_kcycle %0d", rate);
    if (rate < 1995)
      fail($sformatf("workload gave %0d events per 1,000 cycles, below 1995", rate));
    finish_run();
  endtask

  task automatic run_ordering();
    int pool[$];
    int types[$];
    int image [4];
    int bucket;
    int base_id;
    int subscribed[$];
    int ids [4];
    bit state [4];
    bit toggling;
    bucket = $urandom_range(255);
    types = {1};
    bring_up();
    load_layouts(8'hFF, 1, 1);

    // keys for the subscription changes, with IDs in one bitmap word and next to each other
    ahb_write(REG_CLOCK_FORCE, 32'h0000_0011);
    ids[0] = 4660;
    ids[1] = ids[0] ^ 1;
    ids[2] = ids[0] ^ 63;
    ids[3] = 9000;
    for (int k = 0; k < 4; k++) begin
      int other;
      do
        other = $urandom_range(255);
      while (other == bucket);
      subscribed.push_back(new_key(other, k, ids[k], k));
      add_entry(8'hFF, subscribed[k], 1'b1);
      state[k] = 1'b1;
    end

    base_id = 2000;
    for (int k = 0; k < 5; k++) begin
      pool.push_back(new_key(bucket, 0, base_id + k, k + 4));
      send_command(3'(OP_SUBSCRIBE), 8'hFF, -1, 0, 0, base_id + k, 1, last_command);
    end
    pool.push_back(new_key(-1, 2, base_id + 9, 8));
    keys[pool[5]].id = 14'(base_id + 9);
    send_command(3'(OP_SUBSCRIBE), 8'hFF, -1, 0, 0, base_id + 9, 1, last_command);
    add_entry(8'hFF, pool[5], 1'b0);
    for (int w = 0; w < 4; w++)
      image[w] = -1;
    image[0] = pool[0];
    image[1] = pool[1];
    send_command(3'(OP_ADD), 8'hFF, pool[0], 0, 3, keys[pool[0]].id, 1, last_command);
    send_command(3'(OP_ADD), 8'hFF, pool[1], 1, 5, keys[pool[1]].id, 1, last_command);
    wait_settled();

    // staggered streams so lookups fall at every phase of the commands
    for (int l = 0; l < LANES; l++) begin
      stream_min_beats[l] = l < 4 ? 4 : 5;
      if (l % 4 == 0)
        set_stream(l, 100000, types, {pool, subscribed});
      else
        set_stream(l, 100000, types, pool);
      wait_cycles(1);
    end
    stream_extra[0] = 2;
    stream_extra[4] = 1;

    toggling = 1'b1;
    fork
      for (int step = 0; step < 40; step++) begin
        int k;
        logic [7:0] mask;
        k = $urandom_range(3) == 0 ? $urandom_range(3) : 0;
        case ($urandom_range(3))
          0: mask = 8'h01;
          1: mask = 8'h10;
          default: mask = 8'hFF;
        endcase
        state[k] = !state[k];
        send_command(state[k] ? 3'(OP_SUBSCRIBE) : 3'(OP_UNSUBSCRIBE), mask, -1, 0, 0, ids[k], 1, last_command);
        repeat ($urandom_range(60, 2))
          @(posedge fabric_clk);
        if (step == 39)
          toggling = 1'b0;
      end
    join_none

    for (int step = 0; step < 48; step++) begin
      int choice;
      int key_index;
      int from;
      int to;
      choice = $urandom_range(3);
      from = $urandom_range(3);
      to = $urandom_range(3);
      key_index = pool[$urandom_range(4)];
      foreach (image[w])
        if (image[w] == key_index)
          from = w;
      if (to == from)
        to = (to + 1) % 4;
      case (choice)
        0: begin
          // move: add in the new way, then delete the old one
          send_command(3'(OP_ADD), 8'hFF, key_index, to, $urandom_range(15), keys[key_index].id, 1, last_command);
          send_command(3'(OP_DELETE), 8'hFF, key_index, from, 0, 0, 1, last_command);
          image[to] = key_index;
          if (image[from] == key_index)
            image[from] = -1;
        end
        1: begin
          send_command(3'(OP_ADD), 8'hFF, key_index, to, $urandom_range(15), keys[key_index].id, 1, last_command);
          foreach (image[w])
            if (image[w] == key_index)
              image[w] = -1;
          image[to] = key_index;
        end
        2: begin
          send_command(3'(OP_DELETE), 8'hFF, key_index, from, 0, 0, 1, last_command);
          if (image[from] == key_index)
            image[from] = -1;
        end
        default: begin
          send_command(3'(OP_DELETE), 8'hFF, key_index, to, 0, 0, 1, last_command);
          image[to] = -1;
        end
      endcase
      repeat ($urandom_range(40))
        @(posedge fabric_clk);
    end
    while (toggling)
      @(posedge fabric_clk);
    wait_settled();
    wait_cycles(100);
    for (int l = 0; l < LANES; l++)
      stream_left[l] = 0;
    finish_run();
  endtask

  task automatic run_commands();
    int pool[$];
    int credit[$];
    int types[$];
    int ids[$];
    command issued;
    int idle_key;
    bring_up();
    load_layouts(8'hFF, 1, 2);
    for (int k = 0; k < 12; k++) begin
      pool.push_back(new_key(k % 3 == 0 ? 17 : (k % 3 == 1 ? 99 : 201), k % 4, 300 + 13 * k, k));
      ids.push_back(300 + 13 * k);
    end

    // bursts to idle lanes, faster than they retire
    for (int step = 0; step < 70; step++) begin
      logic [2:0] op;
      logic [7:0] mask;
      int key_index;
      int copies;
      case ($urandom_range(19))
        0, 1, 2, 3, 4, 5, 6, 7: op = 3'(OP_ADD);
        8, 9, 10, 11, 12:       op = 3'(OP_SUBSCRIBE);
        13, 14:                 op = 3'(OP_DELETE);
        15, 16:                 op = 3'(OP_UNSUBSCRIBE);
        default:                op = 3'(OP_TEMPLATE);
      endcase
      if (step < 12)
        op = step % 2 == 0 ? 3'(OP_ADD) : 3'(OP_SUBSCRIBE);
      case ($urandom_range(4))
        0: mask = 8'h00;
        1: mask = 8'(1 << $urandom_range(7));
        2: mask = 8'($urandom);
        default: mask = 8'hFF;
      endcase
      key_index = pool[$urandom_range(pool.size() - 1)];
      copies = $urandom_range(1) ? $urandom_range(10, 5) : $urandom_range(4, 1);
      ahb_acquire();
      ahb_batch.push_back(write_of(REG_CTRL, {16'd0, mask, 5'd0, op}));
      if (op == OP_TEMPLATE) begin
        row_t row;
        row = $urandom_range(1) ? layouts[2] : layout(1, 1, 20, 0, 12, 8, 28);
        ahb_batch.push_back(write_of(REG_TEMPLATE0, {2'd0, row.quantity, 2'd0, row.price, 2'd0, row.side, 2'd0, row.symbol}));
        ahb_batch.push_back(write_of(REG_TEMPLATE1, {12'd0, 4'd2, 6'd0, row.valid, row.yields, 1'b0, row.last}));
      end else begin
        ahb_batch.push_back(write_of(REG_KEY0, keys[key_index].key[31:0]));
        ahb_batch.push_back(write_of(REG_KEY1, {8'd0, keys[key_index].key[55:32]}));
        ahb_batch.push_back(write_of(REG_ARG, {6'd0, 2'($urandom_range(3)), 4'd0, 4'($urandom_range(15)), 2'd0, keys[key_index].id}));
      end
      repeat (copies)
        ahb_batch.push_back(write_of(REG_DOORBELL, 32'd0));
      if ($urandom_range(4) == 0)
        ahb_batch.push_back(transfer(1'b0, REG_STATUS, '0));
      ahb_run();
      ahb_release();
    end
    wait_settled();

    // distinct ADDs queued behind a backlog of subscription changes reach the lanes at the credit limit
    for (int k = 0; k < 12; k++) begin
      credit.push_back(new_key(-1, k % 4, 400 + k, 15 - k));
      send_command(3'(OP_SUBSCRIBE), 8'hFF, credit[k], 0, 0, 400 + k, 1, issued);
    end
    doorbell_stall = 0;
    for (int chunk = 0; chunk < 3; chunk++) begin
      ahb_acquire();
      ahb_batch.push_back(write_of(REG_CTRL, {16'd0, 8'hFF, 5'd0, 3'(OP_SUBSCRIBE)}));
      ahb_batch.push_back(write_of(REG_ARG, {18'd0, 14'(400 + chunk)}));
      repeat (56)
        ahb_batch.push_back(write_of(REG_DOORBELL, 32'd0));
      ahb_batch.push_back(write_of(REG_CTRL, {16'd0, 8'hFF, 5'd0, 3'(OP_ADD)}));
      for (int k = 4 * chunk; k < 4 * chunk + 4; k++) begin
        ahb_batch.push_back(write_of(REG_KEY0, keys[credit[k]].key[31:0]));
        ahb_batch.push_back(write_of(REG_KEY1, {8'd0, keys[credit[k]].key[55:32]}));
        ahb_batch.push_back(write_of(REG_ARG, {6'd0, keys[credit[k]].way, 4'd0, keys[credit[k]].scale, 2'd0,
                                               keys[credit[k]].id}));
        ahb_batch.push_back(write_of(REG_DOORBELL, 32'd0));
      end
      ahb_run();
      ahb_release();
    end
    if (doorbell_stall == 0)
      fail("the subscription backlog never filled the FIFO, so the credit path went untested");
    wait_settled();
    pool = {pool, credit};

    // every lane looks every key up, and a message of the rewritten type
    for (int l = 0; l < LANES; l++) begin
      foreach (pool[i])
        rx_queue[l].push_back(key_message(l, 1, pool[i], 4));
      foreach (pool[i])
        rx_queue[l].push_back(key_message(l, 2, pool[i], 4));
    end
    drain();

    // a command to a lane whose clock has stopped
    wait_cycles(300);
    idle_key = new_key(-1, 3, 777, 2);
    add_entry(8'h80, idle_key, 1'b1);
    wait_settled();
    rx_queue[7].push_back(key_message(7, 1, idle_key, 4));
    rx_queue[6].push_back(key_message(6, 1, idle_key, 4));
    finish_run();
  endtask

  task automatic run_core_reset();
    int pool[$];
    int stales[$];
    int types[$];
    int stale;
    int ghost;
    logic [31:0] value;
    types = {1, 4};
    bring_up();
    for (int round = 0; round < 2; round++) begin
      command issued;
      ahb_t result;
      load_layouts(8'hFF, 1, 4);
      pool.delete();
      for (int k = 0; k < 8; k++) begin
        pool.push_back(new_key(-1, k % 4, 500 + 40 * round + k, k));
        add_entry(8'hFF, pool[k], 1'b1);
      end
      stale = new_key(-1, 2, 600 + round, 1);
      stales.push_back(stale);
      send_command(3'(OP_SUBSCRIBE), 8'hFF, stale, 2, 1, 600 + round, 1, issued);
      pool.push_back(stale);
      keys[stale].live_from = 0;
      wait_settled();
      for (int l = 0; l < LANES; l++)
        set_stream(l, 100000, types, pool);
      wait_cycles(200 + 37 * round);

      // queue commands behind the lanes, then reset the core side under traffic
      send_command(3'(OP_ADD), 8'hFF, stale, 2, 1, 600 + round, 14, issued);
      ahb_read(REG_STATUS, value);
      $display("bench: %0d commands in the FIFO just before the core reset", value[3:0]);
      @(posedge core_clk);
      #(core_period * (0.2 + 0.5 * round));
      assert_core_reset();

      ahb_read(REG_STATUS, value);
      ahb_write(REG_DOORBELL, 32'd0);
      ahb_read(REG_LANE_READY, value);
      ahb_read(12'h800, value);
      ahb_write(REG_CLOCK_FORCE, 32'h0000_00FF);
      wait_cycles(40);

      // a beat and an AHB access in the first cycle after the release
      @(posedge core_clk);
      #0.3;
      for (int l = 0; l < LANES; l++) begin
        message m;
        m = key_message(l, 1, pool[l], 4);
        rx_queue[l].push_back(m);
        rx_current[l] = rx_queue[l].pop_front();
        rx_wait[l] = 0;
        rx_tdata[l] = m.data[0];
        rx_tkeep[l] = m.keep[0];
        rx_tlast[l] = 1'b0;
        rx_tuser[l] = 1'b0;
        rx_tvalid[l] = 1'b1;
      end
      release_core_reset();
      if (round == 0) begin
        ahb_single(transfer(1'b1, REG_CLOCK_FORCE, 32'h0000_005A), result);
      end else begin
        @(posedge fabric_clk);
        ahb_single(transfer(1'b0, REG_LANE_READY, '0), result);
      end
      wait_lanes_ready();
      ahb_read(REG_CLOCK_FORCE, value);
      wait_cycles(60);
    end

    // The lanes take no command while they clear after a core reset, so the FIFO fills and the next
    // DOORBELL is held. A second core reset meanwhile ends that DOORBELL with ERROR.
    begin
      ahb_t held_batch[$];
      int stalled;
      bit found;
      bit filling;
      ghost = new_key(-1, 2, 1799, 1);
      @(posedge core_clk);
      #0.3;
      assert_core_reset();
      wait_cycles(30);
      release_core_reset();
      value = 32'h100;
      while (value[8])
        ahb_read(REG_STATUS, value);
      filling = 1'b1;
      fork
        begin
          ahb_acquire();
          ahb_batch.push_back(write_of(REG_CTRL, {16'd0, 8'hFF, 5'd0, 3'(OP_ADD)}));
          ahb_batch.push_back(write_of(REG_KEY0, keys[ghost].key[31:0]));
          ahb_batch.push_back(write_of(REG_KEY1, {8'd0, keys[ghost].key[55:32]}));
          ahb_batch.push_back(write_of(REG_ARG, {6'd0, keys[ghost].way, 4'd0, keys[ghost].scale, 2'd0, keys[ghost].id}));
          repeat (12)
            ahb_batch.push_back(write_of(REG_DOORBELL, 32'd0));
          ahb_run();
          held_batch = ahb_done;
          ahb_release();
          filling = 1'b0;
        end
      join_none
      stalled = 0;
      while (stalled < 4 && filling) begin
        @(posedge fabric_clk);
        stalled = !ahb_hreadyout ? stalled + 1 : 0;
      end
      #0.9;
      assert_core_reset();
      while (filling)
        @(posedge fabric_clk);
      found = 1'b0;
      foreach (held_batch[i])
        if (held_batch[i].addr == REG_DOORBELL && held_batch[i].t_start <= core_assert_cycle
            && held_batch[i].t_end >= core_assert_cycle && held_batch[i].waits > 0) begin
          found = 1'b1;
          if (!held_batch[i].error)
            fail($sformatf("DOORBELL held %0d cycles on a full FIFO answered OKAY across the core reset",
                           held_batch[i].waits));
          else
            $display("bench: DOORBELL held %0d cycles on a full FIFO answered ERROR at the core reset",
                     held_batch[i].waits);
        end
      if (!found)
        fail("no DOORBELL was held on a full FIFO when the core reset was asserted");
      wait_cycles(40);
      release_core_reset();
    end

    // twelve ADDs written back to back as soon as STATUS bit 8 falls, while the lanes still clear
    begin
      int reload[$];
      int polls;
      int longest;
      int answered;
      value = 32'h100;
      polls = 0;
      while (value[8] && polls < 100) begin
        ahb_read(REG_STATUS, value);
        polls++;
      end
      for (int k = 0; k < 12; k++) begin
        if (k == 9)
          reload.push_back(new_key(keys[reload[3]].bucket, keys[reload[3]].way, 1800 + k, k));
        else
          reload.push_back(new_key(-1, k % 4, 1800 + k, k));
      end
      ahb_acquire();
      ahb_batch.push_back(write_of(REG_CTRL, {16'd0, 8'hFF, 5'd0, 3'(OP_ADD)}));
      foreach (reload[k]) begin
        ahb_batch.push_back(write_of(REG_KEY0, keys[reload[k]].key[31:0]));
        ahb_batch.push_back(write_of(REG_KEY1, {8'd0, keys[reload[k]].key[55:32]}));
        ahb_batch.push_back(write_of(REG_ARG, {6'd0, keys[reload[k]].way, 4'd0, keys[reload[k]].scale, 2'd0,
                                               keys[reload[k]].id}));
        ahb_batch.push_back(write_of(REG_DOORBELL, 32'd0));
      end
      ahb_run();
      longest = 0;
      answered = 0;
      foreach (ahb_done[i])
        if (ahb_done[i].addr == REG_DOORBELL) begin
          if (ahb_done[i].error || !ahb_done[i].done)
            fail($sformatf("DOORBELL %0d of the reload after the core reset did not answer OKAY", answered));
          if (ahb_done[i].waits > longest)
            longest = ahb_done[i].waits;
          answered++;
        end
      ahb_release();
      $display("bench: %0d reload DOORBELLs from %0d cycles after the core release, longest wait %0d fabric cycles",
               answered, ahb_done.size() > 0 ? int'(ahb_done[1].t_start - core_release_cycle) : -1, longest);
      load_layouts(8'hFF, 1, 1);
      foreach (reload[k])
        send_command(3'(OP_SUBSCRIBE), 8'hFF, -1, 0, 0, keys[reload[k]].id, 1, last_command);
      send_command(3'(OP_SUBSCRIBE), 8'hFF, -1, 0, 0, keys[ghost].id, 1, last_command);
      wait_settled();
      queue_lookup(8'hFF, ghost, 1'b0, 0, 0);
      // a later ADD to the same bucket and way replaces the key, as reload 9 does to reload 3
      foreach (reload[k]) begin
        bit replaced;
        replaced = 1'b0;
        for (int j = k + 1; j < reload.size(); j++)
          if (same_slot(reload[j], reload[k]))
            replaced = 1'b1;
        if (replaced)
          queue_lookup(8'hFF, reload[k], 1'b0, 0, 0);
        else
          queue_lookup(8'hFF, reload[k], 1'b1, keys[reload[k]].id, keys[reload[k]].way);
      end
      if (!same_slot(reload[9], reload[3]))
        fail("reload 9 does not share the bucket and way of reload 3");
      wait_directed();
      $display("bench: the reload's ADDs reached every lane in order, and none of the ADDs cleared from the FIFO");
    end

    // core resets at set phases while ADDs and counter reads are in flight
    for (int phase = 0; phase < 3; phase++) begin
      int busy[$];
      ahb_t busy_batch[$];
      int outcome [$];
      int fates[$];
      for (int k = 0; k < 12; k++)
        busy.push_back(new_key(-1, k % 4, 1900 + 12 * phase + k, 4));
      fork
        begin
          ahb_acquire();
          ahb_batch.push_back(write_of(REG_CTRL, {16'd0, 8'hFF, 5'd0, 3'(OP_ADD)}));
          foreach (busy[k]) begin
            ahb_batch.push_back(write_of(REG_KEY0, keys[busy[k]].key[31:0]));
            ahb_batch.push_back(write_of(REG_KEY1, {8'd0, keys[busy[k]].key[55:32]}));
            ahb_batch.push_back(write_of(REG_ARG, {6'd0, keys[busy[k]].way, 4'd0, 4'd4, 2'd0, keys[busy[k]].id}));
            ahb_batch.push_back(write_of(REG_DOORBELL, 32'd0));
            ahb_batch.push_back(transfer(1'b0, 12'h800 + 12'(8 * (k % 6)), '0));
            ahb_batch[$].idle = 6;
          end
          ahb_run();
          busy_batch = ahb_done;
          ahb_release();
        end
      join_none
      repeat (30 + 11 * phase)
        @(posedge fabric_clk);
      case (phase)
        0: begin
          @(posedge core_clk);
          #(core_period - 0.05);
        end
        1: begin
          @(posedge fabric_clk);
          #0.05;
        end
        default: begin
          @(posedge core_clk);
          #(core_period / 2.0);
        end
      endcase
      assert_core_reset();
      wait_cycles(30);
      release_core_reset();
      while (ahb_locked)
        @(posedge fabric_clk);

      // ERROR or OKAY before the reset loses the ADD, OKAY after the release keeps it
      load_layouts(8'hFF, 1, 1);
      foreach (busy[k])
        send_command(3'(OP_SUBSCRIBE), 8'hFF, -1, 0, 0, keys[busy[k]].id, 1, last_command);
      wait_settled();
      outcome = {0, 0, 0, 0};
      fates = {};
      foreach (busy[k])
        fates.push_back(2);
      foreach (busy_batch[i]) begin
        int k;
        if (busy_batch[i].addr != REG_DOORBELL)
          continue;
        k = (i - 4) / 5;
        if (!busy_batch[i].error && busy_batch[i].t_start > core_release_cycle)
          fates[k] = 0;
        else if (busy_batch[i].error || busy_batch[i].t_end < core_assert_cycle)
          fates[k] = 1;
      end

      // a later ADD that lands in the same bucket and way replaces the key, and one across the edge may
      foreach (busy[k]) begin
        int later;
        later = 1;
        for (int j = k + 1; j < busy.size(); j++)
          if (same_slot(busy[j], busy[k]) && fates[j] != 1)
            later = fates[j] == 0 ? 0 : (later == 0 ? 0 : 2);
        if (fates[k] == 0 && later == 1) begin
          queue_lookup(8'hFF, busy[k], 1'b1, keys[busy[k]].id, keys[busy[k]].way);
          outcome[0]++;
        end else if (fates[k] == 1 || (fates[k] == 0 && later == 0)) begin
          queue_lookup(8'hFF, busy[k], 1'b0, 0, 0);
          outcome[fates[k] == 1 ? 1 : 3]++;
        end else begin
          outcome[2]++;
        end
      end
      wait_directed();
      $display("bench: core reset %0d under AHB traffic: %0d ADDs answered OKAY after the release and found, %0d lost as allowed, %0d across the edge, %0d replaced by a later ADD",
               phase, outcome[0], outcome[1], outcome[2], outcome[3]);
      if (outcome[0] + outcome[3] == 0)
        fail($sformatf("core reset %0d: no ADD was answered OKAY after the release", phase));
    end

    // reload without the stale ADDs, then look the stale keys up
    load_layouts(8'hFF, 1, 1);
    foreach (pool[i])
      if (pool[i] != stale)
        add_entry(8'hFF, pool[i], 1'b1);
    foreach (stales[i])
      send_command(3'(OP_SUBSCRIBE), 8'hFF, stales[i], 2, 1, keys[stales[i]].id, 1, last_command);
    wait_settled();
    types = {1};
    for (int l = 0; l < LANES; l++)
      set_stream(l, 60, types, pool);
    for (int l = 0; l < LANES; l++)
      foreach (stales[i])
        rx_queue[l].push_back(key_message(l, 1, stales[i], 4));
    finish_run();
  endtask

  task automatic run_fabric_reset();
    int pool[$];
    int probes[$];
    int types[$];
    int chain;
    int link;
    bit backlog;
    ahb_t bypass;
    logic [31:0] value;
    types = {1};
    bring_up();
    load_layouts(8'hFF, 1, 1);
    for (int k = 0; k < 8; k++) begin
      pool.push_back(new_key(-1, k % 4, 700 + k, k));
      add_entry(8'hFF, pool[k], 1'b1);
    end
    for (int k = 0; k < 24; k++) begin
      probes.push_back(new_key(-1, k % 4, 800 + k, 8));
      send_command(3'(OP_SUBSCRIBE), 8'hFF, -1, 0, 0, 800 + k, 1, last_command);
    end
    wait_settled();
    for (int l = 0; l < LANES; l++)
      set_stream(l, 100000, types, pool);
    wait_cycles(100);

    for (int round = 0; round < 4; round++) begin
      ahb_t result;
      // a burst of ADDs cut by the fabric reset
      fork
        begin
          ahb_acquire();
          ahb_batch.push_back(write_of(REG_CTRL, {16'd0, 8'hFF, 5'd0, 3'(OP_ADD)}));
          ahb_batch.push_back(write_of(REG_ARG, {6'd0, 2'd3, 4'd0, 4'd8, 2'd0, 14'd0}));
          for (int k = 6 * round; k < 6 * round + 6; k++) begin
            ahb_batch.push_back(write_of(REG_KEY0, keys[probes[k]].key[31:0]));
            ahb_batch.push_back(write_of(REG_KEY1, {8'd0, keys[probes[k]].key[55:32]}));
            ahb_batch.push_back(write_of(REG_ARG, {6'd0, keys[probes[k]].way, 4'd0, 4'd8, 2'd0, keys[probes[k]].id}));
            ahb_batch.push_back(write_of(REG_DOORBELL, 32'd0));
          end
          if (round == 3)
            ahb_batch.push_back(transfer(1'b0, 12'h808, '0));
          ahb_run();
          ahb_release();
        end
      join_none
      repeat (round == 3 ? 27 : 12 + 5 * round)
        @(posedge fabric_clk);
      #(0.4 + 0.2 * round);
      assert_fabric_reset();
      repeat (8)
        @(posedge fabric_clk);
      #0.7;
      while (ahb_locked)
        #0.1;

      // an access whose address phase is in the first cycle after the release
      release_fabric_reset();
      if (round % 2 == 1)
        @(posedge fabric_clk);
      case (round)
        0: ahb_single(transfer(1'b1, REG_KEY0, 32'hC0DE_0000 + 32'(round)), result);
        1: ahb_single(transfer(1'b1, REG_KEY0, 32'hC0DE_0000 + 32'(round)), result);
        2: ahb_single(transfer(1'b1, REG_CLOCK_FORCE, 32'h0000_0024), result);
        default: ahb_single(transfer(1'b0, REG_LANE_READY, '0), result);
      endcase
      if (result.error || result.aborted)
        fail($sformatf("round %0d: access in the first cycle after the fabric release did not complete OKAY", round));
      $display("bench: round %0d: the first transfer after the fabric release was held %0d cycles", round, result.held);
      ahb_read(REG_KEY0, value);
      ahb_read(REG_CTRL, value);
      ahb_read(REG_ARG, value);
      ahb_read(REG_CLOCK_FORCE, value);
      wait_settled();
      for (int k = 6 * round; k < 6 * round + 6; k++)
        for (int l = 0; l < LANES; l++)
          stream_keys[l].push_back(probes[k]);
      wait_cycles(150);
    end

    // Resets at set phases of core_clk and short pulses, while the FIFO holds a chain of ADDs on one key
    // behind a backlog. The pointers are first moved away from zero, and each ADD of the chain has its own
    // ID, so a lost or repeated entry shows in the ID that the lookups report.
    chain = new_key(-1, 1, 1700, 0);
    link = 1;
    for (int i = 0; i < 16; i++)
      send_command(3'(OP_SUBSCRIBE), 8'hFF, -1, 0, 0, 1700 + i, 1, last_command);
    add_entry(8'hFF, chain, 1'b0);
    wait_settled();
    for (int l = 0; l < LANES; l++)
      stream_keys[l].push_back(chain);
    for (int phase = 0; phase < 5; phase++) begin
      int first;
      longint events_before;
      string where;
      for (int i = 0; i < 5; i++) begin
        send_command(3'(OP_ADD), 8'hFF, chain, 1, link % 9, 1700 + link % 16, 1, last_command);
        link++;
      end
      wait_settled();
      first = command_serial;
      backlog = 1'b1;
      fork
        begin
          ahb_acquire();
          ahb_batch.push_back(write_of(REG_CTRL, {16'd0, 8'hFF, 5'd0, 3'(OP_SUBSCRIBE)}));
          ahb_batch.push_back(write_of(REG_ARG, {18'd0, 14'd800}));
          repeat (96)
            ahb_batch.push_back(write_of(REG_DOORBELL, 32'd0));
          ahb_batch.push_back(write_of(REG_CTRL, {16'd0, 8'hFF, 5'd0, 3'(OP_ADD)}));
          ahb_batch.push_back(write_of(REG_KEY0, keys[chain].key[31:0]));
          ahb_batch.push_back(write_of(REG_KEY1, {8'd0, keys[chain].key[55:32]}));
          for (int i = 0; i < 8; i++) begin
            ahb_batch.push_back(write_of(REG_ARG, {6'd0, 2'd1, 4'd0, 4'((link + i) % 9), 2'd0, 14'(1700 + (link + i) % 16)}));
            ahb_batch.push_back(write_of(REG_DOORBELL, 32'd0));
          end
          ahb_run();
          ahb_release();
          backlog = 1'b0;
        end
      join_none
      link += 8;
      while (command_serial < first + 99 && backlog)
        @(posedge fabric_clk);

      events_before = events_seen;
      case (phase)
        0: begin
          where = "just before a core_clk edge";
          @(posedge core_clk);
          #(core_period - 0.05);
        end
        1: begin
          where = "just after a core_clk edge";
          @(posedge core_clk);
          #0.02;
        end
        2: begin
          where = "in the middle of a core_clk cycle";
          @(posedge core_clk);
          #(core_period / 2.0);
        end
        3: begin
          where = "as a 1.0 ns pulse between fabric_clk edges";
          @(posedge fabric_clk);
          #0.4;
        end
        default: begin
          where = "as a 1.5 ns pulse across a fabric_clk edge";
          @(posedge fabric_clk);
          #(FABRIC_PERIOD - 0.7);
        end
      endcase
      assert_fabric_reset();
      if (phase >= 3) begin
        #(phase == 3 ? 1.0 : 1.5);
      end else begin
        repeat (6)
          @(posedge fabric_clk);
        #0.9;
      end
      release_fabric_reset();
      while (ahb_locked)
        @(posedge fabric_clk);
      wait_cycles(300);
      if (events_seen == events_before)
        fail($sformatf("no event in the 300 cycles after a fabric reset %s", where));
      $display("bench: fabric reset %s, after %0d of the chain's ADDs were answered", where,
               command_serial - first - 96);
      wait_settled();
    end

    // test_mode bypasses the fabric synchronizer, so a transfer in the first cycle after the release
    // is taken at once
    @(posedge fabric_clk);
    #0.6;
    assert_fabric_reset();
    test_mode = 1'b1;
    repeat (4)
      @(posedge fabric_clk);
    #0.7;
    release_fabric_reset();
    ahb_single(transfer(1'b1, REG_KEY0, 32'h7E57_0001), bypass);
    if (bypass.error || bypass.aborted || bypass.held != 0 || bypass.waits != 0)
      fail($sformatf("with test_mode at 1 the first transfer after the fabric release was held %0d and waited %0d cycles",
                     bypass.held, bypass.waits));
    repeat (4)
      @(posedge fabric_clk);
    test_mode = 1'b0;
    ahb_read(REG_KEY0, value);
    $display("bench: with test_mode at 1 the first transfer after the release was held %0d cycles", bypass.held);

    wait_cycles(200);
    for (int l = 0; l < LANES; l++)
      stream_left[l] = 0;
    finish_run();
  endtask

  task automatic run_malformed();
    logic [7:0] codes[$] = {8'h10, 8'hFF, 8'h00, 8'h0C, 8'h07, 8'h08, 8'h09, 8'h0A, 8'h0B};
    int pool[$];
    int unknown;
    int unsubscribed;
    message m;
    bring_up();
    load_layouts(8'hFF, 1, 11);
    for (int k = 0; k < 4; k++) begin
      pool.push_back(new_key(-1, k, 900 + k, 2 * k));
      add_entry(8'hFF, pool[k], 1'b1);
    end
    unsubscribed = new_key(-1, 1, 950, 4);
    add_entry(8'hFF, unsubscribed, 1'b0);
    unknown = new_key(-1, 0, 0, 0);
    wait_settled();

    for (int l = 0; l < LANES; l++) begin
      int k;
      k = pool[l % 4];
      // short for its type, tkeep cutting the last field
      rx_queue[l].push_back(key_message(l, 3, k, 5));
      rx_queue[l].push_back(key_message(l, 3, k, 6));
      rx_queue[l].push_back(build_message(l, 8'd3, layouts[3], keys[k].symbol, 6, 47));
      rx_queue[l].push_back(build_message(l, 8'd3, layouts[3], keys[k].symbol, 6, 40));
      rx_queue[l].push_back(build_message(l, 8'd3, layouts[3], keys[k].symbol, 7, 48));
      m = key_message(l, 3, k, 6);
      m.keep[5] = 8'h81;
      rx_queue[l].push_back(m);
      rx_queue[l].push_back(build_message(l, 8'd1, layouts[1], keys[k].symbol, 4, 27));
      rx_queue[l].push_back(build_message(l, 8'd1, layouts[1], keys[k].symbol, 4, 28));
      // fewer than four beats
      for (int beats = 1; beats < 4; beats++) begin
        rx_queue[l].push_back(key_message(l, 2, k, beats));
        rx_queue[l].push_back(key_message(l, 1, k, beats));
      end
      // tuser on different beats
      for (int b = 0; b < 4; b++) begin
        m = key_message(l, 1, k, 4);
        m.user[b] = 1'b1;
        rx_queue[l].push_back(m);
      end
      m = key_message(l, 1, k, 2);
      m.user[1] = 1'b1;
      rx_queue[l].push_back(m);
      // symbol bytes above 0x7F
      for (int i = 0; i < 8; i++) begin
        logic [63:0] symbol;
        symbol = keys[k].symbol;
        symbol[8 * i + 7] = 1'b1;
        rx_queue[l].push_back(build_message(l, 8'd1, layouts[1], symbol, 4, 32));
      end
      // unknown types and invalid rows
      foreach (codes[i])
        rx_queue[l].push_back(build_message(l, codes[i], layouts[1], keys[k].symbol, 8, 64));
      // good messages of every layout, no-event rows, misses, unsubscribed
      rx_queue[l].push_back(key_message(l, 4, k, 4));
      rx_queue[l].push_back(key_message(l, 5, k, 8));
      rx_queue[l].push_back(key_message(l, 6, k, 8));
      rx_queue[l].push_back(key_message(l, 1, k, 10));
      rx_queue[l].push_back(key_message(l, 2, k, 4));
      rx_queue[l].push_back(key_message(l, 1, unknown, 4));
      rx_queue[l].push_back(key_message(l, 1, unsubscribed, 4));
      rx_queue[l].push_back(key_message(l, 4, unknown, 4));
    end
    drain();

    // a template write while a message is arriving
    m = key_message(2, 2, pool[0], 10);
    for (int b = 1; b < 10; b++)
      m.gap[b] = 12;
    rx_queue[2].push_back(m);
    while (m.accepted < 3)
      @(posedge core_clk);
    layouts[2] = layout(1, 1, 20, 4, 5, 9, 36);
    send_template(8'h04, 2, layouts[2]);
    while (!m.complete)
      @(posedge core_clk);
    drain();
    wait_settled();
    rx_queue[2].push_back(key_message(2, 2, pool[0], 5));
    rx_queue[3].push_back(key_message(3, 2, pool[0], 5));
    finish_run();
  endtask

  task automatic run_backpressure();
    int pool[$];
    int types[$];
    types = {1, 2, 3, 4, 5, 6};
    bring_up();
    load_layouts(8'hFF, 1, 11);
    for (int k = 0; k < 16; k++) begin
      pool.push_back(new_key(k < 8 ? 40 + k / 4 : -1, k % 4, 1000 + 3 * k, k));
      add_entry(8'hFF, pool[k], k % 5 != 4);
    end
    wait_settled();
    for (int l = 0; l < LANES; l++) begin
      set_stream(l, 180, types, pool);
      stream_extra[l] = 3;
      stream_gap_percent[l] = 15;
      stream_fault_percent[l] = 10;
    end
    fork
      begin
        for (int step = 0; step < 24; step++) begin
          int key_index;
          command issued;
          key_index = pool[$urandom_range(pool.size() - 1)];
          case ($urandom_range(3))
            0: send_command(3'(OP_ADD), 8'($urandom), key_index, $urandom_range(3), $urandom_range(15), keys[key_index].id, 1, issued);
            1: send_command(3'(OP_DELETE), 8'($urandom), key_index, $urandom_range(3), 0, 0, 1, issued);
            2: send_command(3'(OP_SUBSCRIBE), 8'($urandom), key_index, 0, 0, keys[key_index].id, 1, issued);
            default: send_command(3'(OP_UNSUBSCRIBE), 8'($urandom), key_index, 0, 0, keys[key_index].id, 1, issued);
          endcase
          wait_cycles($urandom_range(150, 20));
        end
      end
    join_none
    for (int phase = 0; phase < 30; phase++) begin
      ready_percent[0] = $urandom_range(90, 10);
      ready_percent[1] = $urandom_range(90, 10);
      wait_cycles(200);
    end
    finish_run();
  endtask

  task automatic run_idle_counters();
    int pool[$];
    int types[$];
    int bursts_running;
    types = {1, 2, 3, 4};
    bring_up();
    load_layouts(8'hFF, 1, 11);
    for (int k = 0; k < 8; k++) begin
      pool.push_back(new_key(-1, k % 4, 1200 + k, k));
      add_entry(8'hFF, pool[k], k != 7);
    end
    wait_settled();
    ahb_write(REG_CLOCK_FORCE, 32'h0000_0003);

    // bursts with idle gaps long enough for the lane clocks to stop
    bursts_running = LANES;
    for (int l = 0; l < LANES; l++) begin
      fork
        automatic int lane = l;
        begin
          stream_types[lane] = types;
          stream_keys[lane] = pool;
          stream_extra[lane] = 2;
          stream_gap_percent[lane] = 5;
          stream_fault_percent[lane] = 20;
          for (int burst = 0; burst < 6; burst++) begin
            wait_cycles($urandom_range(300, 60));
            stream_left[lane] = $urandom_range(30, 4);
            while (stream_left[lane] > 0)
              @(posedge core_clk);
          end
          bursts_running--;
        end
      join_none
    end

    // low and high words while the counters run
    for (int read = 0; read < 40; read++) begin
      logic [31:0] value;
      int lane;
      int index;
      lane = $urandom_range(7);
      index = $urandom_range(5);
      ahb_read(12'h800 + 12'(64 * lane + 8 * index), value);
      ahb_read(12'h804 + 12'(64 * lane + 8 * index), value);
      if (read == 20)
        ahb_write(REG_CLOCK_FORCE, 32'h0000_0000);
      wait_cycles($urandom_range(80, 10));
    end
    while (bursts_running > 0)
      @(posedge core_clk);
    measure_wake(5, pool[0]);
    directed_wake_beats(pool[0]);
    directed_stopped_clock(6);
    finish_run();
  endtask

  task automatic run_registers();
    logic [11:0] plain[$] = {REG_CTRL, REG_KEY0, REG_KEY1, REG_ARG, REG_TEMPLATE0, REG_TEMPLATE1};
    logic [11:0] every[$] = {REG_CTRL, REG_KEY0, REG_KEY1, REG_ARG, REG_TEMPLATE0, REG_TEMPLATE1, REG_DOORBELL,
                             REG_STATUS, REG_CLOCK_FORCE, REG_LANE_READY};
    logic [2:0] sizes[$] = {3'd0, 3'd1, 3'd3, 3'd4};
    logic [11:0] misaligned[$] = {12'h005, 12'h006, 12'h007, 12'h801, 12'h022};
    logic [11:0] unmapped[$] = {12'h028, 12'h02C, 12'h030, 12'h03C, 12'h068, 12'h7FC, 12'h830, 12'h838, 12'h83C,
                                12'h9F4, 12'hA00, 12'hC08, 12'hE40};
    logic [31:0] force_values[$] = {32'h0000_00FF, 32'hFFFF_FF00, 32'h0000_00A5, 32'h0000_0000};
    logic [2:0] bad_opcodes[$] = {3'd0, 3'd6, 3'd7};
    logic [31:0] value;
    ahb_t result;
    int key_index;
    bring_up();

    // reset values
    foreach (every[i])
      ahb_read(every[i], value);

    // every field written and read back, pipelined with idle cycles, through aliases in later passes
    for (int pass = 0; pass < 4; pass++) begin
      ahb_acquire();
      foreach (plain[i]) begin
        logic [31:0] data;
        data = pass == 0 ? 32'hFFFF_FFFF : (pass == 1 ? 32'h0000_0000 : $urandom);
        ahb_batch.push_back(write_of(plain[i] | 12'(64 * $urandom_range(31) * (pass / 2)), data));
        ahb_batch.push_back(transfer(1'b0, plain[i], '0));
        ahb_batch[$].idle = $urandom_range(2);
      end
      ahb_run();
      ahb_release();
      read_staging();
    end

    // illegal sizes, misaligned and unmapped addresses change nothing
    ahb_write(REG_KEY0, 32'h1234_5678);
    ahb_write(REG_CTRL, 32'h0000_0301);
    ahb_acquire();
    foreach (sizes[i]) begin
      ahb_batch.push_back(write_of(REG_KEY0, 32'hDEAD_BEEF));
      ahb_batch[$].size = sizes[i];
      ahb_batch.push_back(transfer(1'b0, REG_KEY0, '0));
      ahb_batch[$].size = sizes[i];
    end
    foreach (misaligned[i])
      ahb_batch.push_back(write_of(misaligned[i], 32'hDEAD_BEEF));
    foreach (unmapped[i]) begin
      ahb_batch.push_back(write_of(unmapped[i], 32'hDEAD_BEEF));
      ahb_batch.push_back(transfer(1'b0, unmapped[i], '0));
    end
    ahb_batch.push_back(transfer(1'b0, REG_KEY0, '0));
    ahb_batch.push_back(transfer(1'b0, REG_CTRL, '0));
    ahb_batch.push_back(transfer(1'b0, 12'h7C4, '0));
    ahb_batch.push_back(transfer(1'b0, 12'h440, '0));
    ahb_run();
    ahb_release();
    read_staging();

    // an unselected transfer is ignored
    result = transfer(1'b1, REG_KEY0, 32'h0BAD_0BAD);
    result.sel = 1'b0;
    ahb_single(result, result);
    read_staging();

    // read-only registers ignore writes
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_write(REG_LANE_READY, 32'h0000_0000);
    ahb_write(12'h800, 32'h0000_1234);
    ahb_write(12'h9EC, 32'h0000_1234);
    ahb_read(REG_STATUS, value);
    ahb_read(REG_LANE_READY, value);
    ahb_read(12'h800, value);
    ahb_read(12'h804, value);

    foreach (force_values[i]) begin
      ahb_write(REG_CLOCK_FORCE, force_values[i]);
      ahb_read(REG_CLOCK_FORCE, value);
    end

    // illegal opcodes send nothing, a zero lane mask is dropped
    load_layouts(8'hFF, 1, 1);
    key_index = new_key(-1, 1, 1500, 6);
    send_command(3'(OP_SUBSCRIBE), 8'hFF, key_index, 1, 6, 1500, 1, last_command);
    foreach (bad_opcodes[i]) begin
      ahb_write(REG_CTRL, {16'd0, 8'hFF, 5'd0, bad_opcodes[i]});
      ahb_write(REG_KEY0, keys[key_index].key[31:0]);
      ahb_write(REG_KEY1, {8'd0, keys[key_index].key[55:32]});
      ahb_write(REG_ARG, {6'd0, 2'd1, 4'd0, 4'd6, 2'd0, 14'd1500});
      ahb_write(REG_DOORBELL, 32'd0);
      ahb_read(REG_STATUS, value);
    end
    send_command(3'(OP_ADD), 8'h00, key_index, 1, 6, 1500, 1, last_command);
    wait_settled();
    ahb_read(REG_STATUS, value);
    for (int l = 0; l < LANES; l++)
      rx_queue[l].push_back(key_message(l, 1, key_index, 4));
    drain();

    // back-to-back SUBSCRIBE doorbells outrun the lanes, so the FIFO must fill and stall the bus
    send_command(3'(OP_ADD), 8'h0F, key_index, 1, 6, 1500, 1, last_command);
    doorbell_stall = 0;
    send_command(3'(OP_SUBSCRIBE), 8'hFF, key_index, 1, 6, 1500, 64, last_command);
    ahb_read(REG_STATUS, value);
    if (doorbell_stall == 0)
      fail("64 back-to-back SUBSCRIBE doorbells never found the FIFO full");
    wait_settled();
    ahb_read(REG_STATUS, value);
    for (int l = 0; l < LANES; l++)
      rx_queue[l].push_back(key_message(l, 1, key_index, 4));
    finish_run();
  endtask

  function automatic void push_command(logic [2:0] op, logic [7:0] mask, int key_index, int way, int scale, int id);
    ahb_batch.push_back(write_of(REG_CTRL, {16'd0, mask, 5'd0, op}));
    ahb_batch.push_back(write_of(REG_KEY0, keys[key_index].key[31:0]));
    ahb_batch.push_back(write_of(REG_KEY1, {8'd0, keys[key_index].key[55:32]}));
    ahb_batch.push_back(write_of(REG_ARG, {6'd0, 2'(way), 4'd0, 4'(scale), 2'd0, 14'(id)}));
    ahb_batch.push_back(write_of(REG_DOORBELL, 32'd0));
  endfunction

  task automatic run_pending();
    int pool[$];
    int stable[$];
    int other[$];
    int churn[$];
    int strangers[$];
    int types[$];
    int bucket_a;
    int bucket_b;
    int bucket_d;
    row_t wide;
    command issued;
    // every type but 2 gets one row, so a template write that reaches another row shows at that row's end
    for (int t = 0; t < 16; t++)
      if (t != 2) begin
        layouts[t] = layouts[1];
        types.push_back(t);
      end
    types.push_back(2);
    bring_up();
    load_layouts(8'hFF, 0, 15);
    ahb_write(REG_CLOCK_FORCE, 32'h0000_000F);

    // buckets A and B differ in bit 4 alone
    bucket_a = $urandom_range(255) | 16;
    bucket_b = bucket_a ^ 16;
    do
      bucket_d = $urandom_range(255);
    while (bucket_d == bucket_a || bucket_d == bucket_b);
    for (int w = 0; w < 4; w++) begin
      stable.push_back(new_key(bucket_a, w, 3000 + w, $urandom_range(15)));
      add_entry(8'hFF, stable[w], 1'b1);
    end
    for (int k = 0; k < 8; k++) begin
      other.push_back(new_key(bucket_b, k % 4, 3100 + k, $urandom_range(15)));
      churn.push_back(new_key(bucket_d, k % 4, 3200 + k, $urandom_range(15)));
      send_command(3'(OP_SUBSCRIBE), 8'hFF, -1, 0, 0, 3100 + k, 1, issued);
      send_command(3'(OP_SUBSCRIBE), 8'hFF, -1, 0, 0, 3200 + k, 1, issued);
    end
    for (int w = 0; w < 4; w++)
      strangers.push_back(new_key(bucket_a, w, 3300 + w, 0));
    wait_settled();

    // bucket A is never changed on lanes 0 to 3, so its keys must hit in every lookup there
    pool = {stable, stable, stable, other, churn};
    for (int l = 0; l < 4; l++) begin
      set_stream(l, 100000, types, pool);
      wait_cycles(1);
    end

    wide = layout(1, 1, 1, 9, 10, 14, 40);
    for (int round = 0; round < 12; round++) begin
      int stranger;
      row_t row;
      stranger = strangers[$urandom_range(3)];
      row = round % 2 == 0 ? wide : layouts[2];
      ahb_acquire();

      // non-table commands staged with a key of bucket A, accepted as lookups start. every third round
      // the copies outrun the lanes, so the pending buffer reaches its credit limit and every entry is used.
      push_command(3'(OP_SUBSCRIBE), 8'hFF, stranger, keys[stranger].way, 0, 16320 + round);
      repeat (round % 3 == 0 ? 40 : $urandom_range(8, 3))
        ahb_batch.push_back(write_of(REG_DOORBELL, 32'd0));
      ahb_batch.push_back(write_of(REG_CTRL, {16'd0, 8'hFF, 5'd0, 3'(OP_TEMPLATE)}));
      ahb_batch.push_back(write_of(REG_TEMPLATE0, {2'd0, row.quantity, 2'd0, row.price, 2'd0, row.side, 2'd0, row.symbol}));
      ahb_batch.push_back(write_of(REG_TEMPLATE1, {12'd0, 4'd2, 6'd0, row.valid, row.yields, 1'b0, row.last}));
      repeat ($urandom_range(2, 1))
        ahb_batch.push_back(write_of(REG_DOORBELL, 32'd0));
      ahb_batch.push_back(write_of(REG_CTRL, {16'd0, 8'hFF, 5'd0, 3'(OP_UNSUBSCRIBE)}));
      repeat ($urandom_range(5, 2))
        ahb_batch.push_back(write_of(REG_DOORBELL, 32'd0));

      // table commands on bucket B, which shares the ways of A, and repeated writes of one way in D
      for (int i = 0; i < 10; i++) begin
        int key_index;
        int way;
        bit on_b;
        on_b = $urandom_range(1);
        key_index = on_b ? other[$urandom_range(7)] : churn[$urandom_range(7)];
        way = on_b ? $urandom_range(3) : $urandom_range(1);
        if ($urandom_range(3) == 0)
          push_command(3'(OP_DELETE), 8'hFF, key_index, way, 0, 0);
        else
          push_command(3'(OP_ADD), 8'hFF, key_index, way, $urandom_range(15), keys[key_index].id);
      end

      // lanes 4 to 7 only, so the command bus changes while lane 0 is not addressed
      push_command(3'(OP_ADD), 8'hF0, stranger, keys[stranger].way, 0, keys[stranger].id);
      ahb_run();
      ahb_release();
      repeat ($urandom_range(80))
        @(posedge fabric_clk);
    end
    wait_settled();
    wait_cycles(100);
    for (int l = 0; l < 4; l++)
      stream_left[l] = 0;
    directed_early_retire();
    directed_deep_pending(stable[3], other[3], 3103);
    directed_full_pending();
    finish_run();
  endtask

  task automatic run_same_key();
    logic [13:0] pattern [2];
    int rows[$];
    int pool[$];
    int steady[$];
    int carries[$];
    int types[$];
    int same;
    int twin;
    int moved;
    int churn;
    int steady_bucket;
    int churn_bucket;
    int order[3];
    command issued;
    longint events_before;

    // IDs whose OR, and each with one bit changed, is no ID in use
    pattern[0] = 14'h1555;
    pattern[1] = 14'h0AAA;
    order = '{0, 1, 0};
    types = {1, 1, 1, 1, 4, 12, 13, 14, 15};
    price_patterns = 1'b1;
    bring_up();
    rows = {1, 4, 12, 13, 14, 15};
    foreach (rows[i])
      send_template_first(8'hFF, rows[i], layouts[rows[i]]);
    subscribe_ids(8'hFF, {5001, 5002, 5003, 5004, 5005, 5006, 5100, 5101, 5102, 5103, int'(pattern[0]),
                          int'(pattern[1])});

    // same key and way: the later ADD's ID and scale, with the key looked up all along
    same = new_key(-1, 1, 5001, 2);
    add_entry(8'hFF, same, 1'b0);
    wait_settled();
    for (int l = 0; l < LANES; l++)
      set_stream(l, 100000, types, {same});
    lookup_lanes(8'hFF, same, 1'b1, 5001, 1);
    send_command(3'(OP_ADD), 8'hFF, same, 1, 11, 5002, 1, issued);
    wait_settled();
    lookup_lanes(8'hFF, same, 1'b1, 5002, 1);
    $display("bench: same key and way, ID 5001 then 5002");

    // one key valid in ways 0 and 2 of its bucket reports way 0 until way 0 is deleted
    twin = new_key(-1, 0, 5003, 4);
    add_entry(8'hFF, twin, 1'b0);
    send_command(3'(OP_ADD), 8'hFF, twin, 2, 6, 5004, 1, issued);
    for (int l = 0; l < LANES; l++)
      stream_keys[l].push_back(twin);
    wait_settled();
    lookup_lanes(8'hFF, twin, 1'b1, 5003, 0);
    send_command(3'(OP_DELETE), 8'hFF, twin, 0, 0, 0, 1, issued);
    wait_settled();
    lookup_lanes(8'hFF, twin, 1'b1, 5004, 2);
    $display("bench: key in ways 0 and 2 reported in way 0, then in way 2 once way 0 was deleted");

    // move by DELETE, then ADD in another way
    moved = new_key(-1, 1, 5005, 5);
    add_entry(8'hFF, moved, 1'b0);
    for (int l = 0; l < LANES; l++)
      stream_keys[l].push_back(moved);
    wait_settled();
    lookup_lanes(8'hFF, moved, 1'b1, 5005, 1);
    send_command(3'(OP_DELETE), 8'hFF, moved, 1, 0, 0, 1, issued);
    wait_settled();
    lookup_lanes(8'hFF, moved, 1'b0, 0, 0);
    send_command(3'(OP_ADD), 8'hFF, moved, 3, 7, 5006, 1, issued);
    wait_settled();
    lookup_lanes(8'hFF, moved, 1'b1, 5006, 3);
    $display("bench: key moved by DELETE from way 1 and ADD to way 3, not found in between");

    // Chains of ADDs on one key wait behind a backlog of subscription changes and move down through
    // the entries of the pending buffers. Three copies of each ADD keep the FIFO full, so ADDs also arrive
    // in bursts at the credit limit. Each round writes a way below the ways already holding the key,
    // so the pending entry decides the lookup, and steady keys share the way in another bucket.
    steady_bucket = $urandom_range(255);
    do
      churn_bucket = $urandom_range(255);
    while (churn_bucket == steady_bucket);
    for (int w = 0; w < 4; w++) begin
      steady.push_back(new_key(steady_bucket, w, 5100 + w, w + 4));
      add_entry(8'hFF, steady[w], 1'b0);
    end
    churn = new_key(churn_bucket, 3, pattern[1], 12);
    add_entry(8'hFF, churn, 1'b0);
    wait_settled();
    pool = {steady, churn, churn, churn, churn, churn, churn, churn, churn};
    for (int l = 0; l < LANES; l++)
      set_stream(l, 100000, {1}, pool);
    for (int round = 0; round < 12; round++) begin
      int way;
      way = 3 - round % 4;
      if (way == 3 && round > 0) begin
        for (int w = 0; w < 3; w++)
          send_command(3'(OP_DELETE), 8'hFF, churn, w, 0, 0, 1, issued);
        wait_settled();
      end
      ahb_acquire();
      ahb_batch.push_back(write_of(REG_CTRL, {16'd0, 8'hFF, 5'd0, 3'(OP_SUBSCRIBE)}));
      ahb_batch.push_back(write_of(REG_ARG, {18'd0, 14'(5100 + round % 4)}));
      repeat (48)
        ahb_batch.push_back(write_of(REG_DOORBELL, 32'd0));
      ahb_batch.push_back(write_of(REG_CTRL, {16'd0, 8'hFF, 5'd0, 3'(OP_ADD)}));
      ahb_batch.push_back(write_of(REG_KEY0, keys[churn].key[31:0]));
      ahb_batch.push_back(write_of(REG_KEY1, {8'd0, keys[churn].key[55:32]}));
      for (int i = 0; i < 10; i++) begin
        ahb_batch.push_back(write_of(REG_ARG, {6'd0, 2'(way), 4'd0, i % 2 ? 4'd12 : 4'd3, 2'd0, pattern[i % 2]}));
        repeat (3)
          ahb_batch.push_back(write_of(REG_DOORBELL, 32'd0));
      end
      ahb_run();
      ahb_release();
      wait_cycles($urandom_range(60));
    end
    wait_settled();
    lookup_lanes(8'hFF, churn, 1'b1, pattern[1], 0);
    foreach (steady[w])
      lookup_lanes(8'hFF, steady[w], 1'b1, 5100 + w, w);
    $display("bench: 12 rounds of 30 ADDs with alternating IDs behind 48 subscription changes");

    // ADDs that alternate their ID in pairs, five every 20 cycles, which is the lanes' retire rate. A
    // lane then keeps the few entries that the opening copies gave it, and a new ID often arrives in
    // the cycle in which the older entry becomes the head. Each section opens with another number of
    // copies, so the arrivals fall at another phase of the retires.
    for (int section = 0; section < 4; section++) begin
      ahb_acquire();
      ahb_batch.push_back(write_of(REG_CTRL, {16'd0, 8'hFF, 5'd0, 3'(OP_ADD)}));
      ahb_batch.push_back(write_of(REG_KEY0, keys[churn].key[31:0]));
      ahb_batch.push_back(write_of(REG_KEY1, {8'd0, keys[churn].key[55:32]}));
      ahb_batch.push_back(write_of(REG_ARG, {6'd0, 2'd0, 4'd0, 4'd12, 2'd0, pattern[1]}));
      repeat (section + 1)
        ahb_batch.push_back(write_of(REG_DOORBELL, 32'd0));
      for (int block = 0; block < 20; block++) begin
        int first;
        first = block % 2;
        foreach (order[k]) begin
          int choice;
          choice = order[k] ^ first;
          ahb_batch.push_back(write_of(REG_ARG, {6'd0, 2'd0, 4'd0, choice ? 4'd12 : 4'd3, 2'd0, pattern[choice]}));
          repeat (k < 2 ? 2 : 1)
            ahb_batch.push_back(write_of(REG_DOORBELL, 32'd0));
        end
      end
      ahb_run();
      ahb_release();
      wait_settled();
      lookup_lanes(8'hFF, churn, 1'b1, pattern[1], 0);
    end
    $display("bench: 4 sections of 100 ADDs whose ID alternates in pairs at the lanes' retire rate");

    // stall each stream long enough for every lane's event queue to fill and wrap
    for (int s = 0; s < 2; s++) begin
      events_before = events_seen;
      ready_percent[s] = 0;
      wait_cycles(400);
      ready_percent[s] = 100;
      wait_cycles(200);
      if (events_seen == events_before)
        fail($sformatf("no event after ev%0d was stalled", s));
    end
    for (int l = 0; l < LANES; l++)
      stream_left[l] = 0;
    drain();
    check_directed();

    // rescale carries: every scale code with prices of long carry runs
    for (int s = 0; s < 16; s++) begin
      carries.push_back(new_key(-1, s % 4, 3400 + s, s));
      add_entry(8'h0F, carries[s], 1'b1);
    end
    wait_settled();
    types = {1};
    set_stream(0, 2000, types, carries);
    for (int l = 1; l < 4; l++)
      set_stream(l, 300, types, carries);
    finish_run();
  endtask

  // A write whose data phase is cut by fabric_rst_n at offset ns after the edge that starts it. A master
  // reset with the slave returns to IDLE at once, the other one keeps waiting for the slave to end the
  // transfer, and the responses seen until then are returned.
  task automatic abandon_write(logic [11:0] addr, logic [31:0] data, bit master_reset, real offset,
                               output string responses, output bit ended_okay);
    bit ready[$];
    bit response[$];
    int edges;
    ahb_acquire();
    @(posedge fabric_clk);
    #(AHB_SKEW);
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(posedge fabric_clk);
    if (!ahb_hreadyout)
      fail("the slave was not ready for the transfer to be abandoned");
    #(AHB_SKEW);
    drive_idle();
    ahb_hwdata = data;
    #(offset - AHB_SKEW);
    assert_fabric_reset();
    // the data phase ends at the next edge, so a DOORBELL sends its whole command; with the FIFO empty
    // the core side reads it before it sees the reset, and it reaches the lanes
    if (addr == REG_DOORBELL)
      void'(issue_reset_staged());
    responses = "";
    ended_okay = 1'b0;
    edges = 0;
    if (!master_reset) begin
      do begin
        @(posedge fabric_clk);
        edges++;
        ready.push_back(ahb_hreadyout);
        response.push_back(ahb_hresp);
        responses = {responses, ahb_hreadyout ? (ahb_hresp ? " ERROR" : " OKAY") : (ahb_hresp ? " error" : " wait")};
      end while (!ahb_hreadyout && ready.size() < 40);
      ended_okay = ready.size() == 1 && ready[0] && !response[0];
    end
    while (edges < 6) begin
      @(posedge fabric_clk);
      edges++;
    end
    #0.7;
    release_fabric_reset();
    ahb_release();
  endtask

  // An ERROR response whose first cycle is cut by a fabric reset pulse of width ns, offset ns after the
  // edge that samples its address phase. The bus is idle next, or a STATUS read has its address phase
  // sampled at the edge that ends the ERROR transfer; that read is held until the slave leaves reset at
  // the third edge after the release. The responses from the first edge after the release are returned.
  task automatic cut_error(bit doorbell, bit status_next, real offset, real width, output string responses);
    string kind;
    string next;
    string what;
    string phase;
    bit ready;
    bit response;
    bit done;
    int held;
    logic [31:0] value;
    kind = doorbell ? "DOORBELL with opcode 0" : "read of 03c";
    next = status_next ? "STATUS read next" : "bus idle next";
    what = $sformatf("%s cut %.1f ns into its first ERROR cycle by a %.1f ns fabric reset, %s", kind, offset, width, next);
    if (doorbell)
      ahb_write(REG_CTRL, {16'd0, 8'hFF, 5'd0, 3'd0});
    ahb_acquire();

    // address phase
    @(posedge fabric_clk);
    #(AHB_SKEW);
    ahb_hsel = 1'b1;
    ahb_haddr = doorbell ? REG_DOORBELL : 12'h03C;
    ahb_htrans = 2'b10;
    ahb_hwrite = doorbell;
    ahb_hsize = 3'd2;
    @(posedge fabric_clk);
    if (!ahb_hreadyout)
      fail($sformatf("%s: the slave was not ready for the transfer", what));

    // first ERROR cycle and the pulse
    #(AHB_SKEW);
    if (status_next) begin
      ahb_haddr = REG_STATUS;
      ahb_hwrite = 1'b0;
    end else begin
      drive_idle();
    end
    ahb_hwdata = '0;
    #0.05;
    if (ahb_hreadyout || !ahb_hresp)
      fail($sformatf("%s: %s before the pulse, not the first ERROR cycle", what, response_name(ahb_hreadyout, ahb_hresp)));
    #(offset - AHB_SKEW - 0.05);
    assert_fabric_reset();
    #(width);
    release_fabric_reset();

    // edges after the release
    @(posedge fabric_clk);
    responses = response_name(ahb_hreadyout, ahb_hresp);
    if (!ahb_hreadyout || ahb_hresp)
      fail($sformatf("%s: the transfer ended with %s at the first edge after the release, not OKAY", what, responses));
    #(AHB_SKEW);
    drive_idle();
    done = !status_next;
    held = 0;
    value = '0;
    for (int e = 2; e <= 5; e++) begin
      @(posedge fabric_clk);
      ready = ahb_hreadyout;
      response = ahb_hresp;
      responses = {responses, " ", response_name(ready, response)};
      phase = done ? "with no transfer" : "in the data phase of the STATUS read";
      if (response)
        fail($sformatf("%s: ahb_hresp high at edge %0d after the release, %s", what, e, phase));
      if (done) begin
        if (!ready)
          fail($sformatf("%s: ahb_hreadyout low at edge %0d after the release with no transfer", what, e));
      end else if (ready) begin
        done = 1'b1;
        value = ahb_hrdata;
      end else begin
        held++;
      end
    end

    if (status_next) begin
      if (!done)
        fail($sformatf("%s: the STATUS read still held at the fifth edge after the release", what));
      else if (held != 2)
        fail($sformatf("%s: the STATUS read held %0d cycles after the release, not until the slave left reset", what, held));
      else
        compare({what, ": STATUS read"}, value, 32'd0, 32'h0000_011F);
      responses = {responses, $sformatf(", STATUS %08h", value)};
    end
    ahb_release();
  endtask

  task automatic run_abandoned_access();
    int pool[$];
    int probes[$];
    int types[$];
    real pulse_offsets[5] = '{0.3, 0.6, 1.0, 1.5, 1.9};
    real pulse_widths[5] = '{0.3, 0.8, 0.5, 0.6, 0.5};
    logic [31:0] value;
    types = {1};
    bring_up();
    load_layouts(8'hFF, 1, 1);
    for (int k = 0; k < 8; k++) begin
      pool.push_back(new_key(-1, k % 4, 1600 + k, k));
      add_entry(8'hFF, pool[k], 1'b1);
    end
    for (int k = 0; k < 4; k++) begin
      probes.push_back(new_key(-1, k, 1650 + k, 2));
      send_command(3'(OP_SUBSCRIBE), 8'hFF, -1, 0, 0, 1650 + k, 1, last_command);
    end
    wait_settled();
    for (int l = 0; l < LANES; l++)
      set_stream(l, 100000, types, {pool, probes});

    // a DOORBELL and a staging write whose data phase the fabric reset cuts, each with the master reset
    // too and with the master left waiting: the DOORBELL's command is sent, the staging write is lost
    for (int variant = 0; variant < 4; variant++) begin
      bit doorbell;
      bit master_reset;
      int probe;
      string what;
      string responses;
      bit ended_okay;
      ahb_t result;
      doorbell = variant % 2 == 0;
      master_reset = variant < 2;
      probe = probes[variant];
      what = $sformatf("%s abandoned by a fabric reset, %s", doorbell ? "DOORBELL" : "write of CMD_KEY0",
                       master_reset ? "master reset too" : "master still waiting");
      ahb_write(REG_CTRL, {16'd0, 8'hFF, 5'd0, 3'(OP_ADD)});
      ahb_write(REG_KEY0, keys[probe].key[31:0]);
      ahb_write(REG_KEY1, {8'd0, keys[probe].key[55:32]});
      ahb_write(REG_ARG, {6'd0, keys[probe].way, 4'd0, 4'd2, 2'd0, keys[probe].id});
      wait_cycles($urandom_range(7));
      abandon_write(doorbell ? REG_DOORBELL : REG_KEY0, 32'h5A5A_0000 + 32'(variant), master_reset,
                    0.5 + 0.4 * variant, responses, ended_okay);
      if (!master_reset && !ended_okay)
        fail($sformatf("%s: the slave answered%s, not OKAY at the first edge in reset", what, responses));

      // the next transfer completes normally, and the staging registers read as reset
      ahb_single(transfer(1'b1, REG_TEMPLATE0, 32'h0102_0304), result);
      if (result.error || result.aborted)
        fail($sformatf("%s: the first transfer after the release did not complete OKAY", what));
      ahb_read(REG_KEY0, value);
      if (value != 32'd0)
        fail($sformatf("%s: CMD_KEY0 reads %08h after the release", what, value));
      read_staging();

      wait_settled();
      lookup_lanes(8'hFF, probe, doorbell, doorbell ? keys[probe].id : 0, doorbell ? keys[probe].way : 0);
      $display("bench: %s: answered%s, %s", what, master_reset ? " nothing to the master" : responses,
               doorbell ? "its command sent whole" : "no side effect");
    end

    // both ERROR kinds uncut
    ahb_read(12'h03C, value);
    ahb_write(REG_CTRL, {16'd0, 8'hFF, 5'd0, 3'd0});
    ahb_write(REG_DOORBELL, 32'd0);

    // ERROR responses cut in their first cycle
    for (int variant = 0; variant < 4; variant++) begin
      bit doorbell;
      bit status_next;
      string seen[$];
      string responses;
      string kind;
      string next;
      bit known;
      doorbell = variant % 2 == 1;
      status_next = variant >= 2;
      seen.delete();
      foreach (pulse_offsets[p]) begin
        cut_error(doorbell, status_next, pulse_offsets[p], pulse_widths[p], responses);
        known = 1'b0;
        foreach (seen[i])
          if (seen[i] == responses)
            known = 1'b1;
        if (!known)
          seen.push_back(responses);
        wait_cycles(40);
      end
      responses = seen[0];
      for (int i = 1; i < seen.size(); i++)
        responses = {responses, " / ", seen[i]};
      kind = doorbell ? "DOORBELL with opcode 0" : "read of 03c";
      next = status_next ? "a STATUS read sampled at the edge after the pulse" : "the bus idle after it";
      $display("bench: %s with its first ERROR cycle cut by %0d fabric reset pulses, %s: answered %s from the release on",
               kind, $size(pulse_offsets), next, responses);
    end
    read_staging();

    wait_cycles(200);
    for (int l = 0; l < LANES; l++)
      stream_left[l] = 0;
    finish_run();
  endtask

  // directed cases from the Murphi models' counterexamples

  // ADD and SUBSCRIBE pairs to one lane alone, each pair one more fabric cycle after the one before,
  // so that an ADD reaches the broadcast at every phase of the lane's clock stopping once the
  // previous pair has retired
  task automatic directed_stopped_clock(int lane);
    int sent[$];
    bit taken[4][256];
    for (int gap = 0; gap < 16; gap++) begin
      int bucket;
      // each key gets a slot of its own, so that no later ADD of the run replaces it
      do
        bucket = $urandom_range(255);
      while (taken[gap % 4][bucket]);
      taken[gap % 4][bucket] = 1'b1;
      sent.push_back(new_key(bucket, gap % 4, 1500 + gap, gap));
      add_entry(8'(1 << lane), sent[gap], 1'b1);
      repeat (gap)
        @(posedge fabric_clk);
    end
    wait_settled();
    foreach (sent[i])
      queue_lookup(8'(1 << lane), sent[i], 1'b1, 1500 + i, i % 4);
    wait_directed();
    $display("bench: 16 ADDs to lane %0d alone, pairs spaced 0 to 15 fabric cycles apart around its clock stopping, all found",
             lane);
  endtask

  // first beat accepted and first event out on a lane left quiet for 300 cycles, in core cycles from
  // the rise of rxN_tvalid, so a beat taken at the first edge counts 1
  task automatic wake_latency(int lane, int key_index, output int accept_cycles, output int event_cycles);
    message m;
    longint offered;
    wait_cycles(300);
    m = key_message(lane, 1, key_index, 4);
    m.expect_hit = 1'b1;
    m.expect_id = keys[key_index].id;
    m.expect_way = keys[key_index].way;
    directed.push_back(m);
    rx_queue[lane].push_back(m);
    #0.1;
    while (!rx_tvalid[lane]) begin
      @(posedge core_clk);
      #0.1;
    end
    offered = cycle - 1;
    while (!m.seen_event && cycle < offered + 200)
      @(posedge core_clk);
    accept_cycles = int'(m.t_first - offered);
    event_cycles = int'(last_taken[lane] - offered);
    if (!m.seen_event) begin
      event_cycles = -1;
      fail($sformatf("no event within 200 cycles of a beat offered to the quiet lane %0d", lane));
    end
  endtask

  // Interface, Power: a stopped lane clock starts again without refusing a beat. Every lane is left
  // quiet for 300 cycles with CLOCK_FORCE 0, then offered a four-beat message with rxN_tvalid high
  // throughout, which each lane must accept in four consecutive cycles.
  task automatic directed_wake_beats(int key_index);
    message sent[LANES];
    int taken;
    taken = 0;
    wait_cycles(300);
    for (int l = 0; l < LANES; l++) begin
      sent[l] = key_message(l, 1, key_index, 4);
      for (int b = 0; b < 4; b++)
        sent[l].gap[b] = 0;
      sent[l].expect_hit = 1'b1;
      sent[l].expect_id = keys[key_index].id;
      sent[l].expect_way = keys[key_index].way;
      directed.push_back(sent[l]);
      rx_queue[l].push_back(sent[l]);
    end
    wait_directed();
    for (int l = 0; l < LANES; l++)
      if (sent[l].t_last - sent[l].t_first != 3)
        fail($sformatf("rx%0d refused %0d beats of a four-beat message offered after its clock stopped",
                       l, sent[l].t_last - sent[l].t_first - 3));
      else
        taken++;
    $display("bench: a four-beat message offered to each of the %0d lanes after 300 quiet cycles, taken in 4 cycles on %0d",
             LANES, taken);
  endtask

  task automatic measure_wake(int lane, int key_index);
    int stopped_accept;
    int stopped_event;
    int running_accept;
    int running_event;
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    wake_latency(lane, key_index, stopped_accept, stopped_event);
    ahb_write(REG_CLOCK_FORCE, 32'(1 << lane));
    wake_latency(lane, key_index, running_accept, running_event);
    ahb_write(REG_CLOCK_FORCE, 32'h0000_0000);
    wait_directed();
    $display("bench: lane %0d from a stopped clock: first beat accepted %0d and event out %0d core cycles after rx%0d_tvalid rose (clock forced on: %0d and %0d)",
             lane, stopped_accept, stopped_event, lane, running_accept, running_event);
    $display("FIGURE wake_accept_cycles %0d", stopped_accept);
    $display("FIGURE wake_event_cycles %0d", stopped_event);
  endtask

  // An ADD of a new key over an occupied way while every lane looks the new key up, the lanes
  // starting one cycle apart, so some lookup reads the ID memory between the ADD's way write and
  // its ID write. Both IDs are subscribed, and the lookup must miss or return the new ID, never the
  // old key's ID.
  task automatic directed_early_retire();
    command issued;
    for (int round = 0; round < 6; round++) begin
      int old;
      int fresh;
      old = new_key(-1, round % 4, 3500 + round, 1);
      fresh = new_key(keys[old].bucket, round % 4, 3600 + round, 2);
      add_entry(8'hFF, old, 1'b1);
      send_command(3'(OP_SUBSCRIBE), 8'hFF, -1, 0, 0, 3600 + round, 1, issued);
      wait_settled();
      for (int l = 0; l < LANES; l++) begin
        set_stream(l, 24, {1}, {fresh});
        stream_gap_percent[l] = 0;
        stream_fault_percent[l] = 0;
        stream_extra[l] = 0;
        wait_cycles(1);
      end
      wait_cycles(8 + round);
      send_command(3'(OP_ADD), 8'hFF, fresh, round % 4, 2, 3600 + round, 1, issued);
      while (stream_left[0] > 0 || stream_left[LANES - 1] > 0)
        @(posedge core_clk);
      wait_settled();
      lookup_lanes(8'hFF, fresh, 1'b1, 3600 + round, round % 4);
    end
    $display("bench: 6 ADDs of a new key over an occupied way, looked up on every lane at every phase, never the old ID");
  endtask

  // the staged command sent again and again, so the lanes' pending buffers stay at their credit limit
  // and the commands staged after it enter at the deep end
  function automatic void flood_subscribe(logic [7:0] mask, int id, int copies);
    ahb_batch.push_back(write_of(REG_CTRL, {16'd0, mask, 5'd0, 3'(OP_SUBSCRIBE)}));
    ahb_batch.push_back(write_of(REG_ARG, {18'd0, 14'(id)}));
    repeat (copies)
      ahb_batch.push_back(write_of(REG_DOORBELL, 32'd0));
  endfunction

  // two copies of the staged command and a STATUS read, a little faster than the lanes retire, so
  // each read follows the push that fills the FIFO again and must show eight commands with the full
  // bit, at a read pointer that moves on from group to group
  function automatic void doorbells_with_status(int groups);
    repeat (groups) begin
      ahb_batch.push_back(write_of(REG_DOORBELL, 32'd0));
      ahb_batch.push_back(write_of(REG_DOORBELL, 32'd0));
      ahb_batch.push_back(transfer(1'b0, REG_STATUS, '0));
    end
  endfunction

  // Copies of one SUBSCRIBE hold every pending buffer at its credit limit and fill the FIFO. The three
  // TEMPLATE copies behind them retire one a cycle, so the buffer stays at 13 entries while the FIFO
  // streams into it, and the subscriptions that follow fill it to 16. The deeper ones name the IDs of
  // unsubscribed keys, so a subscription lost in the last entry shows as a missing event.
  task automatic directed_full_pending();
    int found[$];
    int base;

    // with lanes 0 to 3 forced on, their slot phase differs from lanes 4 to 7, and the broadcast
    // then follows the later group, so the earlier one never fills
    ahb_write(REG_CLOCK_FORCE, 32'd0);

    base = $urandom_range(255);
    for (int round = 0; round < 2; round++) begin
      found.delete();
      for (int i = 0; i < 16; i++) begin
        found.push_back(new_key((base + 64 * round + i) % 256, i % 4, 3800 + 32 * round + i, 0));
        add_entry(8'hFF, found[i], 1'b0);
      end
      wait_settled();

      ahb_acquire();
      flood_subscribe(8'hFF, 3799, 60 + round);
      ahb_batch.push_back(write_of(REG_CTRL, {16'd0, 8'hFF, 5'd0, 3'(OP_TEMPLATE)}));
      ahb_batch.push_back(write_of(REG_TEMPLATE0, {2'd0, layouts[1].quantity, 2'd0, layouts[1].price, 2'd0,
                                                   layouts[1].side, 2'd0, layouts[1].symbol}));
      ahb_batch.push_back(write_of(REG_TEMPLATE1, {12'd0, 4'd1, 6'd0, layouts[1].valid, layouts[1].yields, 1'b0,
                                                   layouts[1].last}));
      repeat (3)
        ahb_batch.push_back(write_of(REG_DOORBELL, 32'd0));

      // more copies first, because a new ID costs a bus cycle and the FIFO must not run dry before
      // the buffer fills
      ahb_batch.push_back(write_of(REG_CTRL, {16'd0, 8'hFF, 5'd0, 3'(OP_SUBSCRIBE)}));
      repeat (12)
        ahb_batch.push_back(write_of(REG_DOORBELL, 32'd0));
      foreach (found[i]) begin
        ahb_batch.push_back(write_of(REG_ARG, {18'd0, 14'(3800 + 32 * round + i)}));
        ahb_batch.push_back(write_of(REG_DOORBELL, 32'd0));
      end
      ahb_run();
      ahb_release();
      wait_settled();

      foreach (found[i])
        queue_lookup(8'hFF, found[i], 1'b1, 3800 + 32 * round + i, i % 4);
      wait_directed();
    end
    $display("bench: 2 rounds of subscriptions streamed into full pending buffers, every one found");
  endtask

  // Table commands that sit in the deepest pending entries while lookups run. Lanes 0 to 3 look up
  // the key that bucket A holds in way 3 while copies of an ADD to way 3 of bucket B, which differs in
  // bucket bit 4 alone, fill the buffers, and the key must hit in every lookup. Then a key held in
  // way 1 is added to way 0 under a new ID and deleted from way 1 right after, behind a backlog, while
  // every lane looks it up. Each table prefix holds the key in some way, so every lookup must hit.
  task automatic directed_deep_pending(int stable_way3, int other_way3, int other_id);
    wait_settled();
    for (int l = 0; l < 4; l++) begin
      set_stream(l, 100000, {1}, {stable_way3});
      stream_gap_percent[l] = 0;
      stream_fault_percent[l] = 0;
      stream_extra[l] = 0;
    end
    ahb_acquire();
    flood_subscribe(8'h0F, other_id, 40);
    push_command(3'(OP_ADD), 8'h0F, other_way3, 3, 5, other_id);
    repeat (6)
      ahb_batch.push_back(write_of(REG_DOORBELL, 32'd0));
    doorbells_with_status(12);
    ahb_run();
    ahb_release();
    wait_settled();
    for (int l = 0; l < 4; l++)
      stream_left[l] = 0;
    wait_cycles(60);

    for (int round = 0; round < 4; round++) begin
      int moved;
      command issued;
      moved = new_key(-1, 1, 3700 + round, 3);
      add_entry(8'hFF, moved, 1'b1);
      send_command(3'(OP_SUBSCRIBE), 8'hFF, -1, 0, 0, 3710 + round, 1, issued);
      wait_settled();
      for (int l = 0; l < LANES; l++) begin
        set_stream(l, 100000, {1}, {moved});
        stream_gap_percent[l] = 0;
        stream_fault_percent[l] = 0;
        stream_extra[l] = 0;
      end
      ahb_acquire();
      flood_subscribe(8'hFF, 3710 + round, 50 + 2 * round);
      doorbells_with_status(8);
      push_command(3'(OP_ADD), 8'hFF, moved, 0, 7, 3710 + round);
      ahb_batch.push_back(write_of(REG_CTRL, {16'd0, 8'hFF, 5'd0, 3'(OP_DELETE)}));
      ahb_batch.push_back(write_of(REG_ARG, {6'd0, 2'd1, 24'd0}));
      ahb_batch.push_back(write_of(REG_DOORBELL, 32'd0));
      ahb_run();
      ahb_release();
      wait_settled();
      for (int l = 0; l < LANES; l++)
        stream_left[l] = 0;
      wait_cycles(60);
    end
    $display("bench: bucket B and way moves held in the deepest pending entries while their buckets were looked up");
  endtask

  bit setup_done;

  initial begin
    int seed;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    define_layouts();
    case (test_name)
      "workload":      watchdog_cycles = 20000;
      "backpressure":  watchdog_cycles = 30000;
      "core_reset":    watchdog_cycles = 60000;
      "fabric_reset":  watchdog_cycles = 60000;
      default:         watchdog_cycles = 40000;
    endcase
    $display("bench: run %s, core period %0.3f ns", test_name, core_period);
    if (!(test_name inside {"workload", "ordering", "same_key", "commands", "core_reset", "fabric_reset",
                            "abandoned_access", "malformed", "backpressure", "idle_counters", "registers",
                            "pending"})) begin
      fail($sformatf("unknown run %s", test_name));
      $display("BENCH FAIL");
      $finish;
    end
    setup_done = 1'b1;
  end

  // Each run starts from a process of its own. Verilator inlines every task into the process that
  // calls it, so one dispatcher for all runs made a single C++ function that took 16 minutes to compile.
  initial begin
    wait (setup_done);
    if (test_name == "workload")
      run_workload();
  end

  initial begin
    wait (setup_done);
    if (test_name == "ordering")
      run_ordering();
  end

  initial begin
    wait (setup_done);
    if (test_name == "same_key")
      run_same_key();
  end

  initial begin
    wait (setup_done);
    if (test_name == "commands")
      run_commands();
  end

  initial begin
    wait (setup_done);
    if (test_name == "core_reset")
      run_core_reset();
  end

  initial begin
    wait (setup_done);
    if (test_name == "fabric_reset")
      run_fabric_reset();
  end

  initial begin
    wait (setup_done);
    if (test_name == "malformed")
      run_malformed();
  end

  initial begin
    wait (setup_done);
    if (test_name == "backpressure")
      run_backpressure();
  end

  initial begin
    wait (setup_done);
    if (test_name == "idle_counters")
      run_idle_counters();
  end

  initial begin
    wait (setup_done);
    if (test_name == "registers")
      run_registers();
  end

  initial begin
    wait (setup_done);
    if (test_name == "pending")
      run_pending();
  end

  initial begin
    wait (setup_done);
    if (test_name == "abandoned_access")
      run_abandoned_access();
  end

endmodule
