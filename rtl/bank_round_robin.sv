// Round-robin pick among the eight window ports of one bank port
module bank_round_robin (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] request,
  input  logic       blocked,
  output logic [7:0] grant
);

  logic [7:0] after_last;
  logic [7:0] upper;
  logic [7:0] upper_below;
  logic [7:0] request_below;
  logic [7:0] grant_below;

  // lowest request after the last winner, else the lowest request
  assign upper = request & after_last;

  // requests below each position, as prefix ORs
  for (genvar i = 0; i < 8; i++) begin : g_below
    if (i == 0) begin : g_first
      assign upper_below[i] = 1'b0;
      assign request_below[i] = 1'b0;
      assign grant_below[i] = 1'b0;
    end else begin : g_next
      assign upper_below[i] = |upper[i-1:0];
      assign request_below[i] = |request[i-1:0];
      assign grant_below[i] = |grant[i-1:0];
    end
  end

  assign grant = blocked ? 8'd0 : ((|upper) ? (upper & ~upper_below) : (request & ~request_below));

  always_ff @(posedge clk) begin
    if (!rst_n)
      after_last <= 8'hff;
    else if (|grant)
      after_last <= grant_below;
  end

endmodule
