// Illimani-DPD top level

module illimani_dpd (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  // capture port
  input  logic         cap_valid,
  input  logic [127:0] cap_data,
  output logic         cap_ready,

  // export port
  output logic         exp_valid,
  output logic [63:0]  exp_data,
  output logic [9:0]   exp_addr,
  input  logic         exp_ready,

  // AHB-Lite slave
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  import dpd_pkg::*;

  // resets
  logic core_reset;
  logic fabric_reset;
  logic core_reset_fabric;
  logic fabric_reset_core;

  // commands into the core
  logic         cmd_valid;
  logic [2:0]   cmd_code;
  logic [4:0]   cmd_step;
  logic [31:0]  cmd_gain_a;
  logic [31:0]  cmd_gain_b;
  logic [31:0]  cmd_init_gain;

  // status out of the core
  logic         stat_busy;
  logic [2:0]   stat_operation;
  logic [15:0]  stat_pass_count;
  logic [15:0]  stat_pass_cycles;
  logic         event_capture_done;
  logic         event_init_done;
  logic         event_pass_done;
  logic         event_export_done;
  logic         event_rejected;

  // capture control and read port
  logic         capture_start;
  logic         capture_done;
  logic         cap_read;
  logic [9:0]   cap_read_index;
  logic [127:0] cap_read_data;

  // export control and bank read requests
  logic         export_start;
  logic         export_done;
  logic         export_read;
  logic [9:0]   export_read_addr;

  // magnitude unit and tap delay line
  logic         sample_in_valid;
  logic [31:0]  op_gain_a;
  logic [31:0]  op_gain_b;
  logic [4:0]   op_step;
  logic         line_shift;
  logic [31:0]  line_z_a;
  logic [31:0]  line_z_b;
  logic [31:0]  line_u_a [TAPS];
  logic [31:0]  line_u_b [TAPS];
  logic [7:0]   line_frac_a [TAPS];
  logic [7:0]   line_frac_b [TAPS];
  logic [3:0]   line_index_a [TAPS + 3];
  logic [3:0]   line_index_b [TAPS + 3];

  // bank control from the sequencer
  logic [3:0]   bank_enable;
  logic         bank_write;
  logic [3:0]   bank_write_init;
  logic [127:0] bank_init_word;
  logic [7:0]   bank_address [4];

  // bank words and deltas
  logic [127:0] bank_word [4];
  logic [127:0] delta_word [4];
  logic         delta_valid;

  // lane side information
  logic         lane_valid;
  logic [1:0]   lane_tap;
  logic         lane_last;
  logic         lane_parity_a;
  logic         lane_parity_b;
  logic [7:0]   lane_frac_a;
  logic [7:0]   lane_frac_b;
  logic [31:0]  lane_u_a;
  logic [31:0]  lane_u_b;
  logic [31:0]  lane_z_a;
  logic [31:0]  lane_z_b;
  logic         pipeline_enable;

  // lane products into the update, band B one cycle after band A
  logic         product_valid;
  logic [31:0]  product_a_i;
  logic [31:0]  product_a_q;
  logic [31:0]  product_b_i;
  logic [31:0]  product_b_q;
  logic [16:0]  product_weight [4];

  // reset synchronizers
  dpd_reset_sync #(.STAGES(3)) u_core_reset_sync (
    .clk(core_clk),
    .reset_n(core_rst_n),
    .scan_mode(scan_mode),
    .reset(core_reset)
  );

  dpd_reset_sync #(.STAGES(2)) u_fabric_reset_sync (
    .clk(fabric_clk),
    .reset_n(fabric_rst_n),
    .scan_mode(scan_mode),
    .reset(fabric_reset)
  );

  // each reset into the other domain
  dpd_sync #(.STAGES(2), .WIDTH(1)) u_core_reset_to_fabric (
    .clk(fabric_clk),
    .d(core_reset),
    .q(core_reset_fabric)
  );

  dpd_sync #(.STAGES(3), .WIDTH(1)) u_fabric_reset_to_core (
    .clk(core_clk),
    .d(fabric_reset),
    .q(fabric_reset_core)
  );

  dpd_regs u_regs (
    .fabric_clk(fabric_clk),
    .fabric_reset(fabric_reset),
    .core_reset_fabric(core_reset_fabric),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .fabric_reset_core(fabric_reset_core),
    .scan_en(scan_en),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .cmd_valid(cmd_valid),
    .cmd_code(cmd_code),
    .cmd_step(cmd_step),
    .cmd_gain_a(cmd_gain_a),
    .cmd_gain_b(cmd_gain_b),
    .cmd_init_gain(cmd_init_gain),
    .stat_busy(stat_busy),
    .stat_operation(stat_operation),
    .stat_pass_count(stat_pass_count),
    .stat_pass_cycles(stat_pass_cycles),
    .event_capture_done(event_capture_done),
    .event_init_done(event_init_done),
    .event_pass_done(event_pass_done),
    .event_export_done(event_export_done),
    .event_rejected(event_rejected)
  );

  dpd_sequencer u_sequencer (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_code(cmd_code),
    .cmd_step(cmd_step),
    .cmd_gain_a(cmd_gain_a),
    .cmd_gain_b(cmd_gain_b),
    .cmd_init_gain(cmd_init_gain),
    .stat_busy(stat_busy),
    .stat_operation(stat_operation),
    .stat_pass_count(stat_pass_count),
    .stat_pass_cycles(stat_pass_cycles),
    .event_capture_done(event_capture_done),
    .event_init_done(event_init_done),
    .event_pass_done(event_pass_done),
    .event_export_done(event_export_done),
    .event_rejected(event_rejected),
    .capture_start(capture_start),
    .capture_done(capture_done),
    .cap_read(cap_read),
    .cap_read_index(cap_read_index),
    .export_start(export_start),
    .export_done(export_done),
    .export_read(export_read),
    .export_read_addr(export_read_addr),
    .sample_in_valid(sample_in_valid),
    .op_gain_a(op_gain_a),
    .op_gain_b(op_gain_b),
    .op_step(op_step),
    .line_shift(line_shift),
    .line_z_a(line_z_a),
    .line_z_b(line_z_b),
    .line_u_a(line_u_a),
    .line_u_b(line_u_b),
    .line_frac_a(line_frac_a),
    .line_frac_b(line_frac_b),
    .line_index_a(line_index_a),
    .line_index_b(line_index_b),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_write_init(bank_write_init),
    .bank_init_word(bank_init_word),
    .bank_address(bank_address),
    .lane_valid(lane_valid),
    .lane_tap(lane_tap),
    .lane_last(lane_last),
    .lane_parity_a(lane_parity_a),
    .lane_parity_b(lane_parity_b),
    .lane_frac_a(lane_frac_a),
    .lane_frac_b(lane_frac_b),
    .lane_u_a(lane_u_a),
    .lane_u_b(lane_u_b),
    .lane_z_a(lane_z_a),
    .lane_z_b(lane_z_b),
    .pipeline_enable(pipeline_enable)
  );

  dpd_capture u_capture (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .cap_valid(cap_valid),
    .cap_data(cap_data),
    .cap_ready(cap_ready),
    .capture_start(capture_start),
    .capture_done(capture_done),
    .cap_read(cap_read),
    .cap_read_index(cap_read_index),
    .cap_read_data(cap_read_data)
  );

  dpd_magnitude u_magnitude (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .sample_in_valid(sample_in_valid),
    .sample_in(cap_read_data),
    .gain_a(op_gain_a),
    .gain_b(op_gain_b),
    .line_shift(line_shift),
    .line_z_a(line_z_a),
    .line_z_b(line_z_b),
    .line_u_a(line_u_a),
    .line_u_b(line_u_b),
    .line_frac_a(line_frac_a),
    .line_frac_b(line_frac_b),
    .line_index_a(line_index_a),
    .line_index_b(line_index_b)
  );

  // table banks, indexed {node_a[0], node_b[0]}
  dpd_bank u_bank00 (
    .clk(core_clk),
    .scan_en(scan_en),
    .enable(bank_enable[0]),
    .write(bank_write),
    .write_init(bank_write_init[0]),
    .init_word(bank_init_word),
    .address(bank_address[0]),
    .delta(delta_word[0]),
    .delta_valid(delta_valid),
    .word(bank_word[0])
  );

  dpd_bank u_bank01 (
    .clk(core_clk),
    .scan_en(scan_en),
    .enable(bank_enable[1]),
    .write(bank_write),
    .write_init(bank_write_init[1]),
    .init_word(bank_init_word),
    .address(bank_address[1]),
    .delta(delta_word[1]),
    .delta_valid(delta_valid),
    .word(bank_word[1])
  );

  dpd_bank u_bank10 (
    .clk(core_clk),
    .scan_en(scan_en),
    .enable(bank_enable[2]),
    .write(bank_write),
    .write_init(bank_write_init[2]),
    .init_word(bank_init_word),
    .address(bank_address[2]),
    .delta(delta_word[2]),
    .delta_valid(delta_valid),
    .word(bank_word[2])
  );

  dpd_bank u_bank11 (
    .clk(core_clk),
    .scan_en(scan_en),
    .enable(bank_enable[3]),
    .write(bank_write),
    .write_init(bank_write_init[3]),
    .init_word(bank_init_word),
    .address(bank_address[3]),
    .delta(delta_word[3]),
    .delta_valid(delta_valid),
    .word(bank_word[3])
  );

  dpd_lane u_lane (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .pipeline_enable(pipeline_enable),
    .bank_word(bank_word),
    .lane_valid(lane_valid),
    .lane_tap(lane_tap),
    .lane_last(lane_last),
    .lane_parity_a(lane_parity_a),
    .lane_parity_b(lane_parity_b),
    .lane_frac_a(lane_frac_a),
    .lane_frac_b(lane_frac_b),
    .lane_u_a(lane_u_a),
    .lane_u_b(lane_u_b),
    .lane_z_a(lane_z_a),
    .lane_z_b(lane_z_b),
    .product_valid(product_valid),
    .product_a_i(product_a_i),
    .product_a_q(product_a_q),
    .product_b_i(product_b_i),
    .product_b_q(product_b_q),
    .product_weight(product_weight)
  );

  dpd_update u_update (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .pipeline_enable(pipeline_enable),
    .step(op_step),
    .product_valid(product_valid),
    .product_a_i(product_a_i),
    .product_a_q(product_a_q),
    .product_b_i(product_b_i),
    .product_b_q(product_b_q),
    .product_weight(product_weight),
    .delta_word(delta_word),
    .delta_valid(delta_valid)
  );

  dpd_export u_export (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .export_start(export_start),
    .export_done(export_done),
    .export_read(export_read),
    .export_read_addr(export_read_addr),
    .bank_word(bank_word),
    .exp_valid(exp_valid),
    .exp_data(exp_data),
    .exp_addr(exp_addr),
    .exp_ready(exp_ready)
  );

  // chains are stitched in the flow
  assign scan_out = '0;

endmodule
