// Pass, init and export sequencer

module dpd_sequencer
  import dpd_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // commands
  input  logic         cmd_valid,
  input  logic [2:0]   cmd_code,
  input  logic [4:0]   cmd_step,
  input  logic [31:0]  cmd_gain_a,
  input  logic [31:0]  cmd_gain_b,
  input  logic [31:0]  cmd_init_gain,

  // status
  output logic         stat_busy,
  output logic [2:0]   stat_operation,
  output logic [15:0]  stat_pass_count,
  output logic [15:0]  stat_pass_cycles,
  output logic         event_capture_done,
  output logic         event_init_done,
  output logic         event_pass_done,
  output logic         event_export_done,
  output logic         event_rejected,

  // capture
  output logic         capture_start,
  input  logic         capture_done,
  output logic         cap_read,
  output logic [9:0]   cap_read_index,

  // export
  output logic         export_start,
  input  logic         export_done,
  input  logic         export_read,
  input  logic [9:0]   export_read_addr,

  // magnitude unit and tap delay line
  output logic         sample_in_valid,
  output logic [31:0]  op_gain_a,
  output logic [31:0]  op_gain_b,
  output logic [4:0]   op_step,
  input  logic         line_shift,
  input  logic [31:0]  line_z_a,
  input  logic [31:0]  line_z_b,
  input  logic [31:0]  line_u_a [TAPS],
  input  logic [31:0]  line_u_b [TAPS],
  input  logic [7:0]   line_frac_a [TAPS],
  input  logic [7:0]   line_frac_b [TAPS],
  input  logic [3:0]   line_index_a [TAPS + 3],
  input  logic [3:0]   line_index_b [TAPS + 3],

  // bank ports
  output logic [3:0]   bank_enable,
  output logic         bank_write,
  output logic [3:0]   bank_write_init,
  output logic [127:0] bank_init_word,
  output logic [7:0]   bank_address [4],

  // lane side information
  output logic         lane_valid,
  output logic [1:0]   lane_tap,
  output logic         lane_last,
  output logic         lane_parity_a,
  output logic         lane_parity_b,
  output logic [7:0]   lane_frac_a,
  output logic [7:0]   lane_frac_b,
  output logic [31:0]  lane_u_a,
  output logic [31:0]  lane_u_b,
  output logic [31:0]  lane_z_a,
  output logic [31:0]  lane_z_b,
  output logic         pipeline_enable
);

  localparam int SLOTS = SAMPLES + 3;
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [1:0] ACCESS_UPDATE = 2'd0;
  localparam logic [1:0] ACCESS_INTERPOLATE = 2'd1;
  localparam logic [1:0] ACCESS_WRITE_BACK = 2'd2;
  localparam logic [1:0] LAST_TAP = 2'(TAPS - 1);
  localparam logic [3:0] LAST_PHASE = 4'(SLOT_CYCLES - 1);

  logic [2:0]  operation;
  logic        accept;
  logic        capture_finish;
  logic        init_finish;
  logic        export_finish;
  logic        pass_finish;
  logic [31:0] op_init_gain;
  logic        snapshot_clk;

  logic [7:0]  init_address;
  logic        init_tap_zero;

  logic        feeding;
  logic [3:0]  feed_phase;
  logic [10:0] feed_index;
  logic        feed_issue;
  logic [10:0] feed_number;
  logic [CAPTURE_READ_LATENCY-1:0] feed_delay;
  logic [15:0] pass_timer;

  logic        running;
  logic [10:0] slot;
  logic [1:0]  tap;
  logic [1:0]  access;
  logic        slot_start;
  logic        boundary;
  logic [2:0]  position;
  logic [2:0]  threshold;
  logic        early;
  logic        pass_access;
  logic [3:0]  index_a;
  logic [3:0]  index_b;
  logic [7:0]  pass_address [4];

  logic [3:0]  next_enable;
  logic        next_write;
  logic        next_write_init;
  logic [7:0]  next_address [4];
  logic        address_clk;

  logic        lane_load;
  logic [1:0]  lane_position;
  logic        lane_early;
  logic        lane_in_pass;
  logic        lane_clk;

  logic [7:0]  address_history [2][4];
  logic [1:0]  update_history;
  logic        write_before;

  // accept a command only while idle
  assign accept = cmd_valid && operation == IDLE && cmd_code >= CMD_CAPTURE && cmd_code <= CMD_EXPORT;
  assign capture_finish = operation == CMD_CAPTURE && capture_done;
  assign init_finish = operation == CMD_INIT && init_address == 8'hFF;
  assign export_finish = operation == CMD_EXPORT && export_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      operation <= IDLE;
      capture_start <= 1'b0;
      export_start <= 1'b0;
      event_capture_done <= 1'b0;
      event_init_done <= 1'b0;
      event_pass_done <= 1'b0;
      event_export_done <= 1'b0;
      event_rejected <= 1'b0;
      stat_pass_count <= '0;
      stat_pass_cycles <= '0;
    end else begin
      capture_start <= accept && cmd_code == CMD_CAPTURE;
      export_start <= accept && cmd_code == CMD_EXPORT;
      event_capture_done <= capture_finish;
      event_init_done <= init_finish;
      event_pass_done <= pass_finish;
      event_export_done <= export_finish;
      event_rejected <= cmd_valid && operation != IDLE;

      if (accept) begin
        operation <= cmd_code;
      end else if (capture_finish || init_finish || pass_finish || export_finish) begin
        operation <= IDLE;
      end

      if (pass_finish) begin
        stat_pass_count <= stat_pass_count + 16'd1;
        stat_pass_cycles <= pass_timer;
      end
    end
  end

  assign stat_busy = operation != IDLE;
  assign stat_operation = operation;

  // hold the command snapshot
  dpd_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    op_step <= cmd_step;
    op_gain_a <= cmd_gain_a;
    op_gain_b <= cmd_gain_b;
    op_init_gain <= cmd_init_gain;
  end

  // count init words
  always_ff @(posedge clk) begin
    if (accept) begin
      init_address <= '0;
    end else if (operation == CMD_INIT) begin
      init_address <= init_address + 8'd1;
    end
  end

  // feed one capture entry a slot, three more to push the last samples down the line
  assign feed_issue = (accept && cmd_code == CMD_PASS) || (feeding && feed_phase == LAST_PHASE);
  assign feed_number = feeding ? feed_index : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      feeding <= 1'b0;
      feed_delay <= '0;
      cap_read <= 1'b0;
      sample_in_valid <= 1'b0;
    end else begin
      if (accept && cmd_code == CMD_PASS) begin
        feeding <= 1'b1;
      end else if (feeding && feed_phase == LAST_PHASE && feed_index == 11'(SLOTS - 1)) begin
        feeding <= 1'b0;
      end
      feed_delay <= {feed_delay[CAPTURE_READ_LATENCY-2:0], feed_issue};
      cap_read <= feed_issue && feed_number < 11'(SAMPLES);
      sample_in_valid <= feed_delay[CAPTURE_READ_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      feed_phase <= '0;
      feed_index <= 11'd1;
    end else if (feeding) begin
      if (feed_phase == LAST_PHASE) begin
        feed_phase <= '0;
        feed_index <= feed_index + 11'd1;
      end else begin
        feed_phase <= feed_phase + 4'd1;
      end
    end
    if (feed_issue) begin
      cap_read_index <= feed_number[9:0];
    end
  end

  // time the pass
  // Start at 3, so that in the cycle that prepares the last write-back the count already equals the cycles from the
  // accepted command to that write-back, both included.
  always_ff @(posedge clk) begin
    if (accept) begin
      pass_timer <= 16'd3;
    end else if (operation == CMD_PASS) begin
      pass_timer <= pass_timer + 16'd1;
    end
  end

  // step slot, tap and access
  // The counters name the bank access of the next cycle, because every bank port leaves a register.
  assign slot_start = operation == CMD_PASS && !running && line_shift;
  assign pass_finish = running && slot == 11'(SLOTS - 1) && tap == LAST_TAP && access == ACCESS_WRITE_BACK;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
    end else if (slot_start) begin
      running <= 1'b1;
    end else if (pass_finish) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      slot <= '0;
      tap <= '0;
      access <= ACCESS_INTERPOLATE;
    end else if (running) begin
      if (access == ACCESS_WRITE_BACK) begin
        access <= ACCESS_UPDATE;
        if (tap == LAST_TAP) begin
          tap <= '0;
          slot <= slot + 11'd1;
        end else begin
          tap <= tap + 2'd1;
        end
      end else begin
        access <= access + 2'd1;
      end
    end
  end

  // pick the line position of the accessed sample
  // The first update read of a slot is prepared in the cycle that shifts the line, so its sample still sits one place
  // nearer the head.
  assign boundary = tap == 2'd0 && access == ACCESS_UPDATE;

  always_comb begin
    if (access == ACCESS_INTERPOLATE) begin
      position = {1'b0, tap};
      threshold = {1'b0, tap};
    end else begin
      position = boundary ? 3'd2 : {1'b0, tap} + 3'd3;
      threshold = {1'b0, tap} + 3'd3;
    end
  end

  assign early = slot < {8'd0, threshold};
  assign pass_access = running && (access == ACCESS_INTERPOLATE ? slot < 11'(SAMPLES) : slot >= 11'd3);
  assign index_a = early ? 4'd0 : line_index_a[position];
  assign index_b = early ? 4'd0 : line_index_b[position];

  // address each bank with its own node of the cell
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam logic PARITY_A = 1'(bank >> 1);
    localparam logic PARITY_B = 1'(bank & 1);

    assign pass_address[bank] = {tap,
                                 index_a[3:1] + {2'b00, index_a[0] && !PARITY_A},
                                 index_b[3:1] + {2'b00, index_b[0] && !PARITY_B}};
  end

  // select the bank port source
  always_comb begin
    next_enable = '0;
    next_write = 1'b0;
    next_write_init = 1'b0;
    case (operation)
      CMD_INIT: begin
        next_enable = 4'hF;
        next_write = 1'b1;
        next_write_init = 1'b1;
      end
      CMD_PASS: begin
        next_enable = {4{pass_access}};
        next_write = pass_access && access == ACCESS_WRITE_BACK;
      end
      CMD_EXPORT: begin
        next_enable = export_read ? 4'b0001 << {export_read_addr[4], export_read_addr[0]} : 4'b0000;
      end
      default: begin
      end
    endcase
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_next_address
    always_comb begin
      case (operation)
        CMD_INIT: next_address[bank] = init_address;
        CMD_EXPORT: next_address[bank] = {export_read_addr[9:8], export_read_addr[7:5], export_read_addr[3:1]};
        default: next_address[bank] = pass_address[bank];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable <= '0;
      bank_write <= 1'b0;
    end else begin
      bank_enable <= next_enable;
      bank_write <= next_write;
    end
  end

  // Drive each bank's write select from a register of its own, so that one bank's 128 write-data muxes load it
  for (genvar bank = 0; bank < 4; bank++) begin : g_write_init
    always_ff @(posedge clk) begin
      if (reset) begin
        bank_write_init[bank] <= 1'b0;
      end else begin
        bank_write_init[bank] <= next_write_init;
      end
    end
  end

  dpd_clock_gate u_address_gate (
    .clk(clk),
    .enable(next_enable != 4'b0000),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_address[bank] <= next_address[bank];
    end
    init_tap_zero <= init_address[7:6] == 2'b00;
  end

  // build the init word, INIT_GAIN in both bands of tap 0 and zero elsewhere
  assign bank_init_word = init_tap_zero ? {op_init_gain[31:16], 16'h0000, op_init_gain[15:0], 16'h0000,
                                           op_init_gain[31:16], 16'h0000, op_init_gain[15:0], 16'h0000}
                                        : '0;

  // lane side information, one tap every third cycle
  // The last tap of a slot is prepared in the cycle that shifts the line, before the shift, so tap m always reads
  // position m.
  assign lane_load = running && access == ACCESS_UPDATE;
  assign lane_position = tap == 2'd0 ? LAST_TAP : tap - 2'd1;
  assign lane_early = tap == 2'd0 ? slot < 11'(TAPS) : slot < {9'd0, tap} - 11'd1;
  assign lane_in_pass = tap == 2'd0 ? slot <= 11'(SAMPLES) : slot < 11'(SAMPLES);

  dpd_clock_gate u_lane_gate (
    .clk(clk),
    .enable(lane_load),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_tap <= lane_position;
    lane_last <= lane_position == LAST_TAP;
    lane_parity_a <= !lane_early && line_index_a[{1'b0, lane_position}][0];
    lane_parity_b <= !lane_early && line_index_b[{1'b0, lane_position}][0];
    lane_frac_a <= lane_early ? 8'd0 : line_frac_a[lane_position];
    lane_frac_b <= lane_early ? 8'd0 : line_frac_b[lane_position];
    lane_u_a <= lane_early ? 32'd0 : line_u_a[lane_position];
    lane_u_b <= lane_early ? 32'd0 : line_u_b[lane_position];
    lane_z_a <= line_z_a;
    lane_z_b <= line_z_b;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= 1'b0;
      pipeline_enable <= 1'b0;
    end else begin
      lane_valid <= lane_load && lane_in_pass;
      pipeline_enable <= operation == CMD_PASS;
    end
  end

  // check the schedule
  // A write-back must land on the word that its own update read two cycles earlier, with no write in between.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      address_history[0][bank] <= bank_address[bank];
      address_history[1][bank] <= address_history[0][bank];
    end
    update_history <= {update_history[0], operation == CMD_PASS && bank_enable == 4'hF && !bank_write};
    write_before <= bank_write;
  end

  always @(posedge clk) begin
    if (!reset && running) begin
      assert (line_shift == boundary);
    end
    if (!reset && operation == CMD_PASS && bank_write) begin
      assert (update_history[1] && !write_before);
      for (int bank = 0; bank < 4; bank++) begin
        assert (address_history[1][bank] == bank_address[bank]);
      end
    end
    if (!reset) begin
      assert (bank_write_init == 4'b0000 || bank_write_init == 4'b1111);
    end
  end

endmodule
