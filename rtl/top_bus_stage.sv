// One register stage of a valid-qualified bus; data loads only with valid
module top_bus_stage #(
  parameter int CONTROL_BITS = 1,
  parameter int DATA_BITS    = 128
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic [CONTROL_BITS-1:0] in_control,
  input  logic [DATA_BITS-1:0]    in_data,
  output logic                    out_valid,
  output logic [CONTROL_BITS-1:0] out_control,
  output logic [DATA_BITS-1:0]    out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_control <= '0;
    end else begin
      out_valid   <= in_valid;
      out_control <= in_control;
    end
  end

  if (DATA_BITS >= 32) begin : g_gated
    logic data_clk;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      out_data <= in_data;
    end
  end else begin : g_enabled
    logic unused_scan_en;

    assign unused_scan_en = scan_en;

    always_ff @(posedge clk) begin
      if (in_valid) begin
        out_data <= in_data;
      end
    end
  end

endmodule
