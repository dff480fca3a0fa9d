// Table bank

module dpd_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic         write_init,
  input  logic [127:0] init_word,
  input  logic [7:0]   address,
  input  logic [127:0] delta,
  input  logic         delta_valid,
  output logic [127:0] word
);

  logic [127:0] read_data;
  logic [127:0] write_data;
  logic [127:0] delta_held;
  logic [127:0] sum;
  logic         read_pending;
  logic         word_clk;
  logic         delta_clk;

  // table macro
  dpd_sram u_table (
    .clk(clk),
    .test_enable(scan_en),
    .chip_enable(enable),
    .write_enable(write),
    .address(address),
    .write_data(write_data),
    .read_data(read_data)
  );

  // mark the cycle after a read
  always_ff @(posedge clk) begin
    read_pending <= enable && !write;
  end

  // read register
  dpd_clock_gate u_word_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= read_data;
  end

  // delta register
  dpd_clock_gate u_delta_gate (
    .clk(clk),
    .enable(delta_valid),
    .test_enable(scan_en),
    .gated_clk(delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    delta_held <= delta;
  end

  // saturating adders, one per part
  for (genvar part = 0; part < 4; part++) begin : g_part
    logic [31:0] stored;
    logic [31:0] change;
    logic [32:0] total;

    assign stored = word[32*part +: 32];
    assign change = delta_held[32*part +: 32];
    assign total = {stored[31], stored} + {change[31], change};

    // clamp when the carry out disagrees with the sign
    always_comb begin
      if (total[32] != total[31]) begin
        sum[32*part +: 32] = {total[32], {31{!total[32]}}};
      end else begin
        sum[32*part +: 32] = total[31:0];
      end
    end
  end

  // write mux
  assign write_data = write_init ? init_word : sum;

endmodule
