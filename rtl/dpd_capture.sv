// Capture buffer

module dpd_capture (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // capture port
  input  logic         cap_valid,
  input  logic [127:0] cap_data,
  output logic         cap_ready,

  // control from the sequencer
  input  logic         capture_start,
  output logic         capture_done,

  // read port
  input  logic         cap_read,
  input  logic [9:0]   cap_read_index,
  output logic [127:0] cap_read_data
);

  logic         take;
  logic         last_beat;
  logic [9:0]   beat_count;
  logic [127:0] write_data;
  logic [3:0]   macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [127:0] macro_read [4];
  logic [3:0]   read_macro;

  assign take = cap_valid && cap_ready;
  assign last_beat = beat_count == 10'(dpd_pkg::SAMPLES - 1);

  // open the port, count beats
  always_ff @(posedge clk) begin
    if (reset) begin
      cap_ready <= 1'b0;
    end else if (capture_start) begin
      cap_ready <= 1'b1;
    end else if (take && last_beat) begin
      cap_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_start) begin
      beat_count <= '0;
    end else if (take) begin
      beat_count <= beat_count + 10'd1;
    end
  end

  // The write register follows cap_data in every cycle the port is open,
  // so the beat data lands on flops with no input mux.
  logic write_clk;

  dpd_clock_gate u_write_gate (
    .clk(clk),
    .enable(cap_ready),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= cap_data;
  end

  // macro controls; reads and capture writes never overlap
  always_ff @(posedge clk) begin
    if (reset) begin
      macro_enable <= '0;
      macro_write <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (cap_ready) begin
          macro_enable[k] <= take && beat_count[9:8] == 2'(k);
        end else begin
          macro_enable[k] <= cap_read && cap_read_index[9:8] == 2'(k);
        end
      end
      macro_write <= take;
    end
  end

  always_ff @(posedge clk) begin
    macro_address <= cap_ready ? beat_count[7:0] : cap_read_index[7:0];
  end

  // entry e in macro e[9:8] at address e[7:0]
  dpd_sram u_cap0 (
    .clk(clk),
    .test_enable(scan_en),
    .chip_enable(macro_enable[0]),
    .write_enable(macro_write),
    .address(macro_address),
    .write_data(write_data),
    .read_data(macro_read[0])
  );

  dpd_sram u_cap1 (
    .clk(clk),
    .test_enable(scan_en),
    .chip_enable(macro_enable[1]),
    .write_enable(macro_write),
    .address(macro_address),
    .write_data(write_data),
    .read_data(macro_read[1])
  );

  dpd_sram u_cap2 (
    .clk(clk),
    .test_enable(scan_en),
    .chip_enable(macro_enable[2]),
    .write_enable(macro_write),
    .address(macro_address),
    .write_data(write_data),
    .read_data(macro_read[2])
  );

  dpd_sram u_cap3 (
    .clk(clk),
    .test_enable(scan_en),
    .chip_enable(macro_enable[3]),
    .write_enable(macro_write),
    .address(macro_address),
    .write_data(write_data),
    .read_data(macro_read[3])
  );

  // done once the last entry is in its macro
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_done <= 1'b0;
    end else begin
      capture_done <= macro_write && macro_enable[3] && macro_address == 8'hFF;
    end
  end

  // select the macro that was read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_macro <= '0;
    end else begin
      read_macro <= macro_write ? 4'b0000 : macro_enable;
    end
  end

  // read register
  logic         read_clk;
  logic [127:0] read_word;

  always_comb begin
    read_word = '0;
    for (int k = 0; k < 4; k++) begin
      read_word = read_word | (macro_read[k] & {128{read_macro[k]}});
    end
  end

  dpd_clock_gate u_read_gate (
    .clk(clk),
    .enable(|read_macro),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    cap_read_data <= read_word;
  end

endmodule
