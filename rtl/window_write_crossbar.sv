// Write crossbar of one bank: the granted ingress word or port word into the bank's write register
module window_write_crossbar (
  input  logic                             clk,
  input  logic                             scan_en,

  input  logic [63:0]                      ingress_word,
  input  logic [fec_pkg::PORTS-1:0][63:0]  port_word,
  input  logic                             ingress_select,
  input  logic [fec_pkg::PORTS-1:0]        port_select,

  output logic [63:0]                      write_data
);

  logic [63:0] selected;
  logic        load;
  logic        gated_clk;

  always_comb begin
    selected = ingress_word & {64{ingress_select}};
    for (int p = 0; p < fec_pkg::PORTS; p++) begin
      selected = selected | (port_word[p] & {64{port_select[p]}});
    end
  end

  assign load = ingress_select | (|port_select);

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    write_data <= selected;
  end

endmodule
