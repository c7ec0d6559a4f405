// Decoder partition: DECODERS_PER_PARTITION Chase decoders on their own window ports
module fec_decoder
  import fec_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic [DECODER_CHAINS-1:0]           scan_in,
  output logic [DECODER_CHAINS-1:0]           scan_out,

  input  logic [DECODERS_PER_PARTITION-1:0]   sv_rd_valid,
  input  logic [DECODERS_PER_PARTITION-1:0]   sv_rd_last,
  input  logic [4*DECODERS_PER_PARTITION-1:0] sv_rd_scale,
  input  logic [BEAT_BITS*DECODERS_PER_PARTITION-1:0] sv_rd_data,

  output logic [DECODERS_PER_PARTITION-1:0]   sv_wb_valid,
  output logic [DECODERS_PER_PARTITION-1:0]   sv_wb_last,
  output logic [BEAT_BITS*DECODERS_PER_PARTITION-1:0] sv_wb_data,
  input  logic [DECODERS_PER_PARTITION-1:0]   sv_wb_ready
);

  // chains are stitched in layout
  assign scan_out = '0;

  for (genvar i = 0; i < DECODERS_PER_PARTITION; i++) begin : g_decoder
    chase_decoder u_chase (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .rd_valid (sv_rd_valid[i]),
      .rd_last  (sv_rd_last[i]),
      .rd_scale (sv_rd_scale[4 * i +: 4]),
      .rd_data  (sv_rd_data[BEAT_BITS * i +: BEAT_BITS]),
      .wb_valid (sv_wb_valid[i]),
      .wb_last  (sv_wb_last[i]),
      .wb_data  (sv_wb_data[BEAT_BITS * i +: BEAT_BITS]),
      .wb_ready (sv_wb_ready[i])
    );
  end

endmodule
