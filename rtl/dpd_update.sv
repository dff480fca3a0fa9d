// Weighted-delta update

module dpd_update (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         pipeline_enable,
  input  logic [4:0]   step,
  input  logic         product_valid,
  input  logic [31:0]  product_a_i,
  input  logic [31:0]  product_a_q,
  input  logic [31:0]  product_b_i,
  input  logic [31:0]  product_b_q,
  input  logic [16:0]  product_weight [4],
  output logic [127:0] delta_word [4],
  output logic         delta_valid
);

  localparam int WIDTH = 49;
  localparam int UNITS = 6;

  // Each Booth row has its sign bit inverted, and this constant takes the 2^32 offsets back out.
  localparam logic [WIDTH-1:0] BOOTH_OFFSET = 49'h0_AAAB_0000_0000;

  typedef logic [WIDTH-1:0] row_t;
  typedef row_t [1:0] pair_t;
  typedef row_t [8:0] rows_t;

  typedef struct packed {
    logic one;
    logic two;
    logic negative;
  } digit_t;

  typedef digit_t [8:0] weight_code_t;

  // Wallace reduction of nine rows, four levels deep
  function automatic pair_t compress(input rows_t rows);
    row_t queue [23];
    for (int i = 0; i < 9; i++) begin
      queue[i] = rows[i];
    end
    for (int stage = 0; stage < 7; stage++) begin
      queue[9 + 2 * stage] = queue[3 * stage] ^ queue[3 * stage + 1] ^ queue[3 * stage + 2];
      queue[10 + 2 * stage] = ((queue[3 * stage] & queue[3 * stage + 1]) | (queue[3 * stage] & queue[3 * stage + 2])
                               | (queue[3 * stage + 1] & queue[3 * stage + 2])) << 1;
    end
    return {queue[22], queue[21]};
  endfunction

  // Radix-4 Booth digits of the weight. The weight is at most 65,536, so the top digit is never negative.
  function automatic weight_code_t encode(input logic [16:0] weight);
    weight_code_t code;
    logic [18:0] bits;
    bits = {1'b0, weight, 1'b0};
    for (int i = 0; i < 9; i++) begin
      code[i].one = bits[2 * i + 1] ^ bits[2 * i];
      code[i].two = (bits[2 * i + 2] & ~bits[2 * i + 1] & ~bits[2 * i]) | (~bits[2 * i + 2] & bits[2 * i + 1] & bits[2 * i]);
      code[i].negative = bits[2 * i + 2];
    end
    return code;
  endfunction

  function automatic rows_t booth(input weight_code_t code, input logic [31:0] product);
    rows_t rows;
    logic [32:0] magnitude;
    logic [32:0] term;
    rows = '0;
    for (int i = 0; i < 9; i++) begin
      magnitude = code[i].one ? {product[31], product} : (code[i].two ? {product, 1'b0} : 33'd0);
      term = code[i].negative ? ~magnitude : magnitude;
      rows[i] = rows[i] | (row_t'({~term[32], term[31:0]}) << (2 * i));
      if (i < 8) begin
        rows[i + 1][2 * i] = code[i].negative;
      end
    end
    return rows;
  endfunction

  logic pipeline_clk;
  logic [2:0] piece_clk;

  logic [WIDTH-1:0] round_row;
  logic [4:0]       step_held;
  logic [4:0]       step_unit [UNITS];
  logic [5:0]       valid;
  logic [1:0]       select;
  logic [1:0]       select_unit [UNITS];
  weight_code_t     operand_code [UNITS];
  logic [31:0]      operand_product [UNITS];
  pair_t            partial [UNITS];
  logic [27:0]      upper_sum [UNITS];
  logic [27:0]      upper_carry [UNITS];
  logic [21:0]      lower [UNITS];
  row_t             full [UNITS];
  logic [31:0]      delta [UNITS];

  // pipeline clocks
  dpd_clock_gate u_pipeline_gate (
    .clk(clk),
    .enable(pipeline_enable),
    .test_enable(scan_en),
    .gated_clk(pipeline_clk)
  );

  for (genvar group = 0; group < 3; group++) begin : g_piece
    dpd_clock_gate u_piece_gate (
      .clk(clk),
      .enable(pipeline_enable & valid[3 + group]),
      .test_enable(scan_en),
      .gated_clk(piece_clk[group])
    );
  end

  // product timing
  // Band A products are held from the cycle of product_valid and band B products from the cycle after it, each for three cycles.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:0], pipeline_enable & product_valid};
    end
  end

  assign select = valid[1] ? 2'd2 : (valid[0] ? 2'd1 : 2'd0);

  // Give every unit its own copy of the select, loaded from what the valid shift will hold next cycle.
  // One register fanned out to the operand muxes of all six units, through a buffer tree, on the slowest path.
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_select
    always_ff @(posedge clk) begin
      if (reset) begin
        select_unit[unit] <= 2'd0;
      end else begin
        select_unit[unit] <= valid[0] ? 2'd2 : (pipeline_enable & product_valid ? 2'd1 : 2'd0);
      end
    end

    always @(posedge clk) begin
      if (!reset) begin
        assert (select_unit[unit] == select);
      end
    end
  end

  // Keep the step and the rounding constant in registers, because both are static for a pass.
  always_ff @(posedge pipeline_clk) begin
    step_held <= step;
    round_row <= BOOTH_OFFSET + (row_t'(1) << (6'd12 + 6'(step_held)));
  end

  // Give every unit its own copy of the step, so that each shifter is driven from close by.
  // Synthesis keeps the copies apart (the flow marks them keep).
  always_ff @(posedge pipeline_clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      step_unit[unit] <= step;
    end
  end

  // Pick the operands of each unit. Unit u takes product 6s + u in cycle s, band A parts first.
  always_ff @(posedge pipeline_clk) begin
    logic [31:0] part [4];
    logic [4:0]  index;
    logic [1:0]  bank;
    logic [1:0]  slot;
    part = '{product_a_i, product_a_q, product_b_i, product_b_q};
    for (int unit = 0; unit < UNITS; unit++) begin
      index = 5'(6 * int'(select_unit[unit]) + unit);
      if (index > 5'd15) begin
        index = index - 5'd6;
      end
      bank = index[2:1];
      slot = {index[3], index[0]};
      operand_code[unit] <= encode(product_weight[bank]);
      operand_product[unit] <= part[slot];
    end
  end

  // multiply, round and saturate
  always_ff @(posedge pipeline_clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      partial[unit] <= compress(booth(operand_code[unit], operand_product[unit]));
    end
  end

  // add the rounding constant, then propagate the carry over two cycles
  always_ff @(posedge pipeline_clk) begin
    row_t sum;
    row_t carry;
    for (int unit = 0; unit < UNITS; unit++) begin
      sum = partial[unit][0] ^ partial[unit][1] ^ round_row;
      carry = ((partial[unit][0] & partial[unit][1]) | (partial[unit][0] & round_row) | (partial[unit][1] & round_row)) << 1;
      lower[unit] <= {1'b0, sum[20:0]} + {1'b0, carry[20:0]};
      upper_sum[unit] <= sum[48:21];
      upper_carry[unit] <= carry[48:21];
    end
  end

  always_ff @(posedge pipeline_clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      full[unit] <= {upper_sum[unit] + upper_carry[unit] + 28'(lower[unit][21]), lower[unit][20:0]};
    end
  end

  // shift by 13 + mu and saturate
  always_comb begin
    logic [35:0] shifted;
    for (int unit = 0; unit < UNITS; unit++) begin
      shifted = 36'($signed(full[unit][48:13]) >>> step_unit[unit]);
      if (shifted[35:31] == 5'b00000 || shifted[35:31] == 5'b11111) begin
        delta[unit] = shifted[31:0];
      end else begin
        delta[unit] = {shifted[35], {31{~shifted[35]}}};
      end
    end
  end

  // output register, ordered by bank
  for (genvar index = 0; index < 16; index++) begin : g_output
    logic [31:0] piece;

    always_ff @(posedge piece_clk[index / UNITS]) begin
      piece <= delta[index % UNITS];
    end

    assign delta_word[(index % 8) / 2][127 - 32 * (2 * (index / 8) + index % 2) -: 32] = piece;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      delta_valid <= 1'b0;
    end else begin
      delta_valid <= valid[5];
    end
  end

endmodule
