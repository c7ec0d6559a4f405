// Input stage of the Chase decoder. While the 8 beats of a pass arrive we write them to the
// soft-value buffer, fold the hard decisions into S1, S3 and the overall parity, and keep a flop
// copy of the 256 magnitudes for the pattern unit's lookups.
// The four least reliable positions come out of a three-stage sorting pipeline: each beat is
// sorted in groups of four lanes, merged four lists at a time down to two, and both merged into
// the running list.
module chase_input_stage (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic                                   rd_valid,
  input  logic                                   rd_last,
  input  logic [3:0]                             rd_scale,
  input  logic [127:0]                           rd_data,

  output logic                                   buffer_write,
  output logic [5:0]                             buffer_address,
  output logic [127:0]                           buffer_data,

  output logic                                   context_write,
  output logic                                   pass_start,
  output logic [7:0]                             syndrome1,
  output logic [7:0]                             syndrome3,
  output logic                                   parity,
  output logic [2:0]                             parity_magnitude,
  output logic [3:0]                             scale,
  output logic [3:0][7:0]                        least_position,
  output logic [3:0][2:0]                        least_magnitude,
  output logic [3:0][7:0]                        least_element,
  output logic [3:0][7:0]                        least_cube,
  output logic [3:0]                             least_parity,
  output logic [1:0][7:0]                        settled_element,
  output logic [255:0][2:0]                      element_magnitude
);

  import chase_gf_pkg::*;

  // Input register. The beat and slot numbers count the registered beats, so that the input
  // pins drive only the input register and its clock gate.
  logic         in_valid;
  logic         in_last;
  logic         in_first;
  logic [2:0]   in_beat;
  logic [2:0]   in_slot;
  logic [3:0]   in_scale;
  logic [127:0] in_data;
  logic         in_clk;

  clock_gate u_gate_in (
    .clk         (clk),
    .enable      (rd_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_beat <= '0;
      in_slot <= '0;
    end else begin
      in_valid <= rd_valid;
      if (in_valid) begin
        in_beat <= in_last ? 3'd0 : in_beat + 3'd1;
        if (in_last)
          in_slot <= in_slot + 3'd1;
      end
    end
  end

  assign in_first = in_beat == 3'd0;

  always_ff @(posedge in_clk) begin
    in_last <= rd_last;
    in_scale <= rd_scale;
    in_data <= rd_data;
  end

  // buffer write
  assign buffer_write = in_valid;
  assign buffer_address = {in_slot, in_beat};
  assign buffer_data = in_data;

  logic [31:0]      in_sign;
  logic [31:0][2:0] in_magnitude;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      in_sign[k] = in_data[4 * k + 3];
      in_magnitude[k] = in_data[4 * k +: 3];
    end
  end

  // syndromes and parity, beat sums of each half first
  logic [1:0][7:0] beat_sum1;
  logic [1:0][7:0] beat_sum3;
  logic [1:0]      beat_parity;
  logic            fold_valid;
  logic            fold_first;
  logic            fold_last;
  logic [1:0][7:0] fold_half1;
  logic [1:0][7:0] fold_half3;
  logic [1:0]      fold_half_parity;
  logic [2:0]      fold_magnitude;
  logic [3:0]      fold_scale;

  // position 255 (last lane of the last beat) is the overall parity and stays out of S1 and S3
  always_comb begin
    beat_sum1 = '0;
    beat_sum3 = '0;
    beat_parity = '0;
    for (int k = 0; k < 32; k++) begin
      if (in_sign[k] && !(k == 31 && in_last)) begin
        beat_sum1[k / 16] = beat_sum1[k / 16] ^ LANE_POWER[k];
        beat_sum3[k / 16] = beat_sum3[k / 16] ^ LANE_POWER3[k];
      end
      beat_parity[k / 16] = beat_parity[k / 16] ^ in_sign[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fold_valid <= 1'b0;
    else
      fold_valid <= in_valid;
  end

  logic fold_clk;

  clock_gate u_gate_fold (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    fold_first <= in_first;
    fold_last <= in_last;
    fold_half1 <= beat_sum1;
    fold_half3 <= beat_sum3;
    fold_half_parity <= beat_parity;
    fold_magnitude <= in_magnitude[31];
    fold_scale <= in_scale;
  end

  logic [7:0] fold_sum1;
  logic [7:0] fold_sum3;
  logic       fold_parity;

  assign fold_sum1 = fold_half1[0] ^ fold_half1[1];
  assign fold_sum3 = fold_half3[0] ^ fold_half3[1];
  assign fold_parity = ^fold_half_parity;

  // Horner steps of alpha^-32 per beat, so the last beat is scaled back by alpha^224
  logic [7:0] sum1;
  logic [7:0] sum3;
  logic       parity_sum;
  logic       parity_next;

  assign parity_next = fold_first ? fold_parity : parity_sum ^ fold_parity;

  logic       sum_clk;

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (fold_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum1 <= fold_first ? fold_sum1 : gf_mul(sum1, ALPHA_STEP1) ^ fold_sum1;
    sum3 <= fold_first ? fold_sum3 : gf_mul(sum3, ALPHA_STEP3) ^ fold_sum3;
    parity_sum <= parity_next;
  end

  // Syndrome context, held until the last beat of the next pass. The lookup bank below loads
  // on the same clock.
  logic       first_parity;
  logic [2:0] first_parity_magnitude;
  logic [3:0] first_scale;
  logic       last_clk;

  clock_gate u_gate_last (
    .clk         (clk),
    .enable      (fold_valid && fold_last),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    syndrome1 <= gf_mul(sum1, ALPHA_LAST1) ^ gf_mul(fold_sum1, ALPHA_BEAT1);
    syndrome3 <= gf_mul(sum3, ALPHA_LAST3) ^ gf_mul(fold_sum3, ALPHA_BEAT3);
    first_parity <= parity_next;
    first_parity_magnitude <= fold_magnitude;
    first_scale <= fold_scale;
  end

  // Magnitude copy: the beats fill the write bank, which is copied whole into the lookup bank
  // one cycle after the last beat. The pattern unit reads the lookup bank until 10 cycles after
  // the last beat, and the next pass copies at 10 cycles at the earliest, so one copy suffices.
  logic [7:0][95:0] write_bank;
  logic [7:0][95:0] lookup_bank;

  for (genvar beat = 0; beat < 8; beat++) begin : g_beat
    logic        bank_clk;
    logic [95:0] stored;

    clock_gate u_gate_bank (
      .clk         (clk),
      .enable      (in_valid && in_beat == 3'(beat)),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      stored <= in_magnitude;
    end

    assign write_bank[beat] = stored;
  end

  always_ff @(posedge last_clk) begin
    lookup_bank <= write_bank;
  end

  // least reliable positions, stage 1: sort groups of four lanes
  logic             sort1_valid;
  logic             sort1_first;
  logic             sort1_last;
  logic [2:0]       sort1_beat;
  logic [7:0][3:0][2:0] sort1_key;
  logic [7:0][3:0][2:0] sort1_own_key;
  logic [7:0][3:0][1:0] sort1_lane;
  logic [7:0][3:0][4:0] sort1_full_lane;
  logic [7:0][3:0][2:0] group_key;
  logic [7:0][3:0][1:0] group_lane;
  logic             sort_clk;

  for (genvar g = 0; g < 8; g++) begin : g_group
    logic [3:0][2:0] lane_key;
    logic [3:0][1:0] lane_index;

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        lane_key[i] = in_magnitude[4 * g + i];
        lane_index[i] = 2'(i);
      end
    end

    chase_merge_lists #(.LISTS(4), .ITEMS(1), .KEY_BITS(3), .DATA_BITS(2)) u_group (
      .in_key     (lane_key),
      .in_own_key (lane_key),
      .in_data    (lane_index),
      .out_key    (group_key[g]),
      .out_data   (group_lane[g])
    );
  end

  clock_gate u_gate_sort (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (sort_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      sort1_valid <= 1'b0;
    else
      sort1_valid <= in_valid;
  end

  always_ff @(posedge sort_clk) begin
    sort1_first <= in_first;
    sort1_last <= in_last;
    sort1_beat <= in_beat;
    sort1_key <= group_key;
    sort1_own_key <= group_key;
    sort1_lane <= group_lane;
  end

  // Stage 2: eight lists down to two, lanes within a group get the group number back. Each key
  // register has a copy for the comparisons on its own side, which halves its load.
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      for (int i = 0; i < 4; i++)
        sort1_full_lane[g][i] = {3'(g), sort1_lane[g][i]};
    end
  end

  logic [1:0][3:0][2:0] half_key;
  logic [1:0][3:0][4:0] half_lane;
  logic                 sort2_valid;
  logic                 sort2_first;
  logic                 sort2_last;
  logic [2:0]           sort2_beat;
  logic [1:0][3:0][2:0] sort2_key;
  logic [1:0][3:0][2:0] sort2_own_key;
  logic [1:0][3:0][3:0] sort2_lane;
  logic [1:0][2:0]      sort2_table_beat;
  logic [1:0][3:0][3:0] sort2_table_lane;

  for (genvar h = 0; h < 2; h++) begin : g_half
    chase_merge_lists #(.LISTS(4), .ITEMS(4), .KEY_BITS(3), .DATA_BITS(5)) u_half (
      .in_key     (sort1_key[4 * h +: 4]),
      .in_own_key (sort1_own_key[4 * h +: 4]),
      .in_data    (sort1_full_lane[4 * h +: 4]),
      .out_key    (half_key[h]),
      .out_data   (half_lane[h])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sort2_valid <= 1'b0;
    else
      sort2_valid <= sort1_valid;
  end

  logic sort2_clk;

  clock_gate u_gate_sort2 (
    .clk         (clk),
    .enable      (sort1_valid),
    .test_enable (scan_en),
    .gated_clk   (sort2_clk)
  );

  always_ff @(posedge sort2_clk) begin
    sort2_first <= sort1_first;
    sort2_last <= sort1_last;
    sort2_beat <= sort1_beat;
    sort2_key <= half_key;
    sort2_own_key <= half_key;
    for (int h = 0; h < 2; h++) begin
      sort2_table_beat[h] <= sort1_beat;
      for (int i = 0; i < 4; i++) begin
        sort2_lane[h][i] <= half_lane[h][i][3:0];
        sort2_table_lane[h][i] <= half_lane[h][i][3:0];
      end
    end
  end

  // Stage 3: merge into the running list. Each candidate carries its position, its element
  // alpha^position and the cube of that element, with zeros for position 255, so that the pattern
  // unit reads the flips of S1 and S3 straight from registers. The tables read their own copies
  // of the beat and lane registers.
  logic [1:0][3:0][24:0] candidate;
  logic [3:0][2:0]       running_key;
  logic [3:0][2:0]       running_own_key;
  logic [3:0][24:0]      running_item;
  logic [3:0][3:0]       merged_key;
  logic [3:0][24:0]      merged_item;
  logic [3:0][3:0]       carried_key;
  logic [3:0][3:0]       carried_own_key;
  logic [1:0][3:0][3:0]  beat_key;
  logic [1:0][3:0][3:0]  beat_own_key;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < 4; i++) begin
        logic [7:0] position;
        logic [7:0] table_position;
        position = {sort2_beat, 1'(h), sort2_lane[h][i]};
        table_position = {sort2_table_beat[h], 1'(h), sort2_table_lane[h][i]};
        beat_key[h][i] = {1'b0, sort2_key[h][i]};
        beat_own_key[h][i] = {1'b0, sort2_own_key[h][i]};
        candidate[h][i] = {position == 8'd255, position,
                           POSITION_POWER[table_position], POSITION_CUBE[table_position]};
      end
    end
    for (int i = 0; i < 4; i++) begin
      carried_key[i] = sort2_first ? 4'hF : {1'b0, running_key[i]};
      carried_own_key[i] = sort2_first ? 4'hF : {1'b0, running_own_key[i]};
    end
  end

  chase_merge_lists #(.LISTS(3), .ITEMS(4), .KEY_BITS(4), .DATA_BITS(25)) u_running (
    .in_key     ({beat_key[1], beat_key[0], carried_key}),
    .in_own_key ({beat_own_key[1], beat_own_key[0], carried_own_key}),
    .in_data    ({candidate[1], candidate[0], running_item}),
    .out_key    (merged_key),
    .out_data   (merged_item)
  );

  logic running_clk;

  clock_gate u_gate_running (
    .clk         (clk),
    .enable      (sort2_valid),
    .test_enable (scan_en),
    .gated_clk   (running_clk)
  );

  always_ff @(posedge running_clk) begin
    for (int i = 0; i < 4; i++) begin
      running_key[i] <= merged_key[i][2:0];
      running_own_key[i] <= merged_key[i][2:0];
    end
    running_item <= merged_item;
  end

  // pass context for the pattern unit
  logic context_clk;

  clock_gate u_gate_context (
    .clk         (clk),
    .enable      (context_write),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  assign context_write = sort2_valid && sort2_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pass_start <= 1'b0;
    else
      pass_start <= context_write;
  end

  always_comb begin
    for (int i = 0; i < 2; i++)
      settled_element[i] = merged_item[i][15:8];
  end

  always_ff @(posedge context_clk) begin
    for (int i = 0; i < 4; i++) begin
      least_parity[i] <= merged_item[i][24];
      least_position[i] <= merged_item[i][23:16];
      least_magnitude[i] <= merged_key[i][2:0];
      least_element[i] <= merged_item[i][15:8];
      least_cube[i] <= merged_item[i][7:0];
    end
    parity <= first_parity;
    parity_magnitude <= first_parity_magnitude;
    scale <= first_scale;
  end

  // magnitudes by element alpha^position for the lookups
  always_comb begin
    element_magnitude[0] = 3'd0;
    for (int e = 1; e < 256; e++)
      element_magnitude[e] = lookup_bank[LOG[e][7:5]][3 * LOG[e][4:0] +: 3];
  end

endmodule
