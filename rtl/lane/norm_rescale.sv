module norm_rescale
  import norm_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_price,
  input  logic [3:0]  in_scale,
  output logic        out_valid,
  output logic [63:0] out_price,
  output logic        out_unscaled
);

  // radix-4 Booth digits of a 27-bit unsigned factor
  localparam int DIGITS = 14;
  localparam int ROWS = DIGITS + 1;

  // Each partial product row carries its inverted sign bit in place of a
  // sign extension, and this constant takes the extension back out.
  localparam logic [63:0] SIGN_CORRECTION = compute_sign_correction();

  function automatic logic [63:0] compute_sign_correction();
    logic [63:0] total;
    total = 64'd0;
    for (int i = 0; i < DIGITS; i++)
      total = total + (64'd1 << (34 + 2 * i));
    return -total;
  endfunction

  function automatic logic [127:0] carry_save(input logic [63:0] a, input logic [63:0] b, input logic [63:0] c);
    logic [63:0] sum;
    logic [63:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [RESCALE_LATENCY - 1:0] valid_pipe;
  logic [RESCALE_LATENCY - 1:0] unscaled_pipe;

  // factor 10^(8-d), and 1 for the unscaled codes
  logic [26:0] factor;

  always_comb begin
    case (in_scale)
      4'd0: factor = 27'd100000000;
      4'd1: factor = 27'd10000000;
      4'd2: factor = 27'd1000000;
      4'd3: factor = 27'd100000;
      4'd4: factor = 27'd10000;
      4'd5: factor = 27'd1000;
      4'd6: factor = 27'd100;
      4'd7: factor = 27'd10;
      default: factor = 27'd1;
    endcase
  end

  // partial products
  logic [28:0] factor_bits;
  logic [33:0] price_once;
  logic [33:0] price_twice;
  logic [63:0] row [ROWS];

  assign factor_bits = {1'b0, factor, 1'b0};
  assign price_once = {{2{in_price[31]}}, in_price};
  assign price_twice = {in_price[31], in_price, 1'b0};

  always_comb begin
    logic [63:0] negatives;
    negatives = SIGN_CORRECTION;
    for (int i = 0; i < DIGITS; i++) begin
      logic [2:0]  window;
      logic        negative;
      logic [33:0] magnitude;
      logic [33:0] partial;
      window = factor_bits[2 * i +: 3];
      negative = window[2];
      case (window)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = price_once;
        3'b011, 3'b100: magnitude = price_twice;
        default: magnitude = 34'd0;
      endcase
      partial = magnitude ^ {34{negative}};
      row[i] = 64'({~partial[33], partial}) << (2 * i);
      negatives[2 * i] = negative;
    end
    row[DIGITS] = negatives;
  end

  // stage 1, 15 rows to 5
  logic [63:0] level_a [10];
  logic [63:0] level_b [7];
  logic [63:0] level_c [5];
  logic [63:0] stage1 [5];

  always_comb begin
    for (int g = 0; g < 5; g++)
      {level_a[2 * g + 1], level_a[2 * g]} = carry_save(row[3 * g], row[3 * g + 1], row[3 * g + 2]);
    for (int g = 0; g < 3; g++)
      {level_b[2 * g + 1], level_b[2 * g]} = carry_save(level_a[3 * g], level_a[3 * g + 1], level_a[3 * g + 2]);
    level_b[6] = level_a[9];
    for (int g = 0; g < 2; g++)
      {level_c[2 * g + 1], level_c[2 * g]} = carry_save(level_b[3 * g], level_b[3 * g + 1], level_b[3 * g + 2]);
    level_c[4] = level_b[6];
  end

  always_ff @(posedge core_clk) begin
    if (in_valid) begin
      for (int r = 0; r < 5; r++)
        stage1[r] <= level_c[r];
    end
  end

  // stage 2, 5 rows to 2
  logic [63:0] level_d [4];
  logic [63:0] level_e [3];
  logic [63:0] level_f [2];
  logic [63:0] stage2 [2];

  always_comb begin
    {level_d[1], level_d[0]} = carry_save(stage1[0], stage1[1], stage1[2]);
    level_d[2] = stage1[3];
    level_d[3] = stage1[4];
    {level_e[1], level_e[0]} = carry_save(level_d[0], level_d[1], level_d[2]);
    level_e[2] = level_d[3];
    {level_f[1], level_f[0]} = carry_save(level_e[0], level_e[1], level_e[2]);
  end

  always_ff @(posedge core_clk) begin
    if (valid_pipe[0]) begin
      stage2[0] <= level_f[0];
      stage2[1] <= level_f[1];
    end
  end

  // stage 3, final add
  // The carries are written as a Kogge-Stone prefix because synthesis maps a
  // plain 64-bit add to a ripple chain that misses the clock.
  logic [63:0] generate_bits [7];
  logic [63:0] propagate_bits [7];
  logic [63:0] total;

  always_comb begin
    generate_bits[0] = stage2[0] & stage2[1];
    propagate_bits[0] = stage2[0] ^ stage2[1];
    for (int l = 0; l < 6; l++) begin
      for (int i = 0; i < 64; i++) begin
        if (i >= (1 << l)) begin
          generate_bits[l + 1][i] = generate_bits[l][i] | propagate_bits[l][i] & generate_bits[l][i - (1 << l)];
          propagate_bits[l + 1][i] = propagate_bits[l][i] & propagate_bits[l][i - (1 << l)];
        end else begin
          generate_bits[l + 1][i] = generate_bits[l][i];
          propagate_bits[l + 1][i] = propagate_bits[l][i];
        end
      end
    end
    total = propagate_bits[0] ^ {generate_bits[6][62:0], 1'b0};
  end

  always_ff @(posedge core_clk) begin
    if (valid_pipe[1])
      out_price <= total;
  end

  // valid and flag
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[RESCALE_LATENCY - 2:0], in_valid};
  end

  always_ff @(posedge core_clk) begin
    unscaled_pipe <= {unscaled_pipe[RESCALE_LATENCY - 2:0], in_scale > 4'd8};
  end

  assign out_valid = valid_pipe[RESCALE_LATENCY - 1];
  assign out_unscaled = unscaled_pipe[RESCALE_LATENCY - 1];

endmodule
