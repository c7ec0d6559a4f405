// Configuration packet decoder.
// A configuration beat is one packet that sets the pass count, mode, scaling and
// sensor settings together. A packet with the wrong type, a reserved bit set or
// in_first high is malformed, and one asking for more passes than the sizing
// supports is rejected; both are discarded whole and counted. Every accepted
// packet also raises a request for the sensor domain.
module top_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         config_valid,
  input  logic         config_first,
  input  logic [127:0] config_data,

  // settings in force
  output logic         mode,
  output logic [2:0]   passes,
  output logic [3:0]   scale,
  output logic         sensor_write,
  output logic         sensor_enable,
  output logic [1:0]   sensor_select,

  output logic [7:0]   malformed_count,
  output logic [7:0]   rejected_count
);

  localparam logic [7:0] PACKET_TYPE    = 8'h5C;
  localparam logic [2:0] DEFAULT_PASSES = 3'(fec_pkg::MAX_PASSES);
  localparam logic [3:0] DEFAULT_SCALE  = 4'd8;

  logic malformed;
  logic rejected;
  logic accepted;

  assign malformed = config_valid & ((config_data[127:120] != PACKET_TYPE) | (config_data[119:11] != '0) | config_first);
  assign rejected  = config_valid & ~malformed & (config_data[2:0] > DEFAULT_PASSES);
  assign accepted  = config_valid & ~malformed & ~rejected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passes        <= DEFAULT_PASSES;
      mode          <= 1'b0;
      scale         <= DEFAULT_SCALE;
      sensor_enable <= 1'b0;
      sensor_select <= 2'd0;
      sensor_write  <= 1'b0;
    end else begin
      sensor_write <= accepted;
      if (accepted) begin
        passes        <= config_data[2:0];
        mode          <= config_data[3];
        scale         <= config_data[7:4];
        sensor_enable <= config_data[8];
        sensor_select <= config_data[10:9];
      end
    end
  end

  // counts saturate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      malformed_count <= '0;
      rejected_count  <= '0;
    end else begin
      if (malformed && malformed_count != 8'hFF) begin
        malformed_count <= malformed_count + 8'd1;
      end
      if (rejected && rejected_count != 8'hFF) begin
        rejected_count <= rejected_count + 8'd1;
      end
    end
  end

endmodule
