// Decoder pool top level. Soft-value beats are registered at the pins, framed
// into blocks and pass one more bus stage to the window, and configuration
// beats set the settings that each block latches at its first beat. The
// dispatcher issues codeword passes to the window's eight ports, the egress
// stage packs the leaving blocks' hard decisions with the status words, and the
// sensor sits behind two toggle handshakes on its own clock.
module fec_pool (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sensor_clk,
  input  logic         sensor_rst_n,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_config,
  input  logic [127:0] in_data,

  output logic         out_valid,
  output logic         out_first,
  output logic         out_status,
  output logic [31:0]  out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [80:0]  scan_in,
  output logic [80:0]  scan_out
);

  localparam int PORTS           = fec_pkg::PORTS;
  localparam int PARTITIONS      = fec_pkg::PARTITIONS;
  localparam int DECODERS        = fec_pkg::DECODERS_PER_PARTITION;
  localparam int PARTITION_PORTS = fec_pkg::PARTITION_PORTS;
  localparam int INGRESS_STAGES  = 1;

  // resets
  logic                    core_rst_n;
  logic                    window_rst_n;
  logic [PARTITIONS-1:0]   decoder_rst_n;
  logic                    core_handshake_rst_n;
  logic                    sensor_handshake_rst_n;

  top_reset u_reset (
    .clk                    (clk),
    .sensor_clk             (sensor_clk),
    .rst_n                  (rst_n),
    .sensor_rst_n           (sensor_rst_n),
    .test_mode              (test_mode),
    .core_rst_n             (core_rst_n),
    .window_rst_n           (window_rst_n),
    .decoder_rst_n          (decoder_rst_n),
    .core_handshake_rst_n   (core_handshake_rst_n),
    .sensor_handshake_rst_n (sensor_handshake_rst_n)
  );

  // ingress pins and framing
  logic         config_valid;
  logic         config_first;
  logic [127:0] config_data;
  logic         block_opening;
  logic         beat_valid;
  logic         beat_first;
  logic [5:0]   beat_index;
  logic [127:0] beat_data;
  logic         block_short;
  logic [6:0]   short_length;
  logic [12:0]  framing_errors;

  top_ingress u_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_config      (in_config),
    .in_data        (in_data),
    .config_valid   (config_valid),
    .config_first   (config_first),
    .config_data    (config_data),
    .block_opening  (block_opening),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_index     (beat_index),
    .beat_data      (beat_data),
    .block_short    (block_short),
    .short_length   (short_length),
    .framing_errors (framing_errors)
  );

  // soft values to the window
  logic [INGRESS_STAGES:0]        ingress_valid;
  logic [INGRESS_STAGES:0]        ingress_first;
  logic [INGRESS_STAGES:0][127:0] ingress_data;

  assign ingress_valid[0] = beat_valid;
  assign ingress_first[0] = beat_first;
  assign ingress_data[0]  = beat_data;

  for (genvar stage = 0; stage < INGRESS_STAGES; stage++) begin : g_ingress_stage
    top_bus_stage #(
      .CONTROL_BITS (1),
      .DATA_BITS    (128)
    ) u_stage (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .in_valid    (ingress_valid[stage]),
      .in_control  (ingress_first[stage]),
      .in_data     (ingress_data[stage]),
      .out_valid   (ingress_valid[stage+1]),
      .out_control (ingress_first[stage+1]),
      .out_data    (ingress_data[stage+1])
    );
  end

  // configuration
  logic        setting_mode;
  logic [2:0]  setting_passes;
  logic [3:0]  setting_scale;
  logic        sensor_write;
  logic        sensor_setting_enable;
  logic [1:0]  sensor_setting_select;
  logic [7:0]  malformed_count;
  logic [7:0]  rejected_count;

  top_config u_config (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .config_valid    (config_valid),
    .config_first    (config_first),
    .config_data     (config_data),
    .mode            (setting_mode),
    .passes          (setting_passes),
    .scale           (setting_scale),
    .sensor_write    (sensor_write),
    .sensor_enable   (sensor_setting_enable),
    .sensor_select   (sensor_setting_select),
    .malformed_count (malformed_count),
    .rejected_count  (rejected_count)
  );

  // dispatcher
  logic             command_valid;
  logic [2:0]       command_port;
  logic [2:0]       command_slot;
  logic [3:0]       command_row;
  logic             command_mode;
  logic [3:0]       command_scale;
  logic [PORTS-1:0] window_pass_start;
  logic [PORTS-1:0] window_pass_done;
  logic [PORTS-1:0] pass_start_q;
  logic [PORTS-1:0] pass_done_q;
  logic             leaving_mode;
  logic [2:0]       leaving_passes;
  logic [3:0]       leaving_scale;
  logic [15:0]      skipped_count;
  logic [15:0]      withheld_count;
  logic [7:0][6:0]  port_passes;

  top_dispatcher u_dispatcher (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_index     (beat_index),
    .block_short    (block_short),
    .short_length   (short_length),
    .setting_mode   (setting_mode),
    .setting_passes (setting_passes),
    .setting_scale  (setting_scale),
    .pass_start     (pass_start_q),
    .pass_done      (pass_done_q),
    .command_valid  (command_valid),
    .command_port   (command_port),
    .command_slot   (command_slot),
    .command_row    (command_row),
    .command_mode   (command_mode),
    .command_scale  (command_scale),
    .leaving_mode   (leaving_mode),
    .leaving_passes (leaving_passes),
    .leaving_scale  (leaving_scale),
    .skipped_count  (skipped_count),
    .withheld_count (withheld_count),
    .port_passes    (port_passes)
  );

  // completions cross one register stage; commands leave the dispatcher registered
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pass_start_q <= '0;
      pass_done_q  <= '0;
    end else begin
      pass_start_q <= window_pass_start;
      pass_done_q  <= window_pass_done;
    end
  end

  // window
  logic                             egr_valid;
  logic                             egr_first;
  logic [31:0]                      egr_data;
  logic [PORTS-1:0]                 sv_rd_valid;
  logic [PORTS-1:0]                 sv_rd_last;
  logic [4*PORTS-1:0]               sv_rd_scale;
  logic [128*PORTS-1:0]             sv_rd_data;
  logic [PORTS-1:0]                 sv_wb_valid;
  logic [PORTS-1:0]                 sv_wb_last;
  logic [128*PORTS-1:0]             sv_wb_data;
  logic [PORTS-1:0]                 sv_wb_ready;
  logic [7:0]                       status_turnaround;
  logic [12:0]                      status_late_writes;

  fec_window u_window (
    .clk                   (clk),
    .rst_n                 (window_rst_n),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[75:64]),
    .scan_out              (scan_out[75:64]),
    .ing_valid             (ingress_valid[INGRESS_STAGES]),
    .ing_first             (ingress_first[INGRESS_STAGES]),
    .ing_data              (ingress_data[INGRESS_STAGES]),
    .egr_valid             (egr_valid),
    .egr_first             (egr_first),
    .egr_data              (egr_data),
    .pass_valid            (command_valid),
    .pass_port             (command_port),
    .pass_slot             (command_slot),
    .pass_row              (command_row),
    .pass_mode             (command_mode),
    .pass_scale            (command_scale),
    .pass_start            (window_pass_start),
    .pass_done             (window_pass_done),
    .sv_rd_valid           (sv_rd_valid),
    .sv_rd_last            (sv_rd_last),
    .sv_rd_scale           (sv_rd_scale),
    .sv_rd_data            (sv_rd_data),
    .sv_wb_valid           (sv_wb_valid),
    .sv_wb_last            (sv_wb_last),
    .sv_wb_data            (sv_wb_data),
    .sv_wb_ready           (sv_wb_ready),
    .status_turnaround     (status_turnaround),
    .status_late_writes    (status_late_writes)
  );

  // decoder partitions, partition k on window ports 2k and 2k+1
  fec_decoder u_decoder_0 (
    .clk         (clk),
    .rst_n       (decoder_rst_n[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:0]),
    .scan_out    (scan_out[15:0]),
    .sv_rd_valid (sv_rd_valid[0 * PARTITION_PORTS +: DECODERS]),
    .sv_rd_last  (sv_rd_last[0 * PARTITION_PORTS +: DECODERS]),
    .sv_rd_scale (sv_rd_scale[4 * 0 * PARTITION_PORTS +: 4 * DECODERS]),
    .sv_rd_data  (sv_rd_data[128 * 0 * PARTITION_PORTS +: 128 * DECODERS]),
    .sv_wb_valid (sv_wb_valid[0 * PARTITION_PORTS +: DECODERS]),
    .sv_wb_last  (sv_wb_last[0 * PARTITION_PORTS +: DECODERS]),
    .sv_wb_data  (sv_wb_data[128 * 0 * PARTITION_PORTS +: 128 * DECODERS]),
    .sv_wb_ready (sv_wb_ready[0 * PARTITION_PORTS +: DECODERS])
  );

  fec_decoder u_decoder_1 (
    .clk         (clk),
    .rst_n       (decoder_rst_n[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[31:16]),
    .scan_out    (scan_out[31:16]),
    .sv_rd_valid (sv_rd_valid[1 * PARTITION_PORTS +: DECODERS]),
    .sv_rd_last  (sv_rd_last[1 * PARTITION_PORTS +: DECODERS]),
    .sv_rd_scale (sv_rd_scale[4 * 1 * PARTITION_PORTS +: 4 * DECODERS]),
    .sv_rd_data  (sv_rd_data[128 * 1 * PARTITION_PORTS +: 128 * DECODERS]),
    .sv_wb_valid (sv_wb_valid[1 * PARTITION_PORTS +: DECODERS]),
    .sv_wb_last  (sv_wb_last[1 * PARTITION_PORTS +: DECODERS]),
    .sv_wb_data  (sv_wb_data[128 * 1 * PARTITION_PORTS +: 128 * DECODERS]),
    .sv_wb_ready (sv_wb_ready[1 * PARTITION_PORTS +: DECODERS])
  );

  fec_decoder u_decoder_2 (
    .clk         (clk),
    .rst_n       (decoder_rst_n[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[47:32]),
    .scan_out    (scan_out[47:32]),
    .sv_rd_valid (sv_rd_valid[2 * PARTITION_PORTS +: DECODERS]),
    .sv_rd_last  (sv_rd_last[2 * PARTITION_PORTS +: DECODERS]),
    .sv_rd_scale (sv_rd_scale[4 * 2 * PARTITION_PORTS +: 4 * DECODERS]),
    .sv_rd_data  (sv_rd_data[128 * 2 * PARTITION_PORTS +: 128 * DECODERS]),
    .sv_wb_valid (sv_wb_valid[2 * PARTITION_PORTS +: DECODERS]),
    .sv_wb_last  (sv_wb_last[2 * PARTITION_PORTS +: DECODERS]),
    .sv_wb_data  (sv_wb_data[128 * 2 * PARTITION_PORTS +: 128 * DECODERS]),
    .sv_wb_ready (sv_wb_ready[2 * PARTITION_PORTS +: DECODERS])
  );

  fec_decoder u_decoder_3 (
    .clk         (clk),
    .rst_n       (decoder_rst_n[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[63:48]),
    .scan_out    (scan_out[63:48]),
    .sv_rd_valid (sv_rd_valid[3 * PARTITION_PORTS +: DECODERS]),
    .sv_rd_last  (sv_rd_last[3 * PARTITION_PORTS +: DECODERS]),
    .sv_rd_scale (sv_rd_scale[4 * 3 * PARTITION_PORTS +: 4 * DECODERS]),
    .sv_rd_data  (sv_rd_data[128 * 3 * PARTITION_PORTS +: 128 * DECODERS]),
    .sv_wb_valid (sv_wb_valid[3 * PARTITION_PORTS +: DECODERS]),
    .sv_wb_last  (sv_wb_last[3 * PARTITION_PORTS +: DECODERS]),
    .sv_wb_data  (sv_wb_data[128 * 3 * PARTITION_PORTS +: 128 * DECODERS]),
    .sv_wb_ready (sv_wb_ready[3 * PARTITION_PORTS +: DECODERS])
  );

  // A port without a decoder sees no write-back beats and its read stream goes nowhere
  for (genvar p = 0; p < PORTS; p++) begin : g_unconnected
    if (!fec_pkg::CONNECTED_PORTS[p]) begin : g_tie
      assign sv_wb_valid[p]             = 1'b0;
      assign sv_wb_last[p]              = 1'b0;
      assign sv_wb_data[128 * p +: 128] = '0;
    end
  end

  // sensor, core side
  logic        request_toggle;
  logic        request_enable;
  logic [1:0]  request_select;
  logic        acknowledge_toggle;
  logic        reading_toggle;
  logic [11:0] reading_data;
  logic        reading_delivered;
  logic [7:0]  reading_sequence;
  logic [11:0] reading;

  top_sensor_core u_sensor_core (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .handshake_rst_n    (core_handshake_rst_n),
    .setting_write      (sensor_write),
    .setting_enable     (sensor_setting_enable),
    .setting_select     (sensor_setting_select),
    .request_toggle     (request_toggle),
    .request_enable     (request_enable),
    .request_select     (request_select),
    .acknowledge_toggle (acknowledge_toggle),
    .reading_toggle     (reading_toggle),
    .reading_data       (reading_data),
    .reading_delivered  (reading_delivered),
    .reading_sequence   (reading_sequence),
    .reading            (reading)
  );

  // sensor clock domain
  logic       sensor_enable;
  logic [1:0] sensor_select;
  logic       sensor_valid;
  logic [9:0] sensor_code;

  top_sensor_side u_sensor_side (
    .clk                (sensor_clk),
    .rst_n              (sensor_handshake_rst_n),
    .request_toggle     (request_toggle),
    .request_enable     (request_enable),
    .request_select     (request_select),
    .acknowledge_toggle (acknowledge_toggle),
    .sensor_enable      (sensor_enable),
    .sensor_select      (sensor_select),
    .sensor_valid       (sensor_valid),
    .sensor_code        (sensor_code),
    .reading_toggle     (reading_toggle),
    .reading_data       (reading_data)
  );

  thermal_sensor u_sensor (
    .clk    (sensor_clk),
    .enable (sensor_enable),
    .select (sensor_select),
    .code   (sensor_code),
    .valid  (sensor_valid)
  );

  // hard decisions from the window
  logic        egress_valid;
  logic        egress_first;
  logic [31:0] egress_data;

  top_bus_stage #(
    .CONTROL_BITS (1),
    .DATA_BITS    (32)
  ) u_egress_stage (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (egr_valid),
    .in_control  (egr_first),
    .in_data     (egr_data),
    .out_valid   (egress_valid),
    .out_control (egress_first),
    .out_data    (egress_data)
  );

  // Window figures. Egress reads them only as it samples the status at a
  // block's first beat, so they are taken only in the cycle before that, on
  // the framing's opening beat, and hold in between.
  logic [7:0]  turnaround_q;
  logic [12:0] late_writes_q;
  logic        figures_clk;

  clock_gate u_figures_gate (
    .clk         (clk),
    .enable      (block_opening),
    .test_enable (scan_en),
    .gated_clk   (figures_clk)
  );

  always_ff @(posedge figures_clk) begin
    turnaround_q  <= status_turnaround;
    late_writes_q <= status_late_writes;
  end

  // egress
  top_egress u_egress (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .egress_valid      (egress_valid),
    .egress_first      (egress_first),
    .egress_data       (egress_data),
    .block_first       (beat_first),
    .leaving_mode      (leaving_mode),
    .leaving_passes    (leaving_passes),
    .leaving_scale     (leaving_scale),
    .sensor_enable     (sensor_setting_enable),
    .sensor_select     (sensor_setting_select),
    .reading_delivered (reading_delivered),
    .reading_sequence  (reading_sequence),
    .reading           (reading),
    .malformed_count   (malformed_count),
    .rejected_count    (rejected_count),
    .framing_errors    (framing_errors),
    .skipped_count     (skipped_count),
    .late_writes       (late_writes_q),
    .turnaround        (turnaround_q),
    .withheld_count    (withheld_count),
    .port_passes       (port_passes),
    .out_valid         (out_valid),
    .out_first         (out_first),
    .out_status        (out_status),
    .out_data          (out_data)
  );

  // the top's own chains are stitched in layout
  assign scan_out[80:76] = '0;

endmodule
