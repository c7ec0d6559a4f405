// Read crossbar. Each bank's read word is registered next to the bank, as magnitude
// zero for a slot without a block, and each port's output register takes the two
// words of the pair that its sequencer selects.
module window_read_crossbar (
  input  logic                                  clk,
  input  logic                                  scan_en,

  input  logic [15:0][63:0]                     ram_read_data,
  input  logic [15:0]                           read_loaded,
  input  logic [15:0]                           read_zero,

  input  logic [fec_pkg::PORTS-1:0][7:0]        select,
  input  logic [fec_pkg::PORTS-1:0]             emit,
  output logic [fec_pkg::PORTS-1:0][127:0]      beat_data
);

  localparam int PORTS = fec_pkg::PORTS;

  logic [15:0][63:0] bank_word;

  // bank registers
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic        gated_clk;
    logic [63:0] word_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (read_loaded[bank]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word_q <= read_zero[bank] ? 64'd0 : ram_read_data[bank];
    end

    assign bank_word[bank] = word_q;
  end

  // port output registers
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [127:0] selected;
    logic         gated_clk;
    logic [127:0] beat_q;

    always_comb begin
      selected = 128'd0;
      for (int pair = 0; pair < 8; pair++) begin
        selected = selected | ({bank_word[2 * pair + 1], bank_word[2 * pair]} & {128{select[p][pair]}});
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (emit[p]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      beat_q <= selected;
    end

    assign beat_data[p] = beat_q;
  end

endmodule
