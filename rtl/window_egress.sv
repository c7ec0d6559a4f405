// Egress reader: takes the sign bits of the leaving block's two words of each beat
module window_egress (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  egress_beat,
  input  logic                  egress_first,
  input  logic [7:0]            egress_pair,
  input  logic [15:0][63:0]     ram_read_data,

  output logic                  egr_valid,
  output logic                  egr_first,
  output logic [31:0]           egr_data
);

  logic [1:0]      beat_stage;
  logic [1:0]      first_stage;
  logic [7:0]      grant_pair;
  logic [7:0]      read_pair;
  logic [31:0]     sign_bits;
  logic            data_gated_clk;

  // grant and bank read cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_stage <= 2'd0;
      first_stage <= 2'd0;
      egr_valid <= 1'b0;
      egr_first <= 1'b0;
    end else begin
      beat_stage <= {beat_stage[0], egress_beat};
      first_stage <= {first_stage[0], egress_first};
      egr_valid <= beat_stage[1];
      egr_first <= first_stage[1];
    end
  end

  always_ff @(posedge clk) begin
    grant_pair <= egress_pair;
    read_pair <= grant_pair;
  end

  // sign of lane k at bit k, the even word in lanes 0 to 15
  always_comb begin
    sign_bits = 32'd0;
    for (int pair = 0; pair < 8; pair++) begin
      for (int value = 0; value < 16; value++) begin
        sign_bits[value] = sign_bits[value] | (ram_read_data[2 * pair][4 * value + 3] & read_pair[pair]);
        sign_bits[16 + value] = sign_bits[16 + value] | (ram_read_data[2 * pair + 1][4 * value + 3] & read_pair[pair]);
      end
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_stage[1]),
    .test_enable (scan_en),
    .gated_clk   (data_gated_clk)
  );

  always_ff @(posedge data_gated_clk) begin
    egr_data <= sign_bits;
  end

endmodule
