// Register slave and crossings

module dpd_regs (
  input  logic        fabric_clk,
  input  logic        fabric_reset,
  input  logic        core_reset_fabric,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        fabric_reset_core,
  input  logic        scan_en,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic        hwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  // commands into the core
  output logic        cmd_valid,
  output logic [2:0]  cmd_code,
  output logic [4:0]  cmd_step,
  output logic [31:0] cmd_gain_a,
  output logic [31:0] cmd_gain_b,
  output logic [31:0] cmd_init_gain,

  // status out of the core
  input  logic        stat_busy,
  input  logic [2:0]  stat_operation,
  input  logic [15:0] stat_pass_count,
  input  logic [15:0] stat_pass_cycles,
  input  logic        event_capture_done,
  input  logic        event_init_done,
  input  logic        event_pass_done,
  input  logic        event_export_done,
  input  logic        event_rejected
);

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_COMMAND = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h003;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] ADDRESS_STEP = 10'h005;
  localparam logic [9:0] ADDRESS_GAIN_A = 10'h006;
  localparam logic [9:0] ADDRESS_GAIN_B = 10'h007;
  localparam logic [9:0] ADDRESS_INIT_GAIN = 10'h008;
  localparam logic [9:0] ADDRESS_PASS_COUNT = 10'h009;
  localparam logic [9:0] ADDRESS_PASS_CYCLES = 10'h00A;
  localparam logic [9:0] ADDRESS_IRQ_MASKED = 10'h00B;

  // reset values
  localparam logic [31:0] ID_VALUE = 32'h4450_4400 | 32'(dpd_pkg::TAPS);
  localparam logic [4:0] STEP_RESET = 5'd8;
  localparam logic [31:0] GAIN_RESET = 32'h4000_0000;

  // status crossing ends are also reset from the far domain
  logic fabric_end_reset;
  logic core_end_reset;

  assign fabric_end_reset = fabric_reset || core_reset_fabric;
  assign core_end_reset = core_reset || fabric_reset_core;

  // Fabric domain

  // register file
  logic [5:0]  irq_status;
  logic [5:0]  irq_enable;
  logic [4:0]  step;
  logic [31:0] gain_a;
  logic [31:0] gain_b;
  logic [31:0] init_gain;
  logic        status_busy;
  logic [2:0]  status_operation;
  logic [15:0] status_pass_count;
  logic [15:0] status_pass_cycles;

  // data phase of the transfer under way
  logic write_command;
  logic [2:0] reset_age;
  logic address_phase_last;
  logic reset_settled;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_step;
  logic write_gain_a;
  logic write_gain_b;
  logic write_init_gain;

  // command crossing, fabric end
  logic        command_request;
  logic        command_ack_fabric;
  logic        pending;
  logic        pending_next;
  logic        command_send;
  logic        code_valid;
  logic [2:0]  snapshot_code;
  logic [4:0]  snapshot_step;
  logic [31:0] snapshot_gain_a;
  logic [31:0] snapshot_gain_b;
  logic [31:0] snapshot_init_gain;

  // status crossing, fabric end
  logic        status_request_fabric;
  logic        status_ack;
  logic        status_take;
  logic [4:0]  status_events;

  // status crossing, core end
  logic        status_request;
  logic        status_ack_core;
  logic        status_send;
  logic [4:0]  events_now;
  logic [4:0]  events_pending;
  logic [4:0]  status_snapshot_events;
  logic        status_snapshot_busy;
  logic [2:0]  status_snapshot_operation;
  logic [15:0] status_snapshot_pass_count;
  logic [15:0] status_snapshot_pass_cycles;

  // command crossing, core end
  logic command_request_core;
  logic command_ack;
  logic command_detect;

  // address phase decode
  logic       address_phase;
  logic [9:0] word_address;
  logic       address_command;
  logic       address_config;

  assign address_phase = hsel && htrans[1] && hready;
  assign word_address = haddr[11:2];
  assign address_command = word_address == ADDRESS_COMMAND;
  assign address_config = word_address == ADDRESS_STEP || word_address == ADDRESS_GAIN_A || word_address == ADDRESS_GAIN_B
                          || word_address == ADDRESS_INIT_GAIN;

  // writes that complete in this cycle
  logic write_okay;
  logic write_irq_status_now;
  logic write_irq_enable_now;
  logic write_step_now;
  logic write_gain_a_now;
  logic write_gain_b_now;
  logic write_init_gain_now;

  assign write_okay = hreadyout && !hresp;
  assign write_irq_status_now = write_okay && write_irq_status;
  assign write_irq_enable_now = write_okay && write_irq_enable;
  assign write_step_now = write_okay && write_step;
  assign write_gain_a_now = write_okay && write_gain_a;
  assign write_gain_b_now = write_okay && write_gain_b;
  assign write_init_gain_now = write_okay && write_init_gain;

  // pending from the toggles, cleared by either reset
  assign pending_next = !fabric_end_reset && ((command_request ^ command_send) != command_ack_fabric);

  // send a COMMAND as its write completes
  assign code_valid = hwdata[2:0] == dpd_pkg::CMD_CAPTURE || hwdata[2:0] == dpd_pkg::CMD_INIT || hwdata[2:0] == dpd_pkg::CMD_PASS
                      || hwdata[2:0] == dpd_pkg::CMD_EXPORT;
  assign command_send = write_okay && write_command;

  // The response flags are not reset. They sample the bus every cycle, so a
  // transfer seen while fabric_reset is high still gets its two-cycle ERROR.
  // From a random start under reset they settle by the sixth fabric edge.
  //
  // A COMMAND write always takes one wait state. Its code is only on hwdata
  // in the data phase, and hresp and hreadyout must come from registers.
  // A COMMAND accepted before fabric_reset rose is still decided and sent,
  // but a held write that meets the reset ends in ERROR.
  always_ff @(posedge fabric_clk) begin
    write_command <= 1'b0;
    write_irq_status <= 1'b0;
    write_irq_enable <= 1'b0;
    write_step <= 1'b0;
    write_gain_a <= 1'b0;
    write_gain_b <= 1'b0;
    write_init_gain <= 1'b0;
    if (hreadyout) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      if (address_phase && fabric_reset) begin
        hreadyout <= 1'b0;
        hresp <= 1'b1;
      end else if (address_phase && hwrite) begin
        write_command <= address_command;
        write_irq_status <= word_address == ADDRESS_IRQ_STATUS;
        write_irq_enable <= word_address == ADDRESS_IRQ_ENABLE;
        write_step <= word_address == ADDRESS_STEP;
        write_gain_a <= word_address == ADDRESS_GAIN_A;
        write_gain_b <= word_address == ADDRESS_GAIN_B;
        write_init_gain <= word_address == ADDRESS_INIT_GAIN;
        if (address_command || (address_config && pending_next)) begin
          hreadyout <= 1'b0;
        end
      end
    end else if (hresp) begin
      hreadyout <= 1'b1;
      hresp <= 1'b1;
    end else if (write_command && !pending) begin
      write_command <= code_valid && !core_reset_fabric;
      hreadyout <= code_valid && !core_reset_fabric;
      hresp <= !(code_valid && !core_reset_fabric);
    end else if (fabric_reset) begin
      hreadyout <= 1'b0;
      hresp <= 1'b1;
    end else if (write_command) begin
      write_command <= 1'b1;
      hreadyout <= 1'b0;
      hresp <= 1'b0;
    end else begin
      write_step <= write_step;
      write_gain_a <= write_gain_a;
      write_gain_b <= write_gain_b;
      write_init_gain <= write_init_gain;
      hreadyout <= !pending_next;
      hresp <= 1'b0;
    end

    // Force the idle response once the reset is three cycles old and no
    // transfer was sampled in this or the last cycle. From any start the
    // flags are idle by then anyway, so this changes nothing but lets a
    // four-state simulation see them settle.
    if (reset_settled && !address_phase && !address_phase_last) begin
      write_command <= 1'b0;
      write_step <= 1'b0;
      write_gain_a <= 1'b0;
      write_gain_b <= 1'b0;
      write_init_gain <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end
  end

  // reset age and bus history for the settling rule
  always_ff @(posedge fabric_clk) begin
    reset_age <= {reset_age[1:0], fabric_reset};
    address_phase_last <= address_phase;
  end

  assign reset_settled = fabric_reset && (&reset_age);

  // read data; writes of this cycle are forwarded
  logic [5:0]  irq_status_next;
  logic [5:0]  irq_enable_next;
  logic [4:0]  step_next;
  logic [31:0] gain_a_next;
  logic [31:0] gain_b_next;
  logic [31:0] init_gain_next;
  logic [31:0] read_value;

  always_comb begin
    irq_status_next = irq_status;
    if (write_irq_status_now) begin
      irq_status_next = irq_status & ~hwdata[5:0];
    end
    irq_status_next = irq_status_next | {core_reset_fabric, status_events};
    if (fabric_reset) begin
      irq_status_next = '0;
    end
  end

  // A COMMAND accepted before the reset reached the slave can still end in
  // the reset, and its snapshot must take what software wrote. So the
  // command's configuration is reset only once no COMMAND is in its data phase.
  logic config_reset;

  assign config_reset = fabric_reset && !write_command;

  assign irq_enable_next = fabric_reset ? '0 : write_irq_enable_now ? hwdata[5:0] : irq_enable;
  assign step_next = config_reset ? STEP_RESET : write_step_now ? hwdata[4:0] : step;
  assign gain_a_next = config_reset ? GAIN_RESET : write_gain_a_now ? hwdata : gain_a;
  assign gain_b_next = config_reset ? GAIN_RESET : write_gain_b_now ? hwdata : gain_b;
  assign init_gain_next = config_reset ? GAIN_RESET : write_init_gain_now ? hwdata : init_gain;

  always_comb begin
    case (word_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_STATUS: read_value = {26'd0, pending_next, core_reset_fabric, status_operation, status_busy};
      ADDRESS_IRQ_STATUS: read_value = {26'd0, irq_status_next};
      ADDRESS_IRQ_ENABLE: read_value = {26'd0, irq_enable_next};
      ADDRESS_STEP: read_value = {27'd0, step_next};
      ADDRESS_GAIN_A: read_value = gain_a_next;
      ADDRESS_GAIN_B: read_value = gain_b_next;
      ADDRESS_INIT_GAIN: read_value = init_gain_next;
      ADDRESS_PASS_COUNT: read_value = {16'd0, status_pass_count};
      ADDRESS_PASS_CYCLES: read_value = {16'd0, status_pass_cycles};
      ADDRESS_IRQ_MASKED: read_value = {26'd0, irq_status_next & irq_enable_next};
      default: read_value = '0;
    endcase
  end

  // read data register
  logic read_accept;
  logic read_clk;

  assign read_accept = address_phase && !hwrite;

  dpd_clock_gate u_read_gate (
    .clk(fabric_clk),
    .enable(read_accept),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    hrdata <= read_value;
  end

  // interrupt and enable registers
  always_ff @(posedge fabric_clk) begin
    irq_status <= irq_status_next;
    irq_enable <= irq_enable_next;
    step <= step_next;
  end

  always_ff @(posedge fabric_clk) begin
    if (fabric_reset) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // configuration registers on their own gated clocks
  logic gain_a_clk;
  logic gain_b_clk;
  logic init_gain_clk;

  dpd_clock_gate u_gain_a_gate (
    .clk(fabric_clk),
    .enable(config_reset || write_gain_a_now),
    .test_enable(scan_en),
    .gated_clk(gain_a_clk)
  );

  dpd_clock_gate u_gain_b_gate (
    .clk(fabric_clk),
    .enable(config_reset || write_gain_b_now),
    .test_enable(scan_en),
    .gated_clk(gain_b_clk)
  );

  dpd_clock_gate u_init_gain_gate (
    .clk(fabric_clk),
    .enable(config_reset || write_init_gain_now),
    .test_enable(scan_en),
    .gated_clk(init_gain_clk)
  );

  always_ff @(posedge gain_a_clk) begin
    gain_a <= config_reset ? GAIN_RESET : hwdata;
  end

  always_ff @(posedge gain_b_clk) begin
    gain_b <= config_reset ? GAIN_RESET : hwdata;
  end

  always_ff @(posedge init_gain_clk) begin
    init_gain <= config_reset ? GAIN_RESET : hwdata;
  end

  // A fabric reset leaves the request toggle alone, because a flip caused
  // by the reset would look like a new command to the core. A core reset
  // clears it, and that flip reaches the core end well inside the 20 ns
  // minimum reset, while the acknowledge still follows the request.
  always_ff @(posedge fabric_clk) begin
    if (core_reset_fabric) begin
      command_request <= 1'b0;
    end else if (command_send) begin
      command_request <= !command_request;
    end
    pending <= pending_next;
  end

  // command snapshot of the registers as the write leaves them
  logic snapshot_clk;

  dpd_clock_gate u_snapshot_gate (
    .clk(fabric_clk),
    .enable(command_send),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_code <= hwdata[2:0];
    snapshot_step <= step_next;
    snapshot_gain_a <= gain_a_next;
    snapshot_gain_b <= gain_b_next;
    snapshot_init_gain <= init_gain_next;
  end

  dpd_sync #(.STAGES(2), .WIDTH(1)) u_command_ack_sync (
    .clk(fabric_clk),
    .d(command_ack),
    .q(command_ack_fabric)
  );

  // status take and acknowledge
  dpd_sync #(.STAGES(2), .WIDTH(1)) u_status_request_sync (
    .clk(fabric_clk),
    .d(status_request),
    .q(status_request_fabric)
  );

  assign status_take = !fabric_end_reset && (status_request_fabric != status_ack);
  assign status_events = status_take ? status_snapshot_events : '0;

  always_ff @(posedge fabric_clk) begin
    if (fabric_end_reset) begin
      status_ack <= 1'b0;
    end else if (status_take) begin
      status_ack <= status_request_fabric;
    end
  end

  // status copy on its own gated clock
  logic status_clk;

  dpd_clock_gate u_status_gate (
    .clk(fabric_clk),
    .enable(fabric_reset || status_take),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (fabric_reset) begin
      status_busy <= 1'b0;
      status_operation <= '0;
      status_pass_count <= '0;
      status_pass_cycles <= '0;
    end else begin
      status_busy <= status_snapshot_busy;
      status_operation <= status_snapshot_operation;
      status_pass_count <= status_snapshot_pass_count;
      status_pass_cycles <= status_snapshot_pass_cycles;
    end
  end

  // Core domain

  // command detect and acknowledge
  dpd_sync #(.STAGES(3), .WIDTH(1)) u_command_request_sync (
    .clk(core_clk),
    .d(command_request),
    .q(command_request_core)
  );

  // The acknowledge follows the request also in reset, so a core reset
  // drops any command in flight and leaves the toggles equal.
  assign command_detect = !core_reset && (command_request_core != command_ack);

  always_ff @(posedge core_clk) begin
    command_ack <= command_request_core;
    if (core_reset) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= command_detect;
    end
  end

  // command copy, held until the next cmd_valid
  logic command_clk;

  dpd_clock_gate u_command_gate (
    .clk(core_clk),
    .enable(command_detect),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_code <= snapshot_code;
    cmd_step <= snapshot_step;
    cmd_gain_a <= snapshot_gain_a;
    cmd_gain_b <= snapshot_gain_b;
    cmd_init_gain <= snapshot_init_gain;
  end

  // status events and request
  dpd_sync #(.STAGES(3), .WIDTH(1)) u_status_ack_sync (
    .clk(core_clk),
    .d(status_ack),
    .q(status_ack_core)
  );

  assign events_now = {event_rejected, event_export_done, event_pass_done, event_init_done, event_capture_done};
  assign status_send = !core_end_reset && (status_request == status_ack_core);

  always_ff @(posedge core_clk) begin
    if (core_end_reset) begin
      status_request <= 1'b0;
      events_pending <= '0;
    end else if (status_send) begin
      status_request <= !status_request;
      events_pending <= '0;
    end else begin
      events_pending <= events_pending | events_now;
    end
  end

  // status snapshot, held until acknowledged
  logic status_snapshot_clk;

  dpd_clock_gate u_status_snapshot_gate (
    .clk(core_clk),
    .enable(status_send),
    .test_enable(scan_en),
    .gated_clk(status_snapshot_clk)
  );

  always_ff @(posedge status_snapshot_clk) begin
    status_snapshot_events <= events_pending | events_now;
    status_snapshot_busy <= stat_busy;
    status_snapshot_operation <= stat_operation;
    status_snapshot_pass_count <= stat_pass_count;
    status_snapshot_pass_cycles <= stat_pass_cycles;
  end

endmodule
