// Selection logic, between the sorted list and the output stage's record queue. The patterns are
// put in list order, so that rank 0 is the decision and the competitor of a position is the
// first later rank whose candidate differs there. The weights of the ranks are scaled here. The
// five special positions (the four least reliable and the parity position), whose difference sets
// mix flips, errors and parity, get their weights here too, and the output stage scales those.
module chase_select (
  input  logic                  list_done,
  input  logic [15:0][7:0]      pattern_error1,
  input  logic [15:0][7:0]      pattern_error2,
  input  logic [15:0]           pattern_valid1,
  input  logic [15:0]           pattern_valid2,
  input  logic [15:0][4:0]      pattern_special,
  input  logic [15:0][3:0]      order_pattern,
  input  logic [15:0]           order_fail,
  input  logic [15:0][5:0]      order_metric,
  input  logic [3:0][7:0]       late_position,
  input  logic [3:0]            late_scale,

  output logic                  record_valid,
  output logic                  record_none,
  output logic [3:0]            record_scale,
  output logic [15:1][4:0]      record_weight,
  output logic [15:1]           record_candidate,
  output logic [15:0][7:0]      record_error1,
  output logic [15:0][7:0]      record_error2,
  output logic [15:0]           record_valid1,
  output logic [15:0]           record_valid2,
  output logic [4:0][3:0]       record_special_weight,
  output logic [4:0]            record_special_flip,
  output logic [3:0][7:0]       record_special_position
);

  // rank order
  logic [15:0][4:0] ordered_special;
  logic [15:0]      ordered_candidate;

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      record_error1[r] = '0;
      record_error2[r] = '0;
      record_valid1[r] = 1'b0;
      record_valid2[r] = 1'b0;
      ordered_special[r] = '0;
      for (int t = 0; t < 16; t++) begin
        if (order_pattern[r] == 4'(t)) begin
          record_error1[r] = record_error1[r] | pattern_error1[t];
          record_error2[r] = record_error2[r] | pattern_error2[t];
          record_valid1[r] = record_valid1[r] | pattern_valid1[t];
          record_valid2[r] = record_valid2[r] | pattern_valid2[t];
          ordered_special[r] = ordered_special[r] | pattern_special[t];
        end
      end
      ordered_candidate[r] = !order_fail[r];
    end
  end

  // Weights min(M - M0, 15). The low half of the difference and its overflow past 15 are found
  // side by side: the margin is 16 or more unless the high bits differ by exactly the borrow of
  // the low half. The scaled weights come from a table of the 16 products, which the scaling
  // fills early, so that the late weight only selects.
  logic [15:1][3:0] margin_weight;
  logic [15:0][4:0] scale_table;

  always_comb begin
    for (int w = 0; w < 16; w++)
      scale_table[w] = 5'((8'(w) * 8'(late_scale)) >> 3);
    for (int r = 1; r < 16; r++) begin
      logic [3:0] low;
      logic [1:0] high;
      logic       borrow;
      logic       over;
      low = order_metric[r][3:0] - order_metric[0][3:0];
      high = order_metric[r][5:4] - order_metric[0][5:4];
      borrow = order_metric[r][3:0] < order_metric[0][3:0];
      over = borrow ? high != 2'd1 : high != 2'd0;
      margin_weight[r] = over ? 4'd15 : low;
      record_weight[r] = scale_table[margin_weight[r]];
    end
  end

  // special positions: first later rank that differs from the decision there
  always_comb begin
    for (int s = 0; s < 5; s++) begin
      logic found;
      found = 1'b0;
      record_special_flip[s] = ordered_special[0][s];
      record_special_weight[s] = 4'd15;
      for (int r = 1; r < 16; r++) begin
        if (!found && ordered_candidate[r] && (ordered_special[r][s] ^ ordered_special[0][s])) begin
          found = 1'b1;
          record_special_weight[s] = margin_weight[r];
        end
      end
    end
  end

  assign record_valid = list_done;
  assign record_scale = late_scale;
  assign record_none = !ordered_candidate[0];
  assign record_candidate = ordered_candidate[15:1];
  assign record_special_position = late_position;

endmodule
