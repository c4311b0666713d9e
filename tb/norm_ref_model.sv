package norm_ref_model;

  import norm_pkg::*;

  // the specification gives no bound from a DOORBELL write to the lanes'
  // acceptance, so the bench allows DELIVERY_CYCLES, plus RETIRE_CYCLES for
  // every command queued ahead of it
  localparam int DELIVERY_CYCLES = 48;
  localparam int RETIRE_CYCLES = 4;
  localparam int VISIBILITY_CYCLES = 4 * PENDING_ENTRIES + 8;
  localparam int CLEAR_CYCLES = RAM_WORDS;

  // reset synchronizer and clock gate on top of the 256-cycle clear
  localparam int CLEAR_SLACK = 16;

  // counter index C
  localparam int CNT_MSG = 0;
  localparam int CNT_EVENT = 1;
  localparam int CNT_MISS = 2;
  localparam int CNT_UNSUB = 3;
  localparam int CNT_PARSE = 4;
  localparam int CNT_RX = 5;

  typedef enum int {
    OUT_RX_ERROR,
    OUT_PARSE_ERROR,
    OUT_NO_EVENT,
    OUT_MISS,
    OUT_UNSUBSCRIBED,
    OUT_EVENT
  } outcome_t;

  typedef enum int {
    FATE_LANDS,
    FATE_MAYBE,
    FATE_LOST
  } fate_t;

  typedef struct packed {
    logic       valid;
    logic       yields;
    logic [5:0] symbol;
    logic [5:0] side;
    logic [5:0] price;
    logic [5:0] quantity;
    logic [6:0] last;
  } row_t;

  typedef struct {
    outcome_t     outcome;
    logic [124:0] data;
    int           prefix;
    int unsigned  involved;
    int unsigned  applied;
  } candidate_t;

  int errors = 0;
  longint cycle_now = 0;
  int judged_open = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 60)
      $display("BENCH FAIL cycle %0d: %s", cycle_now, text);
  endfunction

  function automatic string outcome_name(outcome_t outcome);
    case (outcome)
      OUT_RX_ERROR:     return "rx_err";
      OUT_PARSE_ERROR:  return "parse_err";
      OUT_NO_EVENT:     return "no_event";
      OUT_MISS:         return "miss";
      OUT_UNSUBSCRIBED: return "unsub";
      default:          return "event";
    endcase
  endfunction

  function automatic int counter_of(outcome_t outcome);
    case (outcome)
      OUT_RX_ERROR:     return CNT_RX;
      OUT_PARSE_ERROR:  return CNT_PARSE;
      OUT_MISS:         return CNT_MISS;
      OUT_UNSUBSCRIBED: return CNT_UNSUB;
      OUT_EVENT:        return CNT_EVENT;
      default:          return -1;
    endcase
  endfunction

  // row as the lane stores it
  function automatic row_t stored_row(row_t row);
    row_t stored;
    int stop;
    stored = row;
    stop = row.last;
    if (row.symbol > 56 || row.price > 60 || row.quantity > 60)
      stored.valid = 1'b0;
    if (stop > 64 || stop < row.symbol + 8 || stop < row.side + 1 ||
        stop < row.price + 4 || stop < row.quantity + 4)
      stored.valid = 1'b0;
    return stored;
  endfunction

  function automatic logic [55:0] pack_key(logic [63:0] symbol);
    logic [55:0] key;
    for (int i = 0; i < 8; i++)
      key[55 - 7 * i -: 7] = symbol[8 * i +: 7];
    return key;
  endfunction

  function automatic logic [63:0] rescale(logic [31:0] price, logic [3:0] scale, output logic unscaled);
    longint value;
    value = longint'(signed'(price));
    unscaled = scale > 8;
    if (!unscaled)
      for (int i = 0; i < 8 - int'(scale); i++)
        value = value * 10;
    return value;
  endfunction

  function automatic logic [124:0] format_event(logic [63:0] price, logic [31:0] quantity,
                                               logic [13:0] id, logic [3:0] type_code,
                                               logic [7:0] side, logic unscaled, logic [1:0] way);
    logic [124:0] data;
    data = '0;
    data[EV_PRICE_LSB +: 64] = price;
    data[EV_QUANTITY_LSB +: 32] = quantity;
    data[EV_ID_LSB +: 14] = id;
    data[EV_TYPE_LSB +: 4] = type_code;
    data[EV_SIDE_LSB +: 8] = side;
    data[EV_UNSCALED_BIT] = unscaled;
    data[EV_WAY_LSB +: 2] = way;
    return data;
  endfunction

  class command;
    int          serial;
    logic [2:0]  op;
    logic [7:0]  lanes;
    logic [55:0] key;
    logic [7:0]  bucket;
    logic [1:0]  way;
    logic [3:0]  scale;
    logic [13:0] id;
    logic [3:0]  type_code;
    row_t        row;
    longint      t_door;
    longint      t_bound;
    fate_t       fate;

    function new();
      serial = 0;
      op = 3'd0;
      lanes = 8'd0;
      key = '0;
      bucket = 8'd0;
      way = 2'd0;
      scale = 4'd0;
      id = 14'd0;
      type_code = 4'd0;
      row = '0;
      t_door = 0;
      t_bound = 0;
      fate = FATE_LANDS;
    endfunction

    function string describe();
      return $sformatf("command %0d op %0d lanes %02h key %014h bucket %0d way %0d id %0d doorbell %0d",
                       serial, op, lanes, key, bucket, way, id, t_door);
    endfunction
  endclass

  class message;
    int           lane;
    int           serial;
    logic [63:0]  data[$];
    logic [7:0]   keep[$];
    bit           user[$];
    int           gap[$];
    int           accepted;
    longint       t_first;
    longint       t_third;
    longint       t_last;
    longint       run_start;
    bit           complete;
    int           limit;
    bit           resolved;
    longint       t_resolved;
    bit [5:0]     outcomes;
    bit           expect_hit;
    bit           expect_miss;
    logic [13:0]  expect_id;
    logic [1:0]   expect_way;
    bit           seen_event;
    logic [124:0] event_data;

    function new();
      lane = 0;
      serial = 0;
      accepted = 0;
      t_first = 0;
      t_third = 0;
      t_last = 0;
      run_start = 0;
      complete = 1'b0;
      limit = 0;
      resolved = 1'b0;
      t_resolved = 0;
      outcomes = '0;
      expect_hit = 1'b0;
      expect_miss = 1'b0;
      expect_id = '0;
      expect_way = '0;
      seen_event = 1'b0;
      event_data = '0;
    endfunction

    function int beats();
      return data.size();
    endfunction

    function logic [7:0] byte_at(int index);
      return data[index / 8][8 * (index % 8) +: 8];
    endfunction

    function int length();
      int high;
      high = -1;
      for (int i = 0; i < 8; i++)
        if (keep[beats() - 1][i])
          high = i;
      return high < 0 ? 8 * (beats() - 1) : 8 * (beats() - 1) + high + 1;
    endfunction

    function bit any_user();
      foreach (user[i])
        if (user[i])
          return 1'b1;
      return 1'b0;
    endfunction

    function string describe();
      return $sformatf("lane %0d message %0d (%0d beats, type %0d, first beat %0d, last beat %0d)",
                       lane, serial, beats(), byte_at(0), t_first, t_last);
    endfunction
  endclass

  class lane_model;
    int          lane;
    logic [63:0] way_word [4][256];
    logic [13:0] way_id [4][256];
    logic [63:0] bitmap [256];
    row_t        rows [16];
    command      table_log[$];
    command      sub_log[$];
    command      tpl_log[$];
    int          table_base;
    int          k_low;
    message      pending[$];
    message      history[$];
    message      counted_history[$];
    message      counted_pending[$];
    command      maybe_list[$];
    candidate_t  cands[$];

    function new(int number);
      lane = number;
      reset();
    endfunction

    // state after a core reset and the memory clear
    function void reset();
      for (int w = 0; w < 4; w++)
        for (int b = 0; b < 256; b++) begin
          way_word[w][b] = '0;
          way_id[w][b] = '0;
        end
      for (int b = 0; b < 256; b++)
        bitmap[b] = '0;
      for (int t = 0; t < 16; t++)
        rows[t] = '0;
      table_log.delete();
      sub_log.delete();
      tpl_log.delete();
      table_base = 0;
      k_low = 0;

      // a read that began before the assertion may still return a count from before it
      counted_history = history;
      counted_pending = pending;
      pending.delete();
      history.delete();
    endfunction

    function void add_command(command c);
      case (c.op)
        3'd1, 3'd2: table_log.push_back(c);
        3'd3, 3'd4: sub_log.push_back(c);
        3'd5:       tpl_log.push_back(c);
        default:    ;
      endcase
    endfunction

    function void start_message(message m);
      pending.push_back(m);
    endfunction

    // apply commands that every lookup from now on must see
    function void fold(longint now);
      longint earliest;
      earliest = now;
      if (pending.size() > 0)
        if (pending[0].t_first < earliest)
          earliest = pending[0].t_first;

      while (table_log.size() > 0) begin
        command c;
        c = table_log[0];
        if (c.fate == FATE_MAYBE && !overwritten(earliest))
          break;
        if (c.fate != FATE_MAYBE && !(c.t_bound <= earliest || table_base < k_low))
          break;
        if (c.fate == FATE_LANDS)
          apply_table(c);
        void'(table_log.pop_front());
        table_base++;
      end

      // a subscription change of unknown fate that sets the bit it finds changes nothing
      while (sub_log.size() > 0) begin
        command c;
        c = sub_log[0];
        if (c.fate == FATE_MAYBE && bitmap[c.id[13:6]][c.id[5:0]] == (c.op == OP_SUBSCRIBE)) begin
          void'(sub_log.pop_front());
          continue;
        end
        if (c.fate == FATE_MAYBE || c.t_bound + VISIBILITY_CYCLES > earliest + 1)
          break;
        if (c.fate == FATE_LANDS)
          bitmap[c.id[13:6]][c.id[5:0]] = c.op == OP_SUBSCRIBE;
        void'(sub_log.pop_front());
      end

      while (tpl_log.size() > 0) begin
        command c;
        c = tpl_log[0];
        if (c.fate == FATE_MAYBE || c.t_bound + VISIBILITY_CYCLES > earliest + 1)
          break;
        if (c.fate == FATE_LANDS)
          rows[c.type_code] = c.row;
        void'(tpl_log.pop_front());
      end
    endfunction

    // the head's way was certainly rewritten before every lookup still to be judged
    function bit overwritten(longint earliest);
      for (int i = 1; i < table_log.size(); i++)
        if (table_log[i].fate == FATE_LANDS && table_log[i].t_bound <= earliest
            && table_log[i].bucket == table_log[0].bucket && table_log[i].way == table_log[0].way)
          return 1'b1;
      return 1'b0;
    endfunction

    function void apply_table(command c);
      if (c.op == OP_ADD) begin
        way_word[c.way][c.bucket] = {3'b000, 1'b1, c.scale, c.key};
        way_id[c.way][c.bucket] = c.id;
      end else begin
        way_word[c.way][c.bucket][WAY_VALID_BIT] = 1'b0;
      end
    endfunction

    // beat 0 is in the lane once beat 2 is taken at rxN, because the receive slice holds two beats at most
    function void template_rows(logic [3:0] type_code, message m, ref row_t out[$]);
      out.delete();
      out.push_back(rows[type_code]);
      foreach (tpl_log[i]) begin
        command c;
        c = tpl_log[i];
        if (c.type_code != type_code || c.fate == FATE_LOST)
          continue;
        if (m.t_third <= c.t_door)
          break;
        if (c.fate == FATE_LANDS && m.t_first + 1 >= c.t_bound + VISIBILITY_CYCLES)
          out.delete();
        out.push_back(c.row);
      end
    endfunction

    // bit 0: clear is possible, bit 1: set is possible
    function bit [1:0] subscription_values(logic [13:0] id, message m, longint now);
      bit [1:0] values;
      values = bitmap[id[13:6]][id[5:0]] ? 2'b10 : 2'b01;
      foreach (sub_log[i]) begin
        command c;
        bit value;
        c = sub_log[i];
        if (c.id != id || c.fate == FATE_LOST)
          continue;
        if (c.t_door >= now)
          break;
        value = c.op == OP_SUBSCRIBE;
        if (c.fate == FATE_LANDS && m.t_first + 1 >= c.t_bound + VISIBILITY_CYCLES)
          values = '0;
        values[value] = 1'b1;
      end
      return values;
    endfunction

    function int maybe_index(command c);
      foreach (maybe_list[i])
        if (maybe_list[i] == c)
          return i;
      maybe_list.push_back(c);
      return maybe_list.size() - 1;
    endfunction

    function void push(outcome_t outcome, logic [124:0] data, int prefix, int unsigned involved, int unsigned applied);
      candidate_t c;
      c.outcome = outcome;
      c.data = data;
      c.prefix = prefix;
      c.involved = involved;
      c.applied = applied;
      cands.push_back(c);
    endfunction

    // every outcome that the specification allows for m, judged at cycle now
    function void candidates(message m, longint now);
      row_t row_list[$];
      logic [7:0] type_byte;
      cands.delete();
      maybe_list.delete();

      if (m.any_user()) begin
        push(OUT_RX_ERROR, '0, -1, 0, 0);
        return;
      end
      type_byte = m.byte_at(0);
      if (m.beats() < MIN_BEATS || type_byte > 15) begin
        push(OUT_PARSE_ERROR, '0, -1, 0, 0);
        return;
      end

      template_rows(type_byte[3:0], m, row_list);
      foreach (row_list[r]) begin
        row_t row;
        logic [63:0] symbol;
        logic [55:0] key;
        logic [7:0] bucket;
        logic [7:0] side;
        logic [31:0] price;
        logic [31:0] quantity;
        bit bad_symbol;
        int kmin;
        int kmax;
        row = row_list[r];
        if (!row.valid || m.length() < row.last) begin
          push(OUT_PARSE_ERROR, '0, -1, 0, 0);
          continue;
        end
        bad_symbol = 1'b0;
        for (int i = 0; i < 8; i++) begin
          symbol[8 * i +: 8] = m.byte_at(row.symbol + i);
          if (symbol[8 * i + 7])
            bad_symbol = 1'b1;
        end
        if (bad_symbol) begin
          push(OUT_PARSE_ERROR, '0, -1, 0, 0);
          continue;
        end
        if (!row.yields) begin
          push(OUT_NO_EVENT, '0, -1, 0, 0);
          continue;
        end
        key = pack_key(symbol);
        bucket = bucket_hash(key);
        side = m.byte_at(row.side);
        for (int i = 0; i < 4; i++) begin
          price[8 * i +: 8] = m.byte_at(row.price + i);
          quantity[8 * i +: 8] = m.byte_at(row.quantity + i);
        end

        // table prefixes that the match may have seen
        kmin = k_low > table_base ? k_low : table_base;
        kmax = table_base;
        foreach (table_log[i]) begin
          if (table_log[i].t_bound <= m.t_first && table_base + i + 1 > kmin)
            kmin = table_base + i + 1;
          if (table_log[i].t_door < now)
            kmax = table_base + i + 1;
        end
        if (kmax < kmin)
          kmax = kmin;

        for (int k = kmin; k <= kmax; k++) begin
          int slots[$];
          int unsigned involved;
          slots.delete();
          involved = 0;
          for (int i = 0; i < k - table_base; i++)
            if (table_log[i].bucket == bucket && table_log[i].fate == FATE_MAYBE) begin
              int index;
              index = maybe_index(table_log[i]);
              slots.push_back(index);
              involved[index] = 1'b1;
            end
          if (slots.size() > 8)
            slots = slots[0:7];
          for (int unsigned pick = 0; pick < (1 << slots.size()); pick++) begin
            logic [63:0] words [4];
            logic [13:0] ids [4];
            int unsigned applied;
            bit hit;
            applied = 0;
            foreach (slots[s])
              applied[slots[s]] = pick[s];
            for (int w = 0; w < 4; w++) begin
              words[w] = way_word[w][bucket];
              ids[w] = way_id[w][bucket];
            end
            for (int i = 0; i < k - table_base; i++) begin
              command c;
              bit takes;
              c = table_log[i];
              if (c.bucket != bucket)
                continue;
              takes = c.fate == FATE_LANDS || (c.fate == FATE_MAYBE && applied[maybe_index(c)]);
              if (!takes)
                continue;
              if (c.op == OP_ADD) begin
                words[c.way] = {3'b000, 1'b1, c.scale, c.key};
                ids[c.way] = c.id;
              end else begin
                words[c.way][WAY_VALID_BIT] = 1'b0;
              end
            end
            hit = 1'b0;
            for (int w = 0; w < 4; w++)
              if (words[w][WAY_VALID_BIT] && words[w][55:0] == key) begin
                bit [1:0] values;
                logic unscaled;
                logic [63:0] scaled;
                hit = 1'b1;
                values = subscription_values(ids[w], m, now);
                scaled = rescale(price, words[w][WAY_SCALE_LSB +: 4], unscaled);
                if (values[0])
                  push(OUT_UNSUBSCRIBED, '0, k, involved, applied);
                if (values[1])
                  push(OUT_EVENT, format_event(scaled, quantity, ids[w], type_byte[3:0], side, unscaled, w[1:0]),
                       k, involved, applied);
              end
            if (!hit)
              push(OUT_MISS, '0, k, involved, applied);
          end
        end
      end
    endfunction

    function bit consistent(candidate_t c, bit as_event, logic [124:0] data);
      if (as_event)
        return c.outcome == OUT_EVENT && c.data == data;
      return c.outcome != OUT_EVENT;
    endfunction

    function bit allows(message m, longint now, bit as_event, logic [124:0] data);
      candidates(m, now);
      foreach (cands[i])
        if (consistent(cands[i], as_event, data))
          return 1'b1;
      return 1'b0;
    endfunction

    function string expected(message m, longint now);
      string text;
      candidates(m, now);
      text = "";
      foreach (cands[i]) begin
        if (i == 6) begin
          text = {text, " ..."};
          break;
        end
        if (cands[i].outcome == OUT_EVENT)
          text = {text, $sformatf(" event %032h", cands[i].data)};
        else
          text = {text, " ", outcome_name(cands[i].outcome)};
      end
      return text;
    endfunction

    // fix the outcome of m, narrowing the table prefix and command fates
    function bit resolve(message m, longint now, bit as_event, logic [124:0] data);
      int low;
      bit free;
      bit found;
      candidates(m, now);
      low = 0;
      free = 1'b0;
      found = 1'b0;
      m.outcomes = '0;
      foreach (cands[i])
        if (cands[i].outcome != cands[0].outcome || cands[i].data != cands[0].data) begin
          judged_open++;
          break;
        end
      foreach (cands[i])
        if (consistent(cands[i], as_event, data)) begin
          if (cands[i].prefix < 0)
            free = 1'b1;
          else if (!found || cands[i].prefix < low)
            low = cands[i].prefix;
          found = 1'b1;
          m.outcomes[cands[i].outcome] = 1'b1;
        end
      if (!found) begin
        m.outcomes = as_event ? 6'b100000 : 6'b011111;
        m.resolved = 1'b1;
        m.t_resolved = now;
        history.push_back(m);
        return 1'b0;
      end
      if (!free && low > k_low)
        k_low = low;

      foreach (maybe_list[index]) begin
        bit seen;
        bit lands;
        bit lost;
        seen = 1'b0;
        lands = 1'b0;
        lost = 1'b0;
        foreach (cands[i])
          if (consistent(cands[i], as_event, data)) begin
            if (!cands[i].involved[index]) begin
              lands = 1'b1;
              lost = 1'b1;
            end else if (cands[i].applied[index])
              lands = 1'b1;
            else
              lost = 1'b1;
            seen = 1'b1;
          end
        if (seen && lands && !lost)
          maybe_list[index].fate = FATE_LANDS;
        if (seen && lost && !lands)
          maybe_list[index].fate = FATE_LOST;
      end

      m.resolved = 1'b1;
      m.t_resolved = now;
      history.push_back(m);
      return 1'b1;
    endfunction

    // an event of this lane seen at evS, matched to its message
    function message on_event(logic [124:0] data, longint now);
      int found;
      message m;
      found = -1;
      // all beats of a message are known ahead, so an event may be judged before its last beat is taken
      foreach (pending[i]) begin
        if (!pending[i].complete && pending[i].accepted < 3)
          break;
        if (allows(pending[i], now, 1'b1, data)) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        if (pending.size() == 0)
          fail($sformatf("lane %0d: event %032h with no message in flight", lane, data));
        else if (pending[0].complete)
          fail($sformatf("lane %0d: event %032h matches no message; next is %s, allowed:%s",
                         lane, data, pending[0].describe(), expected(pending[0], now)));
        else
          fail($sformatf("lane %0d: event %032h with no message in flight", lane, data));
        return null;
      end
      for (int i = 0; i < found; i++)
        if (!resolve(pending[i], now, 1'b0, '0))
          fail($sformatf("%s gave no event before a later one; allowed:%s",
                         pending[i].describe(), expected(pending[i], now)));
      m = pending[found];
      if (!resolve(m, now, 1'b1, data))
        fail($sformatf("%s: event %032h not allowed", m.describe(), data));
      for (int i = 0; i <= found; i++)
        void'(pending.pop_front());
      fold(now);
      return m;
    endfunction

    // after the lane has drained, what is left gave no event
    function void flush(longint now);
      while (pending.size() > 0) begin
        message m;
        if (!pending[0].complete)
          break;
        m = pending.pop_front();
        if (!resolve(m, now, 1'b0, '0))
          fail($sformatf("%s: its event never came; allowed:%s", m.describe(), expected(m, now)));
      end
      fold(now);
    endfunction

    function int unresolved();
      return pending.size();
    endfunction

    // range that a counter read spanning t_start to t_end may return
    function void counter_bounds(int index, longint t_start, longint t_end, output longint low, output longint high);
      count_range(index, t_start, t_end, history, pending, low, high);
    endfunction

    // the same range for the counts that the last core reset cleared
    function void counter_bounds_before_reset(int index, longint t_start, longint t_end,
                                              output longint low, output longint high);
      count_range(index, t_start, t_end, counted_history, counted_pending, low, high);
    endfunction

    function void count_range(int index, longint t_start, longint t_end, message done[$], message open[$],
                              output longint low, output longint high);
      low = 0;
      high = 0;
      foreach (done[i]) begin
        message m;
        bit certain;
        bit possible;
        m = done[i];
        if (index == CNT_MSG) begin
          certain = 1'b1;
          possible = 1'b1;
        end else begin
          possible = 1'b0;
          certain = 1'b1;
          for (int o = 0; o < 6; o++)
            if (m.outcomes[o]) begin
              if (counter_of(outcome_t'(o)) == index)
                possible = 1'b1;
              else
                certain = 1'b0;
            end
          certain = certain && possible;
        end
        if (certain && m.t_resolved < t_start)
          low++;
        if (possible && m.t_first < t_end)
          high++;
      end
      foreach (open[i])
        if (open[i].t_first < t_end)
          high++;
    endfunction
  endclass

endpackage
