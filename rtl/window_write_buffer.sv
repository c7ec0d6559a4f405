// Write-back buffer of one port, beats in arrival order with the oldest at the head
module window_write_buffer (
  input  logic                  clk,
  input  logic                  scan_en,

  input  logic [127:0]          beat_data,
  input  logic [fec_pkg::WRITE_BACK_ENTRIES-1:0] capture,
  input  logic [fec_pkg::WRITE_BACK_ENTRIES-1:0] head,

  output logic [127:0]          head_word
);

  localparam int ENTRIES = fec_pkg::WRITE_BACK_ENTRIES;

  logic [ENTRIES-1:0][127:0] entry;

  // the port's data pins go straight into the entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic         gated_clk;
    logic [127:0] beat_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (capture[e]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      beat_q <= beat_data;
    end

    assign entry[e] = beat_q;
  end

  always_comb begin
    head_word = 128'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      head_word = head_word | (entry[e] & {128{head[e]}});
    end
  end

endmodule
