// Selection stage. The patterns are first put in rank order, so that rank 0 is the decision and
// the competitor of a position is the first later rank whose candidate differs there. The second
// cycle scales the weight of every rank and settles the five special positions (the four least
// reliable and the parity position), whose difference sets mix flips, errors and parity.
module chase_select (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  rank_done,
  input  logic [15:0][7:0]      pattern_error1,
  input  logic [15:0][7:0]      pattern_error2,
  input  logic [15:0]           pattern_valid1,
  input  logic [15:0]           pattern_valid2,
  input  logic [15:0]           pattern_fail,
  input  logic [15:0][5:0]      pattern_metric,
  input  logic [15:0][4:0]      pattern_special,
  input  logic [15:0][3:0]      pattern_rank,
  input  logic [3:0][7:0]       late_position,
  input  logic [3:0]            late_scale,

  output logic                  record_valid,
  output logic                  record_none,
  output logic [4:0]            record_default,
  output logic [15:1][4:0]      record_weight,
  output logic [15:1]           record_candidate,
  output logic [15:0][7:0]      record_error1,
  output logic [15:0][7:0]      record_error2,
  output logic [15:0]           record_valid1,
  output logic [15:0]           record_valid2,
  output logic [4:0][4:0]       record_special_weight,
  output logic [4:0]            record_special_flip,
  output logic [3:0][7:0]       record_special_position
);

  // rank order
  logic [15:0][7:0] ordered_error1;
  logic [15:0][7:0] ordered_error2;
  logic [15:0]      ordered_valid1;
  logic [15:0]      ordered_valid2;
  logic [15:0]      ordered_candidate;
  logic [15:0][5:0] ordered_metric;
  logic [15:0][4:0] ordered_special;
  logic [15:1][3:0] ordered_weight;

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      ordered_error1[r] = '0;
      ordered_error2[r] = '0;
      ordered_valid1[r] = 1'b0;
      ordered_valid2[r] = 1'b0;
      ordered_candidate[r] = 1'b0;
      ordered_metric[r] = '0;
      ordered_special[r] = '0;
      for (int t = 0; t < 16; t++) begin
        if (pattern_rank[t] == 4'(r)) begin
          ordered_error1[r] = ordered_error1[r] | pattern_error1[t];
          ordered_error2[r] = ordered_error2[r] | pattern_error2[t];
          ordered_valid1[r] = ordered_valid1[r] | pattern_valid1[t];
          ordered_valid2[r] = ordered_valid2[r] | pattern_valid2[t];
          ordered_candidate[r] = ordered_candidate[r] | !pattern_fail[t];
          ordered_metric[r] = ordered_metric[r] | pattern_metric[t];
          ordered_special[r] = ordered_special[r] | pattern_special[t];
        end
      end
    end
    for (int r = 1; r < 16; r++) begin
      logic [5:0] margin;
      margin = ordered_metric[r] - ordered_metric[0];
      ordered_weight[r] = (margin > 6'd15) ? 4'd15 : margin[3:0];
    end
  end

  logic             order_valid;
  logic [15:0][7:0] order_error1;
  logic [15:0][7:0] order_error2;
  logic [15:0]      order_valid1;
  logic [15:0]      order_valid2;
  logic [15:0]      order_candidate;
  logic [15:1][3:0] order_weight;
  logic [15:0][4:0] order_special;
  logic             order_clk;

  clock_gate u_gate_order (
    .clk         (clk),
    .enable      (rank_done),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      order_valid <= 1'b0;
    else
      order_valid <= rank_done;
  end

  always_ff @(posedge order_clk) begin
    order_error1 <= ordered_error1;
    order_error2 <= ordered_error2;
    order_valid1 <= ordered_valid1;
    order_valid2 <= ordered_valid2;
    order_candidate <= ordered_candidate;
    order_weight <= ordered_weight;
    order_special <= ordered_special;
  end

  // scaled weights
  function automatic logic [4:0] scaled(logic [3:0] weight, logic [3:0] factor);
    return 5'((8'(weight) * 8'(factor)) >> 3);
  endfunction

  always_comb begin
    record_default = scaled(4'd15, late_scale);
    for (int r = 1; r < 16; r++)
      record_weight[r] = scaled(order_weight[r], late_scale);
  end

  // special positions: first later rank that differs from the decision there
  always_comb begin
    for (int s = 0; s < 5; s++) begin
      logic found;
      found = 1'b0;
      record_special_flip[s] = order_special[0][s];
      record_special_weight[s] = record_default;
      for (int r = 1; r < 16; r++) begin
        if (!found && order_candidate[r] && (order_special[r][s] ^ order_special[0][s])) begin
          found = 1'b1;
          record_special_weight[s] = record_weight[r];
        end
      end
    end
  end

  assign record_valid = order_valid;
  assign record_none = !order_candidate[0];
  assign record_candidate = order_candidate[15:1];
  assign record_error1 = order_error1;
  assign record_error2 = order_error2;
  assign record_valid1 = order_valid1;
  assign record_valid2 = order_valid2;
  assign record_special_position = late_position;

endmodule
