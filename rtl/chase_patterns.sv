// Test-pattern unit. Four engines take the 16 patterns in four groups on consecutive cycles and
// decode each in the element domain: s1^-3 from a table, k = s3 s1^-3 + 1, y from a linear map,
// then the error elements X1 = s1 y and X2 = X1 + s1. The metric sums the magnitudes of the
// difference set, where an error element picks its magnitude from the input stage's copy indexed
// by element. Once the last group is stored, every pattern gets its rank by (metric, pattern).
module chase_patterns (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  context_write,
  input  logic                  pass_start,
  input  logic [7:0]            syndrome1,
  input  logic [7:0]            syndrome3,
  input  logic                  parity,
  input  logic [2:0]            parity_magnitude,
  input  logic [3:0]            scale,
  input  logic [3:0][7:0]       least_position,
  input  logic [3:0][2:0]       least_magnitude,
  input  logic [3:0][7:0]       least_element,
  input  logic [1:0][7:0]       settled_element,
  input  logic [255:0][2:0]     element_magnitude,

  output logic                  rank_done,
  output logic [15:0][7:0]      pattern_error1,
  output logic [15:0][7:0]      pattern_error2,
  output logic [15:0]           pattern_valid1,
  output logic [15:0]           pattern_valid2,
  output logic [15:0]           pattern_fail,
  output logic [15:0][5:0]      pattern_metric,
  output logic [15:0][4:0]      pattern_special,
  output logic [15:0][3:0]      pattern_rank,
  output logic [3:0][7:0]       late_position,
  output logic [3:0]            late_scale
);

  import chase_gf_pkg::*;

  // group issue
  logic [1:0] issue_count;
  logic       issue;
  logic [1:0] issue_group;

  assign issue = pass_start || issue_count != 2'd0;
  assign issue_group = issue_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_count <= '0;
    else if (issue)
      issue_count <= issue_count + 2'd1;
  end

  // flips of the least reliable positions
  logic [3:0][7:0] least_cube;

  always_comb begin
    for (int i = 0; i < 4; i++)
      least_cube[i] = gf_cube(least_element[i]);
  end

  // S1 of each engine's pattern in the group issued next, so that the table in stage 1 reads a
  // register. Group 0 takes the least reliable elements as the input stage settles them.
  logic [3:0][7:0] group_s1;
  logic [1:0]      next_group;

  assign next_group = issue_group + 2'd1;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (context_write) begin
        group_s1[e] <= syndrome1 ^ (e[0] ? settled_element[0] : 8'd0)
                                 ^ (e[1] ? settled_element[1] : 8'd0);
      end else if (issue) begin
        group_s1[e] <= syndrome1 ^ (e[0] ? least_element[0] : 8'd0)
                                 ^ (e[1] ? least_element[1] : 8'd0)
                                 ^ (next_group[0] ? least_element[2] : 8'd0)
                                 ^ (next_group[1] ? least_element[3] : 8'd0);
      end
    end
  end

  // stage 1: s1^-3
  logic             stage1_valid;
  logic [1:0]       stage1_group;
  logic [3:0][7:0]  stage1_s1;
  logic [3:0][7:0]  stage1_s3;
  logic [3:0][7:0]  stage1_inverse;
  logic [3:0][7:0]  issue_s3;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      logic [3:0] pattern;
      pattern = {issue_group, 2'(e)};
      issue_s3[e] = syndrome3;
      for (int i = 0; i < 4; i++) begin
        if (pattern[i])
          issue_s3[e] = issue_s3[e] ^ least_cube[i];
      end
    end
  end

  logic stage1_clk;

  clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= issue;
  end

  always_ff @(posedge stage1_clk) begin
    stage1_group <= issue_group;
    for (int e = 0; e < 4; e++) begin
      stage1_s1[e] <= group_s1[e];
      stage1_s3[e] <= issue_s3[e];
      stage1_inverse[e] <= INVERSE_CUBE[group_s1[e]];
    end
  end

  // stage 2: k and one root y of y^2 + y = k
  logic             stage2_valid;
  logic [1:0]       stage2_group;
  logic [3:0][7:0]  stage2_s1;
  logic [3:0][7:0]  stage2_root;
  logic [3:0]       stage2_fail;
  logic stage2_clk;

  clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_group <= stage1_group;
    for (int e = 0; e < 4; e++) begin
      logic [7:0] k;
      k = gf_mul(stage1_s3[e], stage1_inverse[e]) ^ 8'd1;
      stage2_s1[e] <= stage1_s1[e];
      stage2_root[e] <= solve_quadratic(k);
      if (stage1_s1[e] == 8'd0)
        stage2_fail[e] <= stage1_s3[e] != 8'd0;
      else
        stage2_fail[e] <= ^(k & TRACE_MASK);
    end
  end

  // stage 3: error elements and their match with the flipped positions
  logic                 stage3_valid;
  logic [1:0]           stage3_group;
  logic [3:0][7:0]      stage3_error1;
  logic [3:0][7:0]      stage3_error2;
  logic [3:0]           stage3_valid1;
  logic [3:0]           stage3_valid2;
  logic [3:0]           stage3_fail;
  logic [3:0][3:0]      stage3_match1;
  logic [3:0][3:0]      stage3_match2;
  logic stage3_clk;

  clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage3_valid <= 1'b0;
    else
      stage3_valid <= stage2_valid;
  end

  always_ff @(posedge stage3_clk) begin
    stage3_group <= stage2_group;
    for (int e = 0; e < 4; e++) begin
      logic [7:0] error1;
      logic [7:0] error2;
      logic       valid1;
      logic       valid2;
      error1 = gf_mul(stage2_s1[e], stage2_root[e]);
      error2 = error1 ^ stage2_s1[e];
      valid1 = error1 != 8'd0 && !stage2_fail[e];
      valid2 = error2 != 8'd0 && !stage2_fail[e];
      stage3_error1[e] <= error1;
      stage3_error2[e] <= error2;
      stage3_valid1[e] <= valid1;
      stage3_valid2[e] <= valid2;
      stage3_fail[e] <= stage2_fail[e];
      for (int i = 0; i < 4; i++) begin
        stage3_match1[e][i] <= valid1 && error1 == least_element[i];
        stage3_match2[e][i] <= valid2 && error2 == least_element[i];
      end
    end
  end

  // stage 4: metric, stored by pattern
  logic [3:0] least_is_parity;

  always_comb begin
    for (int i = 0; i < 4; i++)
      least_is_parity[i] = least_position[i] == 8'd255;
  end

  logic [3:0][5:0] stage4_metric;
  logic [3:0][4:0] stage4_special;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      logic [3:0] pattern;
      logic [3:0] in_errors;
      logic       keep1;
      logic       keep2;
      logic       odd;
      logic       parity_flip;
      logic [2:0] magnitude1;
      logic [2:0] magnitude2;
      pattern = {stage3_group, 2'(e)};
      in_errors = stage3_match1[e] | stage3_match2[e];
      keep1 = stage3_valid1[e] && (stage3_match1[e] & pattern) == 4'd0;
      keep2 = stage3_valid2[e] && (stage3_match2[e] & pattern) == 4'd0;
      odd = parity ^ (^pattern) ^ stage3_valid1[e] ^ stage3_valid2[e];
      parity_flip = ((pattern & least_is_parity) != 4'd0) ^ odd;
      magnitude1 = element_magnitude[stage3_error1[e]];
      magnitude2 = element_magnitude[stage3_error2[e]];
      stage4_metric[e] = '0;
      for (int i = 0; i < 4; i++) begin
        if (pattern[i] && !in_errors[i] && !least_is_parity[i])
          stage4_metric[e] = stage4_metric[e] + 6'(least_magnitude[i]);
        stage4_special[e][i] = pattern[i] ^ in_errors[i] ^ (least_is_parity[i] & odd);
      end
      stage4_special[e][4] = parity_flip;
      if (parity_flip)
        stage4_metric[e] = stage4_metric[e] + 6'(parity_magnitude);
      if (keep1)
        stage4_metric[e] = stage4_metric[e] + 6'(magnitude1);
      if (keep2)
        stage4_metric[e] = stage4_metric[e] + 6'(magnitude2);
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_slot
    logic            slot_clk;
    logic [3:0][7:0] error1;
    logic [3:0][7:0] error2;
    logic [3:0]      valid1;
    logic [3:0]      valid2;
    logic [3:0]      fail;
    logic [3:0][5:0] metric;
    logic [3:0][4:0] special;

    clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (stage3_valid && stage3_group == 2'(g)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      error1 <= stage3_error1;
      error2 <= stage3_error2;
      valid1 <= stage3_valid1;
      valid2 <= stage3_valid2;
      fail <= stage3_fail;
      metric <= stage4_metric;
      special <= stage4_special;
    end

    assign pattern_error1[4 * g +: 4] = error1;
    assign pattern_error2[4 * g +: 4] = error2;
    assign pattern_valid1[4 * g +: 4] = valid1;
    assign pattern_valid2[4 * g +: 4] = valid2;
    assign pattern_fail[4 * g +: 4] = fail;
    assign pattern_metric[4 * g +: 4] = metric;
    assign pattern_special[4 * g +: 4] = special;
  end

  // ranks by (failed, metric, pattern)
  logic rank_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_start <= 1'b0;
      rank_done <= 1'b0;
    end else begin
      rank_start <= stage3_valid && stage3_group == 2'd3;
      rank_done <= rank_start;
    end
  end

  logic [15:0][6:0] rank_key;
  logic [15:0][3:0] rank_next;

  always_comb begin
    for (int t = 0; t < 16; t++)
      rank_key[t] = {pattern_fail[t], pattern_metric[t]};
    for (int t = 0; t < 16; t++) begin
      rank_next[t] = '0;
      for (int u = 0; u < 16; u++) begin
        if (u < t && rank_key[u] <= rank_key[t])
          rank_next[t] = rank_next[t] + 4'd1;
        if (u > t && rank_key[u] < rank_key[t])
          rank_next[t] = rank_next[t] + 4'd1;
      end
    end
  end

  logic rank_clk;

  clock_gate u_gate_rank (
    .clk         (clk),
    .enable      (rank_start),
    .test_enable (scan_en),
    .gated_clk   (rank_clk)
  );

  // The input stage may load the next pass's context at the end of this cycle, so the
  // selection stage gets its own copy of what it still needs.
  always_ff @(posedge rank_clk) begin
    pattern_rank <= rank_next;
    late_position <= least_position;
    late_scale <= scale;
  end

endmodule
