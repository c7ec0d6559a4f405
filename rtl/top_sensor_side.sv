// Sensor-clock end of the two sensor handshakes.
// A request toggle from the core loads enable and select into the registers that
// drive the macro. We keep a copy of the macro's conversion counter and note the
// select at each conversion start, so that a reading captured on the macro's
// valid carries the select that produced it. The reading goes to the core as 12
// bits of held data and a flip of the reading toggle.
module top_sensor_side (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       request_toggle,
  input  logic       request_enable,
  input  logic [1:0] request_select,
  output logic       acknowledge_toggle,
  output logic       sensor_enable,
  output logic [1:0] sensor_select,
  input  logic       sensor_valid,
  input  logic [9:0] sensor_code,
  output logic       reading_toggle,
  output logic [11:0] reading_data
);

  logic       request_seen;
  logic       take_request;
  logic [1:0] select_q;
  logic [3:0] phase;
  logic [1:0] conversion_select;

  sync_cell u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request_toggle),
    .sync_out (request_seen)
  );

  assign take_request = request_seen != acknowledge_toggle;

  // settings from the core
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_toggle <= 1'b0;
      sensor_enable      <= 1'b0;
      select_q           <= 2'd0;
    end else if (take_request) begin
      acknowledge_toggle <= request_seen;
      sensor_enable      <= request_enable;
      select_q           <= request_select;
    end
  end

  assign sensor_select = select_q;

  // conversion counter as the macro runs it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase             <= '0;
      conversion_select <= 2'd0;
    end else if (!sensor_enable) begin
      phase <= '0;
    end else begin
      phase <= phase + 4'd1;
      if (phase == 4'd0) begin
        conversion_select <= select_q;
      end
    end
  end

  // readings to the core
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_toggle <= 1'b0;
      reading_data   <= 12'd0;
    end else if (sensor_valid) begin
      reading_toggle <= ~reading_toggle;
      reading_data   <= {conversion_select, sensor_code};
    end
  end

endmodule
