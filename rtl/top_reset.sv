// Reset synchronizers and the registered reset stages of both clock domains.
// Each pin reset is released by its own reset_sync. The core reset then passes
// two registered stages to the top logic, the port registers included, and to
// every partition, so that all of them enter and leave reset on the same edge.
// Each domain also takes the other domain's reset through a reset_sync
// and a sync_cell, and holds its end of the sensor handshakes in reset while
// either reset is active.
module top_reset (
  input  logic       clk,
  input  logic       sensor_clk,
  input  logic       rst_n,
  input  logic       sensor_rst_n,
  input  logic       test_mode,
  output logic       core_rst_n,
  output logic       window_rst_n,
  output logic [3:0] decoder_rst_n,
  output logic       core_handshake_rst_n,
  output logic       sensor_handshake_rst_n
);

  logic core_sync_n;
  logic sensor_sync_n;
  logic foreign_sensor_sync_n;
  logic foreign_core_sync_n;
  logic sensor_seen_n;
  logic core_seen_n;

  // pin resets
  reset_sync u_core_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_sync_n)
  );

  reset_sync u_sensor_sync (
    .clk         (sensor_clk),
    .async_rst_n (sensor_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (sensor_sync_n)
  );

  // core reset stages, one pair per destination
  logic       core_stage_n;
  logic       window_stage_n;
  logic [3:0] decoder_stage_n;

  always_ff @(posedge clk) begin
    core_stage_n    <= core_sync_n;
    core_rst_n      <= core_stage_n;
    window_stage_n  <= core_sync_n;
    window_rst_n    <= window_stage_n;
    decoder_stage_n <= {4{core_sync_n}};
    decoder_rst_n   <= decoder_stage_n;
  end

  // sensor reset stage
  logic sensor_rst_q_n;

  always_ff @(posedge sensor_clk) begin
    sensor_rst_q_n <= sensor_sync_n;
  end

  // sensor reset seen by the core
  reset_sync u_sensor_in_core (
    .clk         (clk),
    .async_rst_n (sensor_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (foreign_sensor_sync_n)
  );

  sync_cell u_sensor_in_core_cell (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (foreign_sensor_sync_n),
    .sync_out (sensor_seen_n)
  );

  // core reset seen by the sensor domain
  reset_sync u_core_in_sensor (
    .clk         (sensor_clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (foreign_core_sync_n)
  );

  sync_cell u_core_in_sensor_cell (
    .clk      (sensor_clk),
    .rst_n    (sensor_rst_q_n),
    .async_in (foreign_core_sync_n),
    .sync_out (core_seen_n)
  );

  assign core_handshake_rst_n   = core_rst_n & sensor_seen_n;
  assign sensor_handshake_rst_n = sensor_rst_q_n & core_seen_n;

endmodule
