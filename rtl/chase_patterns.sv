// Test-pattern unit. Four engines take the 16 patterns in four groups on consecutive cycles and
// decode each in the element domain: s1^-3 from a table, k = s3 s1^-3 + 1, a root y of
// y^2 + y = k from a linear map, then the error elements X1 = s1 y and X2 = X1 + s1. The metric
// sums the magnitudes of the difference set, where an error element picks its magnitude from the
// input stage's copy indexed by element. Each stored group is merged into a list sorted by
// (failed, metric, pattern), which is complete one cycle after the last group is stored.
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
  input  logic [3:0][7:0]       least_cube,
  input  logic [3:0]            least_parity,
  input  logic [1:0][7:0]       settled_element,
  input  logic [255:0][2:0]     element_magnitude,

  output logic                  list_done,
  output logic [15:0][7:0]      pattern_error1,
  output logic [15:0][7:0]      pattern_error2,
  output logic [15:0]           pattern_valid1,
  output logic [15:0]           pattern_valid2,
  output logic [15:0][4:0]      pattern_special,
  output logic [15:0][3:0]      order_pattern,
  output logic [15:0]           order_fail,
  output logic [15:0][5:0]      order_metric,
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

  // S1 of each engine's pattern in the group issued next, so that the table in stage 1 reads a
  // register. Group 0 takes the least reliable elements as the input stage settles them.
  // The table's two halves read their own copies of the register, which halves the load on each.
  logic [3:0][7:0] group_s1;
  logic [3:0][7:0] group_s1_copy;
  logic [3:0][7:0] next_s1;
  logic [1:0]      next_group;

  assign next_group = issue_group + 2'd1;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if (context_write) begin
        next_s1[e] = syndrome1 ^ (e[0] ? settled_element[0] : 8'd0)
                               ^ (e[1] ? settled_element[1] : 8'd0);
      end else begin
        next_s1[e] = syndrome1 ^ (e[0] ? least_element[0] : 8'd0)
                               ^ (e[1] ? least_element[1] : 8'd0)
                               ^ (next_group[0] ? least_element[2] : 8'd0)
                               ^ (next_group[1] ? least_element[3] : 8'd0);
      end
    end
  end

  logic s1_clk;

  clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (context_write || issue),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    group_s1 <= next_s1;
    group_s1_copy <= next_s1;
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
      stage1_inverse[e] <= {INVERSE_CUBE[group_s1_copy[e]][7:4], INVERSE_CUBE[group_s1[e]][3:0]};
    end
  end

  // Stage 2: k, and the linear map k -> s1 y as a matrix. Its columns are s1 times the columns
  // of the root map, so stage 3 needs one matrix product and no full multiplication.
  logic                 stage2_valid;
  logic [1:0]           stage2_group;
  logic [3:0][7:0]      stage2_s1;
  logic [3:0][7:0]      stage2_k;
  logic [3:0][7:0][7:0] stage2_matrix;
  logic [3:0]           stage2_fail;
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
      stage2_k[e] <= k;
      for (int j = 0; j < 8; j++)
        stage2_matrix[e][j] <= gf_mul(stage1_s1[e], HALF_TRACE[j]);
      if (stage1_s1[e] == 8'd0)
        stage2_fail[e] <= stage1_s3[e] != 8'd0;
      else
        stage2_fail[e] <= ^(k & TRACE_MASK);
    end
  end

  // Stage 3: error elements and their match with the flipped positions. X2 meets a flip
  // exactly where X1 meets the flip plus s1, which keeps X2 itself off the match path, and an
  // element that meets a nonzero flip is nonzero itself. For the magnitude lookups of stage 4
  // the low half of each error element is registered one-hot, so the lookup starts from decoded
  // selects, in two copies that serve eight columns each.
  logic                  stage3_valid;
  logic [1:0]            stage3_group;
  logic [3:0][7:0]       stage3_error1;
  logic [3:0][7:0]       stage3_error2;
  logic [3:0][1:0][15:0] stage3_low1;
  logic [3:0][1:0][15:0] stage3_low2;
  logic [3:0][3:0]       stage3_high1;
  logic [3:0][3:0]       stage3_high2;
  logic [3:0]            stage3_valid1;
  logic [3:0]            stage3_valid2;
  logic [3:0]            stage3_fail;
  logic [3:0][3:0]       stage3_match1;
  logic [3:0][3:0]       stage3_match2;
  logic                  stage3_clk;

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
      error1 = '0;
      for (int j = 0; j < 8; j++) begin
        if (stage2_k[e][j])
          error1 = error1 ^ stage2_matrix[e][j];
      end
      error2 = error1 ^ stage2_s1[e];
      stage3_error1[e] <= error1;
      stage3_error2[e] <= error2;
      stage3_low1[e] <= {2{16'd1 << error1[3:0]}};
      stage3_low2[e] <= {2{16'd1 << error2[3:0]}};
      stage3_high1[e] <= error1[7:4];
      stage3_high2[e] <= error2[7:4];
      stage3_valid1[e] <= error1 != 8'd0 && !stage2_fail[e];
      stage3_valid2[e] <= error2 != 8'd0 && !stage2_fail[e];
      stage3_fail[e] <= stage2_fail[e];
      for (int i = 0; i < 4; i++) begin
        stage3_match1[e][i] <= !stage2_fail[e] && !least_parity[i]
                               && error1 == least_element[i];
        stage3_match2[e][i] <= !stage2_fail[e] && !least_parity[i]
                               && error1 == (least_element[i] ^ stage2_s1[e]);
      end
    end
  end

  // Stage 4: metric. The flipped positions and the parity position are summed first, since
  // they wait only for the matches, and the two looked-up error magnitudes are added last.
  logic [3:0][5:0] stage4_metric;
  logic [3:0][4:0] stage4_special;

  function automatic logic [2:0] lookup(logic [1:0][15:0] low, logic [3:0] high,
                                        logic [255:0][2:0] magnitude);
    logic [15:0][2:0] column;
    for (int h = 0; h < 16; h++) begin
      column[h] = '0;
      for (int l = 0; l < 16; l++) begin
        if (low[h / 8][l])
          column[h] = column[h] | magnitude[16 * h + l];
      end
    end
    return column[high];
  endfunction

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      logic [3:0] pattern;
      logic [3:0] in_errors;
      logic       keep1;
      logic       keep2;
      logic       odd;
      logic       parity_flip;
      logic [5:0] flipped;
      logic [2:0] magnitude1;
      logic [2:0] magnitude2;
      pattern = {stage3_group, 2'(e)};
      in_errors = stage3_match1[e] | stage3_match2[e];
      keep1 = stage3_valid1[e] && (stage3_match1[e] & pattern) == 4'd0;
      keep2 = stage3_valid2[e] && (stage3_match2[e] & pattern) == 4'd0;
      odd = parity ^ (^pattern) ^ stage3_valid1[e] ^ stage3_valid2[e];
      parity_flip = ((pattern & least_parity) != 4'd0) ^ odd;
      flipped = parity_flip ? 6'(parity_magnitude) : 6'd0;
      for (int i = 0; i < 4; i++) begin
        if (pattern[i] && !in_errors[i] && !least_parity[i])
          flipped = flipped + 6'(least_magnitude[i]);
        stage4_special[e][i] = pattern[i] ^ in_errors[i] ^ (least_parity[i] & odd);
      end
      stage4_special[e][4] = parity_flip;
      magnitude1 = keep1 ? lookup(stage3_low1[e], stage3_high1[e], element_magnitude) : 3'd0;
      magnitude2 = keep2 ? lookup(stage3_low2[e], stage3_high2[e], element_magnitude) : 3'd0;
      stage4_metric[e] = flipped + 6'(magnitude1) + 6'(magnitude2);
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_slot
    logic            slot_clk;
    logic [3:0][7:0] error1;
    logic [3:0][7:0] error2;
    logic [3:0]      valid1;
    logic [3:0]      valid2;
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
      special <= stage4_special;
    end

    assign pattern_error1[4 * g +: 4] = error1;
    assign pattern_error2[4 * g +: 4] = error2;
    assign pattern_valid1[4 * g +: 4] = valid1;
    assign pattern_valid2[4 * g +: 4] = valid2;
    assign pattern_special[4 * g +: 4] = special;
  end

  // keys of the group stored last, {failed, metric}
  logic            merge_valid;
  logic [1:0]      merge_group;
  logic [3:0][6:0] group_key;

  always_ff @(posedge clk) begin
    if (!rst_n)
      merge_valid <= 1'b0;
    else
      merge_valid <= stage3_valid;
  end

  logic group_clk;

  clock_gate u_gate_group (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    merge_group <= stage3_group;
    for (int e = 0; e < 4; e++)
      group_key[e] <= {stage3_fail[e], stage4_metric[e]};
  end

  // Merge of the new group into the sorted list. The held entries are the first twelve of
  // the list, empty ones marked by the top key bit, so all of them are sorted and a new item's
  // place among them reads off a thermometer. Held items come first on equal keys, since
  // they have the lower pattern numbers. Before group 0 every held entry counts as empty.
  logic [15:0][7:0]  list_key;
  logic [15:0][3:0]  list_pattern;
  logic [11:0][7:0]  held_key;
  logic [15:0][7:0]  merged_key;
  logic [15:0][3:0]  merged_pattern;

  always_comb begin
    logic [11:0][3:0]  held_first;
    logic [11:0][4:0]  held_place;
    logic [13:0]       held_ahead;
    logic [3:0][12:0]  new_after;
    logic [3:0][3:0]   new_rank;
    logic [3:0][15:0]  new_place;

    for (int i = 0; i < 12; i++)
      held_key[i] = (merge_group == 2'd0) ? 8'hFF : list_key[i];

    // held item i ahead of new item j
    for (int i = 0; i < 12; i++) begin
      for (int j = 0; j < 4; j++)
        held_first[i][j] = held_key[i] <= {1'b0, group_key[j]};
    end

    // places of the held items: index plus the new items ahead, one-hot
    for (int i = 0; i < 12; i++) begin
      held_place[i] = 5'b00001;
      for (int j = 0; j < 4; j++) begin
        if (!held_first[i][j])
          held_place[i] = held_place[i] << 1;
      end
    end

    // places of the new items: held items ahead plus new items ahead
    for (int j = 0; j < 4; j++) begin
      held_ahead[0] = 1'b1;
      for (int i = 0; i < 12; i++)
        held_ahead[i + 1] = held_first[i][j];
      held_ahead[13] = 1'b0;
      for (int a = 0; a <= 12; a++)
        new_after[j][a] = held_ahead[a] && !held_ahead[a + 1];
      new_rank[j] = 4'b0001;
      for (int k = 0; k < 4; k++) begin
        if ((k < j && group_key[k] <= group_key[j]) || (k > j && group_key[k] < group_key[j]))
          new_rank[j] = new_rank[j] << 1;
      end
      new_place[j] = '0;
      for (int a = 0; a <= 12; a++) begin
        for (int b = 0; b < 4; b++) begin
          if (new_after[j][a] && new_rank[j][b])
            new_place[j][a + b] = 1'b1;
        end
      end
    end

    // gather
    for (int p = 0; p < 16; p++) begin
      merged_key[p] = '0;
      merged_pattern[p] = '0;
      for (int i = 0; i < 12; i++) begin
        for (int c = 0; c <= 4; c++) begin
          if (i + c == p && held_place[i][c]) begin
            merged_key[p] = merged_key[p] | held_key[i];
            merged_pattern[p] = merged_pattern[p] | list_pattern[i];
          end
        end
      end
      for (int j = 0; j < 4; j++) begin
        if (new_place[j][p]) begin
          merged_key[p] = merged_key[p] | {1'b0, group_key[j]};
          merged_pattern[p] = merged_pattern[p] | {merge_group, 2'(j)};
        end
      end
    end
  end

  logic list_clk;

  clock_gate u_gate_list (
    .clk         (clk),
    .enable      (merge_valid),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    list_key <= merged_key;
    list_pattern <= merged_pattern;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      list_done <= 1'b0;
    else
      list_done <= merge_valid && merge_group == 2'd3;
  end

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      order_pattern[r] = list_pattern[r];
      order_fail[r] = list_key[r][6];
      order_metric[r] = list_key[r][5:0];
    end
  end

  // The input stage may load the next pass's context at the end of the last merge, so the
  // selection stage gets its own copy of what it still needs.
  logic late_clk;

  clock_gate u_gate_late (
    .clk         (clk),
    .enable      (merge_valid && merge_group == 2'd3),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  always_ff @(posedge late_clk) begin
    late_position <= least_position;
    late_scale <= scale;
  end

endmodule
