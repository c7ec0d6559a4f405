// Core-clock end of the two sensor handshakes.
// The configured enable and select go out as one request held until the sensor
// domain acknowledges it, and settings written meanwhile collapse into the next
// request. The request is sent again whenever the handshake leaves reset, so the
// sensor follows the configuration after a reset of either domain. Readings
// arrive as a toggle with 12 bits of data that are stable while it is seen, and
// are numbered in order of arrival.
module top_sensor_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        handshake_rst_n,
  input  logic        setting_write,
  input  logic        setting_enable,
  input  logic [1:0]  setting_select,
  output logic        request_toggle,
  output logic        request_enable,
  output logic [1:0]  request_select,
  input  logic        acknowledge_toggle,
  input  logic        reading_toggle,
  input  logic [11:0] reading_data,
  output logic        reading_delivered,
  output logic [7:0]  reading_sequence,
  output logic [11:0] reading
);

  logic acknowledge_seen;
  logic reading_seen;
  logic reading_taken;
  logic reading_new;
  logic pending;
  logic dirty;
  logic send;

  sync_cell u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (handshake_rst_n),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_seen)
  );

  sync_cell u_reading_sync (
    .clk      (clk),
    .rst_n    (handshake_rst_n),
    .async_in (reading_toggle),
    .sync_out (reading_seen)
  );

  // request, one outstanding
  assign pending = request_toggle != acknowledge_seen;
  assign send    = dirty & ~pending;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      dirty          <= 1'b1;
      request_toggle <= 1'b0;
      request_enable <= 1'b0;
      request_select <= 2'd0;
    end else begin
      dirty <= setting_write | (dirty & ~send);
      if (send) begin
        request_toggle <= ~request_toggle;
        request_enable <= setting_enable;
        request_select <= setting_select;
      end
    end
  end

  // readings
  assign reading_new = reading_seen != reading_taken;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      reading_taken <= 1'b0;
    end else begin
      reading_taken <= reading_seen;
    end
  end

  // the sequence number counts on through a sensor reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_delivered <= 1'b0;
      reading_sequence  <= '0;
      reading           <= '0;
    end else if (reading_new) begin
      reading_delivered <= 1'b1;
      reading_sequence  <= reading_delivered ? reading_sequence + 8'd1 : 8'd0;
      reading           <= reading_data;
    end
  end

endmodule
