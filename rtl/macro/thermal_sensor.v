// Behavioral model of the thermal sensor macro, signal pins only.
// While enable is high a reading completes every 16 clocks: valid pulses for
// one clock with code = {select at the start of that conversion, sample}.
module thermal_sensor (
  input            clk,
  input            enable,
  input      [1:0] select,
  output reg [9:0] code,
  output reg       valid
);

  reg [3:0] phase;
  reg [7:0] sample;
  reg [1:0] held_select;

  always @(posedge clk) begin
    if (!enable) begin
      phase  <= 4'd0;
      sample <= 8'd0;
      valid  <= 1'b0;
    end else begin
      phase <= phase + 4'd1;
      valid <= (phase == 4'd15);

      if (phase == 4'd0)
        held_select <= select;

      if (phase == 4'd15) begin
        code   <= {held_select, sample};
        sample <= sample + 8'd1;
      end
    end
  end

endmodule
