package norm_pkg;

  // sizing
  parameter int PENDING_ENTRIES = 16;
  parameter int LANES = 8;
  parameter int LANE_SCAN_CHAINS = 4;
  parameter int TOP_SCAN_CHAINS = 8;
  parameter int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // commands the top can still deliver after a lane's cmd_ready falls
  parameter int CMD_WINDOW = 3;

  // message layout
  parameter int TEMPLATES = 16;
  parameter int MIN_BEATS = 4;
  parameter int EVENT_QUEUE_DEPTH = 8;
  parameter int RESCALE_LATENCY = 3;

  // memories
  parameter int RAM_WORDS = 256;
  parameter int RAM_BITS = 64;

  // command codes on cmd_op
  typedef enum logic [2:0] {
    OP_NONE        = 3'd0,
    OP_ADD         = 3'd1,
    OP_DELETE      = 3'd2,
    OP_SUBSCRIBE   = 3'd3,
    OP_UNSUBSCRIBE = 3'd4,
    OP_TEMPLATE    = 3'd5
  } cmd_op_t;

  // cmd_data fields
  parameter int CMD_DATA_BITS = 84;
  parameter int CMD_KEY_LSB = 0;
  parameter int CMD_BUCKET_LSB = 56;
  parameter int CMD_WAY_LSB = 64;
  parameter int CMD_SCALE_LSB = 66;
  parameter int CMD_ID_LSB = 70;

  // template row inside the key field of a TEMPLATE command
  parameter int TPL_TYPE_LSB = 0;
  parameter int TPL_SYMBOL_LSB = 4;
  parameter int TPL_SIDE_LSB = 10;
  parameter int TPL_PRICE_LSB = 16;
  parameter int TPL_QUANTITY_LSB = 22;
  parameter int TPL_END_LSB = 28;
  parameter int TPL_EVENT_BIT = 35;
  parameter int TPL_VALID_BIT = 36;
  parameter int TPL_BITS = 37;

  // way memory word
  parameter int WAY_KEY_LSB = 0;
  parameter int WAY_SCALE_LSB = 56;
  parameter int WAY_VALID_BIT = 60;

  // lane event, without the lane number
  parameter int LANE_EVENT_BITS = 125;
  parameter int EV_PRICE_LSB = 0;
  parameter int EV_QUANTITY_LSB = 64;
  parameter int EV_ID_LSB = 96;
  parameter int EV_TYPE_LSB = 110;
  parameter int EV_SIDE_LSB = 114;
  parameter int EV_UNSCALED_BIT = 122;
  parameter int EV_WAY_LSB = 123;
  parameter int EV_LANE_LSB = 125;
  parameter int EVENT_BITS = 128;

  // counters, in stat_* order
  parameter int COUNTERS = 6;
  parameter int COUNTER_BITS = 48;

  // bucket hash, shared by the top's command path and the lanes
  function automatic logic [7:0] bucket_hash(input logic [55:0] key);
    logic [7:0] folded;
    folded = 8'h00;
    for (int i = 0; i < 7; i++) begin
      logic [7:0] chunk;
      chunk = key[8*i +: 8];
      folded = folded ^ ((chunk << i) | (chunk >> (8 - i)));
    end
    return folded ^ {key[3:0], key[55:52]};
  endfunction

endpackage
