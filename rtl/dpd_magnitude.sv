// Magnitude, index and tap delay line

module dpd_magnitude
  import dpd_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         sample_in_valid,
  input  logic [127:0] sample_in,
  input  logic [31:0]  gain_a,
  input  logic [31:0]  gain_b,
  output logic         line_shift,
  output logic [31:0]  line_z_a,
  output logic [31:0]  line_z_b,
  output logic [31:0]  line_u_a [TAPS],
  output logic [31:0]  line_u_b [TAPS],
  output logic [7:0]   line_frac_a [TAPS],
  output logic [7:0]   line_frac_b [TAPS],
  output logic [3:0]   line_index_a [TAPS + 3],
  output logic [3:0]   line_index_b [TAPS + 3]
);

  localparam int INDEX_DEPTH = TAPS + 3;
  localparam int ROOT_CYCLES = 8;
  localparam logic [11:0] COORD_MAX = 12'd3839;

  // The two multipliers serve both bands, one product pair a cycle: the gains of A I, A Q, B I and B Q, an empty
  // cycle, then the squares of A and B. The gap lets the squares of B find u of B Q, and keeps the two radicand
  // loads in adjacent cycles as the root needs at three taps.
  logic [7:0]  phase;
  logic        root_busy;
  logic [2:0]  root_count;

  logic signed [15:0] left_a;
  logic signed [15:0] left_b;
  logic signed [15:0] right_a;
  logic signed [15:0] right_b;
  logic               subtract;
  logic [15:0]        operand_left_a;
  logic [15:0]        operand_right_a;
  logic [15:0]        operand_left_b;
  logic [15:0]        operand_right_b;
  logic               operand_subtract;
  logic               operand_round;
  logic [65:0]        partial_left;
  logic [65:0]        partial_right;
  logic               product_subtract;
  logic               product_round;
  logic [32:0]        total;
  logic signed [18:0] rounded;
  logic signed [15:0] saturated;

  logic signed [15:0] u_a_i;
  logic signed [15:0] u_a_q;
  logic signed [15:0] u_b_i;
  logic signed [15:0] u_b_q;
  logic [31:0] radicand_a;
  logic [31:0] radicand_b;
  logic [15:0] remainder_a;
  logic [15:0] remainder_b;
  logic [15:0] root_a;
  logic [15:0] root_b;
  logic [15:0] remainder_next_a;
  logic [15:0] remainder_next_b;
  logic [15:0] root_next_a;
  logic [15:0] root_next_b;
  logic [31:0] u_held_a;
  logic [31:0] u_held_b;
  logic [31:0] z_held_a;
  logic [31:0] z_held_b;
  logic [11:0] coord_a;
  logic [11:0] coord_b;

  logic operand_clk;
  logic product_clk;
  logic hold_clk;
  logic root_clk;
  logic line_clk;

  // signed 16 x 16 product in carry-save form
  // Baugh-Wooley rows are reduced by six levels of full adders. The two rows
  // that remain add up to the product modulo 2^33, one bit wider than a
  // product, because the sum of two products can reach +2^31.
  function automatic logic [65:0] carry_save_product(logic [15:0] left, logic [15:0] right);
    logic [32:0] rows [17];
    logic [32:0] reduced [17];

    // form the partial products
    for (int row = 0; row < 16; row++) begin
      rows[row] = '0;
      for (int column = 0; column < 16; column++) begin
        rows[row][row + column] = (left[column] && right[row]) ^ ((row == 15) != (column == 15));
      end
    end
    rows[16] = 33'h1_8001_0000;

    // compress three rows into two, six times
    for (int level = 0; level < 6; level++) begin
      for (int row = 0; row < 17; row++) begin
        reduced[row] = '0;
      end
      for (int group = 0; group < 5; group++) begin
        logic [32:0] first;
        logic [32:0] second;
        logic [32:0] third;
        first = rows[3 * group];
        second = rows[3 * group + 1];
        third = rows[3 * group + 2];
        reduced[2 * group] = first ^ second ^ third;
        reduced[2 * group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
      end
      reduced[10] = rows[15];
      reduced[11] = rows[16];
      for (int row = 0; row < 17; row++) begin
        rows[row] = reduced[row];
      end
    end
    return {rows[0], rows[1]};
  endfunction

  // one restoring square-root step
  // The remainder is kept to 16 bits. Only the remainder after the last root bit needs 17, and it is not used.
  function automatic logic [31:0] root_step(logic [15:0] remainder, logic [15:0] root, logic [1:0] bits);
    logic [17:0] widened;
    logic [17:0] subtrahend;
    widened = {remainder, bits};
    subtrahend = {root, 2'b01};
    if (widened < subtrahend) begin
      return {widened[15:0], root[14:0], 1'b0};
    end
    return {16'(widened - subtrahend), root[14:0], 1'b1};
  endfunction

  // node coordinate of a magnitude
  function automatic logic [11:0] coordinate(logic [15:0] magnitude);
    logic [12:0] scaled;
    scaled = 13'(({magnitude, 4'b0000} - {4'b0000, magnitude} + 20'd64) >> 7);
    if (scaled > {1'b0, COORD_MAX}) begin
      return COORD_MAX;
    end
    return scaled[11:0];
  endfunction

  // step the phases and the root counter
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
      root_busy <= 1'b0;
      root_count <= '0;
      line_shift <= 1'b0;
    end else begin
      phase <= {phase[6:0], sample_in_valid};
      line_shift <= root_busy && root_count == 3'(ROOT_CYCLES - 1);
      if (phase[7]) begin
        root_busy <= 1'b1;
        root_count <= '0;
      end else if (root_busy) begin
        root_count <= root_count + 3'd1;
        if (root_count == 3'(ROOT_CYCLES - 1)) begin
          root_busy <= 1'b0;
        end
      end
    end
  end

  // select the operands of each product
  always_comb begin
    left_a = sample_in[95:80];
    right_a = gain_a[31:16];
    left_b = sample_in[79:64];
    right_b = gain_a[15:0];
    subtract = 1'b1;
    if (phase[0]) begin
      right_a = gain_a[15:0];
      right_b = gain_a[31:16];
      subtract = 1'b0;
    end
    if (phase[1]) begin
      left_a = sample_in[31:16];
      right_a = gain_b[31:16];
      left_b = sample_in[15:0];
      right_b = gain_b[15:0];
    end
    if (phase[2]) begin
      left_a = sample_in[31:16];
      right_a = gain_b[15:0];
      left_b = sample_in[15:0];
      right_b = gain_b[31:16];
      subtract = 1'b0;
    end
    if (phase[4]) begin
      left_a = u_a_i;
      right_a = u_a_i;
      left_b = u_a_q;
      right_b = u_a_q;
      subtract = 1'b0;
    end
    if (phase[5]) begin
      left_a = u_b_i;
      right_a = u_b_i;
      left_b = u_b_q;
      right_b = u_b_q;
      subtract = 1'b0;
    end
  end

  dpd_clock_gate u_operand_gate (
    .clk(clk),
    .enable(sample_in_valid || phase[5:0] != 6'b000000),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_left_a <= left_a;
    operand_right_a <= right_a;
    operand_left_b <= left_b;
    operand_right_b <= right_b;
    operand_subtract <= subtract;
    operand_round <= phase[5:4] == 2'b00;
  end

  // multiply, and invert the right product when it is subtracted
  dpd_clock_gate u_product_gate (
    .clk(clk),
    .enable(phase[6:0] != 7'b0000000),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    partial_left <= carry_save_product(operand_left_a, operand_right_a);
    partial_right <= carry_save_product(operand_left_b, operand_right_b) ^ {66{operand_subtract}};
    product_subtract <= operand_subtract;
    product_round <= operand_round;
  end

  // add both products, round and saturate to +/-32767
  // A sum lies within +/-(2^31 + 2^13), so 33 bits hold it exactly. The
  // subtracted pair arrives with both rows inverted, so 2 is added here.
  assign total = partial_left[65:33] + partial_left[32:0] + partial_right[65:33] + partial_right[32:0]
               + {19'd0, product_round, 11'd0, product_subtract, 1'b0};
  assign rounded = 19'($signed(total) >>> 14);

  always_comb begin
    if (rounded > 19'sd32767) begin
      saturated = 16'sd32767;
    end else if (rounded < -19'sd32767) begin
      saturated = -16'sd32767;
    end else begin
      saturated = rounded[15:0];
    end
  end

  // keep u of each part
  always_ff @(posedge clk) begin
    if (phase[1]) begin
      u_a_i <= saturated;
    end
    if (phase[2]) begin
      u_a_q <= saturated;
    end
    if (phase[3]) begin
      u_b_i <= saturated;
    end
    if (phase[4]) begin
      u_b_q <= saturated;
    end
  end

  // hold u and z until the line takes them
  // z is taken straight from the capture read register, which holds the entry until the next read. At three taps
  // that read lands in the next cycle.
  dpd_clock_gate u_hold_gate (
    .clk(clk),
    .enable(phase[7]),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    u_held_a <= {u_a_i, u_a_q};
    u_held_b <= {u_b_i, u_b_q};
    z_held_a <= sample_in[127:96];
    z_held_b <= sample_in[63:32];
  end

  // take two root bits a cycle, most significant first
  // At three taps the next sample loads its band A radicand in the last cycle of this root, so the load wins over
  // the shift.
  always_comb begin
    {remainder_next_a, root_next_a} = root_step(remainder_a, root_a, radicand_a[31:30]);
    {remainder_next_a, root_next_a} = root_step(remainder_next_a, root_next_a, radicand_a[29:28]);
    {remainder_next_b, root_next_b} = root_step(remainder_b, root_b, radicand_b[31:30]);
    {remainder_next_b, root_next_b} = root_step(remainder_next_b, root_next_b, radicand_b[29:28]);
  end

  dpd_clock_gate u_root_gate (
    .clk(clk),
    .enable(phase[6] || phase[7] || root_busy),
    .test_enable(scan_en),
    .gated_clk(root_clk)
  );

  always_ff @(posedge root_clk) begin
    if (phase[6]) begin
      radicand_a <= total[31:0];
    end else if (root_busy) begin
      radicand_a <= {radicand_a[27:0], 4'b0000};
    end
    if (phase[7]) begin
      radicand_b <= total[31:0];
      remainder_a <= '0;
      remainder_b <= '0;
      root_a <= '0;
      root_b <= '0;
    end else if (root_busy) begin
      radicand_b <= {radicand_b[27:0], 4'b0000};
      remainder_a <= remainder_next_a;
      remainder_b <= remainder_next_b;
      root_a <= root_next_a;
      root_b <= root_next_b;
    end
  end

  // node coordinates
  assign coord_a = coordinate(root_a);
  assign coord_b = coordinate(root_b);

  // shift the tap delay line
  dpd_clock_gate u_line_gate (
    .clk(clk),
    .enable(line_shift),
    .test_enable(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_z_a <= z_held_a;
    line_z_b <= z_held_b;
    line_u_a[0] <= u_held_a;
    line_u_b[0] <= u_held_b;
    line_frac_a[0] <= coord_a[7:0];
    line_frac_b[0] <= coord_b[7:0];
    line_index_a[0] <= coord_a[11:8];
    line_index_b[0] <= coord_b[11:8];
    for (int position = 1; position < TAPS; position++) begin
      line_u_a[position] <= line_u_a[position-1];
      line_u_b[position] <= line_u_b[position-1];
      line_frac_a[position] <= line_frac_a[position-1];
      line_frac_b[position] <= line_frac_b[position-1];
    end
    for (int position = 1; position < INDEX_DEPTH; position++) begin
      line_index_a[position] <= line_index_a[position-1];
      line_index_b[position] <= line_index_b[position-1];
    end
  end

  // check that samples never overlap in the shared multipliers or the root
  always @(posedge clk) begin
    if (!reset && sample_in_valid) begin
      assert (phase[6:0] == 7'b0000000);
    end
    if (!reset && phase[7]) begin
      assert (!root_busy);
    end
  end

endmodule
