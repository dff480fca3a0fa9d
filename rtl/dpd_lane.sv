// Arithmetic lane

module dpd_lane (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         pipeline_enable,
  input  logic [127:0] bank_word [4],
  input  logic         lane_valid,
  input  logic [1:0]   lane_tap,
  input  logic         lane_last,
  input  logic         lane_parity_a,
  input  logic         lane_parity_b,
  input  logic [7:0]   lane_frac_a,
  input  logic [7:0]   lane_frac_b,
  input  logic [31:0]  lane_u_a,
  input  logic [31:0]  lane_u_b,
  input  logic [31:0]  lane_z_a,
  input  logic [31:0]  lane_z_b,
  output logic         product_valid,
  output logic [31:0]  product_a_i,
  output logic [31:0]  product_a_q,
  output logic [31:0]  product_b_i,
  output logic [31:0]  product_b_q,
  output logic [16:0]  product_weight [4]
);

  localparam int WIDTH = 36;

  // The error waits this many cycles so that the deltas leave at LANE_LATENCY.
  localparam int ERROR_DELAY = 6 * (dpd_pkg::TAPS - 3);
  localparam int HOLD_ENTRY = 2 + ERROR_DELAY / 3;
  localparam int PRODUCT_ENTRY = 3 * dpd_pkg::TAPS - 5;
  localparam int ENTRIES = PRODUCT_ENTRY + 1;

  // Each sample Booth row has its sign bit inverted, and this constant takes the 2^18 offsets back out.
  localparam logic [WIDTH-1:0] BOOTH_OFFSET = 36'hE_AAAC_0000;

  typedef logic [WIDTH-1:0] row_t;
  typedef row_t [1:0] pair_t;
  typedef row_t [8:0] rows_t;

  typedef struct packed {
    logic one;
    logic two;
    logic negative;
  } digit_t;

  typedef digit_t [4:0] fraction_code_t;
  typedef digit_t [7:0] sample_code_t;

  typedef struct packed {
    logic [31:0] u_a;
    logic [31:0] u_b;
    logic [7:0]  frac_a;
    logic [7:0]  frac_b;
    logic        parity_a;
    logic        parity_b;
    logic        first;
    logic        last;
  } tap_info_t;

  // Wallace reduction of the first count rows, three to two in every step
  function automatic pair_t compress(input rows_t rows, input int count);
    row_t queue [23];
    for (int i = 0; i < 23; i++) begin
      queue[i] = i < count ? rows[i] : '0;
    end
    for (int stage = 0; stage < count - 2; stage++) begin
      queue[count + 2 * stage] = queue[3 * stage] ^ queue[3 * stage + 1] ^ queue[3 * stage + 2];
      queue[count + 2 * stage + 1] = ((queue[3 * stage] & queue[3 * stage + 1]) | (queue[3 * stage] & queue[3 * stage + 2])
                                      | (queue[3 * stage + 1] & queue[3 * stage + 2])) << 1;
    end
    return {queue[3 * count - 5], queue[3 * count - 6]};
  endfunction

  // radix-4 Booth digit from three multiplier bits
  function automatic digit_t digit(input logic [2:0] bits);
    digit_t code;
    code.one = bits[1] ^ bits[0];
    code.two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    code.negative = bits[2];
    return code;
  endfunction

  function automatic fraction_code_t encode_fraction(input logic [7:0] fraction);
    fraction_code_t code;
    logic [10:0] bits;
    bits = {2'b00, fraction, 1'b0};
    for (int i = 0; i < 5; i++) begin
      code[i] = digit(bits[2 * i +: 3]);
    end
    return code;
  endfunction

  function automatic sample_code_t encode_sample(input logic [15:0] sample);
    sample_code_t code;
    logic [16:0] bits;
    bits = {sample, 1'b0};
    for (int i = 0; i < 8; i++) begin
      code[i] = digit(bits[2 * i +: 3]);
    end
    return code;
  endfunction

  // rows of an 8-bit fraction times a signed value, sign-extended, plus a base row
  function automatic rows_t fraction_rows(input fraction_code_t code, input logic [27:0] value, input row_t base);
    rows_t rows;
    logic [28:0] magnitude;
    logic [28:0] term;
    rows = '0;
    for (int i = 0; i < 5; i++) begin
      magnitude = code[i].one ? {value[27], value} : (code[i].two ? {value, 1'b0} : 29'd0);
      term = code[i].negative ? ~magnitude : magnitude;
      rows[i] = rows[i] | (row_t'($signed(term)) << (2 * i));
      if (i < 4) begin
        rows[i + 1][2 * i] = code[i].negative;
      end
    end
    rows[5] = base;
    return rows;
  endfunction

  // rows of a 16-bit sample times an 18-bit signed value, negated on request
  function automatic rows_t sample_rows(input sample_code_t code, input logic [17:0] value, input logic negate);
    rows_t rows;
    logic [18:0] magnitude;
    logic [18:0] term;
    logic negative;
    rows = '0;
    rows[8] = BOOTH_OFFSET;
    for (int i = 0; i < 8; i++) begin
      negative = code[i].negative ^ negate;
      magnitude = code[i].one ? {value[17], value} : (code[i].two ? {value, 1'b0} : 19'd0);
      term = negative ? ~magnitude : magnitude;
      rows[i] = rows[i] | (row_t'({~term[18], term[17:0]}) << (2 * i));
      if (i < 7) begin
        rows[i + 1][2 * i] = negative;
      end else begin
        rows[8][2 * i] = negative;
      end
    end
    return rows;
  endfunction

  function automatic logic [17:0] widen(input logic [15:0] value);
    return {{2{value[15]}}, value};
  endfunction

  logic pipeline_clk;
  logic entry_clk;
  logic z_clk;
  logic sum_a_clk;
  logic sum_b_clk;
  logic error_a_clk;
  logic error_b_clk;
  logic product_a_clk;
  logic product_b_clk;

  logic [1:0] phase;
  logic [1:0] phase_now;
  logic       valid_previous;
  logic       tap_cycle;

  logic [63:0]  word_b [4];
  logic [63:0]  band_word [4];
  tap_info_t    info [ENTRIES];
  logic [ENTRIES-1:0] entry_valid;
  logic [15:0]  z_hold [4];

  logic           band [2:7];
  logic           band_part [2];
  logic [15:0]    node_r00 [2];
  logic [15:0]    node_r01 [2];
  logic [16:0]    diff_a0 [2];
  logic [16:0]    diff_a1 [2];
  fraction_code_t code_a;
  logic [7:0]     frac_b [2:3];
  pair_t          lerp_a [2];
  pair_t          lerp_b [2];
  logic [26:0]    first_a [2];
  logic [26:0]    first_d [2];
  fraction_code_t code_b;
  pair_t          lerp_g [2];
  logic [15:0]    gain [2];
  sample_code_t   code_i;
  sample_code_t   code_q;
  pair_t          complex_rows [2][2];
  pair_t          sum_a [2];
  pair_t          sum_b [2];
  pair_t          sum_band [2];
  logic [17:0]    error_a [2];
  logic [17:0]    error_b [2];
  logic [17:0]    error_used_a [2];
  logic [17:0]    error_used_b [2];

  sample_code_t   conj_code_i;
  sample_code_t   conj_code_q;
  pair_t          conj_rows [2][2];
  pair_t          conj_sum [2];

  logic [15:0] weight_sum;
  logic [15:0] weight_carry;
  logic [15:0] weight_11;
  logic [7:0]  weight_frac_a [2];
  logic [7:0]  weight_frac_b [2];
  logic        weight_parity_a [2];
  logic        weight_parity_b [2];
  logic [1:0]  product_pending;

  // pipeline clocks
  dpd_clock_gate u_pipeline_gate (
    .clk(clk),
    .enable(pipeline_enable),
    .test_enable(scan_en),
    .gated_clk(pipeline_clk)
  );

  dpd_clock_gate u_entry_gate (
    .clk(clk),
    .enable(pipeline_enable & tap_cycle),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  dpd_clock_gate u_z_gate (
    .clk(clk),
    .enable(pipeline_enable & tap_cycle & (lane_tap == 2'd0)),
    .test_enable(scan_en),
    .gated_clk(z_clk)
  );

  dpd_clock_gate u_sum_a_gate (
    .clk(clk),
    .enable(pipeline_enable & (phase == 2'd1)),
    .test_enable(scan_en),
    .gated_clk(sum_a_clk)
  );

  dpd_clock_gate u_sum_b_gate (
    .clk(clk),
    .enable(pipeline_enable & (phase == 2'd2)),
    .test_enable(scan_en),
    .gated_clk(sum_b_clk)
  );

  dpd_clock_gate u_error_a_gate (
    .clk(clk),
    .enable(pipeline_enable & (phase == 2'd2) & info[2].last),
    .test_enable(scan_en),
    .gated_clk(error_a_clk)
  );

  dpd_clock_gate u_error_b_gate (
    .clk(clk),
    .enable(pipeline_enable & (phase == 2'd0) & info[2].last),
    .test_enable(scan_en),
    .gated_clk(error_b_clk)
  );

  dpd_clock_gate u_product_a_gate (
    .clk(clk),
    .enable(pipeline_enable & (phase == 2'd2)),
    .test_enable(scan_en),
    .gated_clk(product_a_clk)
  );

  dpd_clock_gate u_product_b_gate (
    .clk(clk),
    .enable(pipeline_enable & (phase == 2'd0)),
    .test_enable(scan_en),
    .gated_clk(product_b_clk)
  );

  // tap phase
  // The phase restarts on every rising lane_valid and free-runs between taps, so taps of invalid samples keep their place.
  assign phase_now = (lane_valid & ~valid_previous) ? 2'd0 : phase;
  assign tap_cycle = phase_now == 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 2'd0;
      valid_previous <= 1'b0;
      entry_valid <= '0;
      product_pending <= '0;
      product_valid <= 1'b0;
    end else begin
      phase <= phase_now == 2'd2 ? 2'd0 : phase_now + 2'd1;
      valid_previous <= lane_valid;
      if (pipeline_enable & tap_cycle) begin
        entry_valid <= {entry_valid[ENTRIES-2:0], lane_valid};
      end
      product_pending <= {product_pending[0], pipeline_enable & (phase == 2'd0) & entry_valid[PRODUCT_ENTRY]};
      product_valid <= product_pending[1];
    end
  end

  // tap words and information, held for the three cycles of a tap
  always_ff @(posedge entry_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      word_b[bank] <= bank_word[bank][63:0];
    end
    info[0] <= '{
      u_a: lane_u_a,
      u_b: lane_u_b,
      frac_a: lane_frac_a,
      frac_b: lane_frac_b,
      parity_a: lane_parity_a,
      parity_b: lane_parity_b,
      first: lane_tap == 2'd0,
      last: lane_last
    };
    for (int i = 1; i < ENTRIES; i++) begin
      info[i] <= info[i - 1];
    end
  end

  always_ff @(posedge z_clk) begin
    z_hold <= '{lane_z_a[31:16], lane_z_a[15:0], lane_z_b[31:16], lane_z_b[15:0]};
  end

  // Band A runs one cycle ahead of band B through the same arithmetic.
  always_ff @(posedge pipeline_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      band_word[bank] <= tap_cycle ? bank_word[bank][127:64] : word_b[bank];
    end
  end

  always_ff @(posedge pipeline_clk) begin
    band[2] <= phase == 2'd2;
    for (int stage = 3; stage <= 7; stage++) begin
      band[stage] <= band[stage - 1];
    end
  end

  // Give each part of the tap sum its own copy of the last band stage, which selects its running sum and z.
  // One register fanned out to both parts through a buffer tree whose routed wires came out 29 ps slower than estimated.
  for (genvar part = 0; part < 2; part++) begin : g_band
    always_ff @(posedge pipeline_clk) begin
      band_part[part] <= band[6];
    end
  end

`ifndef SYNTHESIS
  // check the copies once the band stages have been loaded
  logic band_loaded = 1'b0;
  always @(posedge pipeline_clk) begin
    band_loaded <= 1'b1;
  end

  always @(posedge clk) begin
    if (band_loaded) begin
      assert (band_part[0] == band[7] && band_part[1] == band[7]);
    end
  end
`endif

  // Round the cells of the band and take the differences in bank order, then put them in node order.
  always_ff @(posedge pipeline_clk) begin
    logic [15:0] high [4];
    logic        round_up [4];
    logic [15:0] rounded [4];
    logic [16:0] diff_02;
    logic [16:0] diff_20;
    logic [16:0] diff_13;
    logic [16:0] diff_31;
    logic        parity_a;
    logic        parity_b;
    parity_a = info[0].parity_a;
    parity_b = info[0].parity_b;
    for (int part = 0; part < 2; part++) begin
      for (int bank = 0; bank < 4; bank++) begin
        high[bank] = band_word[bank][63 - 32 * part -: 16];
        round_up[bank] = band_word[bank][47 - 32 * part] & (high[bank] != 16'h7FFF);
        rounded[bank] = high[bank] + 16'(round_up[bank]);
      end
      diff_02 = {high[2][15], high[2]} - {high[0][15], high[0]} + 17'(round_up[2]) - 17'(round_up[0]);
      diff_20 = {high[0][15], high[0]} - {high[2][15], high[2]} + 17'(round_up[0]) - 17'(round_up[2]);
      diff_13 = {high[3][15], high[3]} - {high[1][15], high[1]} + 17'(round_up[3]) - 17'(round_up[1]);
      diff_31 = {high[1][15], high[1]} - {high[3][15], high[3]} + 17'(round_up[1]) - 17'(round_up[3]);
      node_r00[part] <= rounded[{parity_a, parity_b}];
      node_r01[part] <= rounded[{parity_a, ~parity_b}];
      diff_a0[part] <= parity_b ? (parity_a ? diff_31 : diff_13) : (parity_a ? diff_20 : diff_02);
      diff_a1[part] <= parity_b ? (parity_a ? diff_20 : diff_02) : (parity_a ? diff_31 : diff_13);
    end
    code_a <= encode_fraction(info[0].frac_a);
    frac_b[2] <= info[0].frac_b;
  end

  // interpolate along band A, with 128 added for the final rounding
  always_ff @(posedge pipeline_clk) begin
    for (int part = 0; part < 2; part++) begin
      lerp_a[part] <= compress(fraction_rows(code_a, 28'($signed(diff_a0[part])), row_t'($signed({node_r00[part], 8'h80}))), 6);
      lerp_b[part] <= compress(fraction_rows(code_a, 28'($signed(diff_a1[part])), row_t'($signed({node_r01[part], 8'h80}))), 6);
    end
    frac_b[3] <= frac_b[2];
  end

  always_ff @(posedge pipeline_clk) begin
    for (int part = 0; part < 2; part++) begin
      first_a[part] <= lerp_a[part][0][26:0] + lerp_a[part][1][26:0];
      first_d[part] <= lerp_b[part][0][26:0] + lerp_b[part][1][26:0] - lerp_a[part][0][26:0] - lerp_a[part][1][26:0];
    end
    code_b <= encode_fraction(frac_b[3]);
  end

  // interpolate along band B
  always_ff @(posedge pipeline_clk) begin
    for (int part = 0; part < 2; part++) begin
      lerp_g[part] <= compress(fraction_rows(code_b, 28'($signed(first_d[part])), row_t'($signed({first_a[part], 8'h00}))), 6);
    end
  end

  // The weights add up to 1.0, so the gain always fits 16 bits and needs no saturation.
  always_ff @(posedge pipeline_clk) begin
    logic [31:0] u;
    for (int part = 0; part < 2; part++) begin
      gain[part] <= 16'((lerp_g[part][0][31:0] + lerp_g[part][1][31:0]) >> 16);
    end
    u = band[5] ? info[1].u_b : info[1].u_a;
    code_i <= encode_sample(u[31:16]);
    code_q <= encode_sample(u[15:0]);
  end

  // complex products with u, negated for the error
  always_ff @(posedge pipeline_clk) begin
    complex_rows[0][0] <= compress(sample_rows(code_i, widen(gain[0]), 1'b1), 9);
    complex_rows[0][1] <= compress(sample_rows(code_q, widen(gain[1]), 1'b0), 9);
    complex_rows[1][0] <= compress(sample_rows(code_i, widen(gain[1]), 1'b1), 9);
    complex_rows[1][1] <= compress(sample_rows(code_q, widen(gain[0]), 1'b1), 9);
  end

  // tap sum, started from z on the first tap
  always_comb begin
    rows_t rows;
    logic [15:0] z;
    for (int part = 0; part < 2; part++) begin
      z = band_part[part] ? z_hold[2 + part] : z_hold[part];
      rows = '0;
      // Take the top three bits of each product as constants, ones in the sum row and zeros in the carry row.
      // The Booth offset fixes them for every input and synthesis removes those flip-flops, so reading them would only add their power-up value.
      rows[0] = {3'b111, complex_rows[part][0][0][32:0]};
      rows[1] = {3'b000, complex_rows[part][0][1][32:0]};
      rows[2] = {3'b111, complex_rows[part][1][0][32:0]};
      rows[3] = {3'b000, complex_rows[part][1][1][32:0]};
      rows[4] = info[2].first ? (row_t'($signed(z)) << 14) | row_t'(1 << 13) : (band_part[part] ? sum_b[part][0] : sum_a[part][0]);
      rows[5] = info[2].first ? '0 : (band_part[part] ? sum_b[part][1] : sum_a[part][1]);
      sum_band[part] = compress(rows, 6);
    end
  end

  always_ff @(posedge sum_a_clk) begin
    sum_a <= sum_band;
  end

  always_ff @(posedge sum_b_clk) begin
    sum_b <= sum_band;
  end

  // error, rounded and saturated to 18 bits
  function automatic logic [17:0] error_of(input pair_t sum);
    /* verilator lint_off UNUSEDSIGNAL */
    row_t total;
    /* verilator lint_on UNUSEDSIGNAL */
    total = sum[0] + sum[1];
    if (total[35:31] == 5'b00000 || total[35:31] == 5'b11111) begin
      return total[31:14];
    end
    return {total[35], {17{~total[35]}}};
  endfunction

  always_ff @(posedge error_a_clk) begin
    for (int part = 0; part < 2; part++) begin
      error_a[part] <= error_of(sum_a[part]);
    end
  end

  always_ff @(posedge error_b_clk) begin
    for (int part = 0; part < 2; part++) begin
      error_b[part] <= error_of(sum_b[part]);
    end
  end

  // hold the error for the taps of its sample
  if (ERROR_DELAY > 0) begin : g_error_delay
    logic hold_a_clk;
    logic hold_b_clk;

    dpd_clock_gate u_hold_a_gate (
      .clk(clk),
      .enable(pipeline_enable & (phase == 2'd2) & info[HOLD_ENTRY].last),
      .test_enable(scan_en),
      .gated_clk(hold_a_clk)
    );

    dpd_clock_gate u_hold_b_gate (
      .clk(clk),
      .enable(pipeline_enable & (phase == 2'd0) & info[HOLD_ENTRY].last),
      .test_enable(scan_en),
      .gated_clk(hold_b_clk)
    );

    always_ff @(posedge hold_a_clk) begin
      error_used_a <= error_a;
    end

    always_ff @(posedge hold_b_clk) begin
      error_used_b <= error_b;
    end
  end else begin : g_error_direct
    assign error_used_a = error_a;
    assign error_used_b = error_b;
  end

  // error times conjugate input, band A in the tap cycle and band B after it, with 4 added for the rounding
  always_ff @(posedge pipeline_clk) begin
    logic [31:0] u;
    u = phase == 2'd0 ? info[PRODUCT_ENTRY].u_b : info[PRODUCT_ENTRY].u_a;
    conj_code_i <= encode_sample(u[31:16]);
    conj_code_q <= encode_sample(u[15:0]);
  end

  always_ff @(posedge pipeline_clk) begin
    logic [17:0] error_i;
    logic [17:0] error_q;
    rows_t rows;
    error_i = phase == 2'd1 ? error_used_b[0] : error_used_a[0];
    error_q = phase == 2'd1 ? error_used_b[1] : error_used_a[1];
    rows = sample_rows(conj_code_i, error_i, 1'b0);
    rows[8][2] = 1'b1;
    conj_rows[0][0] <= compress(rows, 9);
    conj_rows[0][1] <= compress(sample_rows(conj_code_q, error_q, 1'b0), 9);
    rows = sample_rows(conj_code_i, error_q, 1'b0);
    rows[8][2] = 1'b1;
    conj_rows[1][0] <= compress(rows, 9);
    conj_rows[1][1] <= compress(sample_rows(conj_code_q, error_i, 1'b1), 9);
  end

  always_ff @(posedge pipeline_clk) begin
    rows_t rows;
    for (int part = 0; part < 2; part++) begin
      rows = '0;
      rows[0] = conj_rows[part][0][0];
      rows[1] = conj_rows[part][0][1];
      rows[2] = conj_rows[part][1][0];
      rows[3] = conj_rows[part][1][1];
      conj_sum[part] <= compress(rows, 4);
    end
  end

  // |e*u| stays below 2^32, so the product always fits 32 bits and needs no saturation.
  function automatic logic [31:0] product_of(input pair_t sum);
    /* verilator lint_off UNUSEDSIGNAL */
    row_t total;
    /* verilator lint_on UNUSEDSIGNAL */
    total = sum[0] + sum[1];
    return total[34:3];
  endfunction

  always_ff @(posedge product_a_clk) begin
    product_a_i <= product_of(conj_sum[0]);
    product_a_q <= product_of(conj_sum[1]);
  end

  always_ff @(posedge product_b_clk) begin
    product_b_i <= product_of(conj_sum[0]);
    product_b_q <= product_of(conj_sum[1]);
  end

  // node weights from fA*fB
  always_ff @(posedge pipeline_clk) begin
    rows_t rows;
    pair_t sum;
    rows = '0;
    for (int i = 0; i < 8; i++) begin
      rows[i] = info[PRODUCT_ENTRY].frac_a[i] ? row_t'(info[PRODUCT_ENTRY].frac_b) << i : '0;
    end
    sum = compress(rows, 8);
    weight_sum <= sum[0][15:0];
    weight_carry <= sum[1][15:0];
    weight_frac_a[0] <= info[PRODUCT_ENTRY].frac_a;
    weight_frac_b[0] <= info[PRODUCT_ENTRY].frac_b;
    weight_parity_a[0] <= info[PRODUCT_ENTRY].parity_a;
    weight_parity_b[0] <= info[PRODUCT_ENTRY].parity_b;
  end

  always_ff @(posedge pipeline_clk) begin
    weight_11 <= weight_sum + weight_carry;
    weight_frac_a[1] <= weight_frac_a[0];
    weight_frac_b[1] <= weight_frac_b[0];
    weight_parity_a[1] <= weight_parity_a[0];
    weight_parity_b[1] <= weight_parity_b[0];
  end

  // order the weights by bank
  always_ff @(posedge product_a_clk) begin
    logic [16:0] node_weight [4];
    logic [1:0]  swap;
    swap = {weight_parity_a[1], weight_parity_b[1]};
    node_weight[3] = {1'b0, weight_11};
    node_weight[2] = {1'b0, weight_frac_a[1], 8'h00} - node_weight[3];
    node_weight[1] = {1'b0, weight_frac_b[1], 8'h00} - node_weight[3];
    node_weight[0] = 17'h10000 - {1'b0, weight_frac_a[1], 8'h00} - {1'b0, weight_frac_b[1], 8'h00} + node_weight[3];
    for (int bank = 0; bank < 4; bank++) begin
      product_weight[bank] <= node_weight[2'(bank) ^ swap];
    end
  end

endmodule
