// Output stage. Each finished pass leaves a record (ranked error elements, weights, the special
// positions) in a queue, and the stage reads the pass back from the buffer one beat a cycle,
// scaling the special positions' weights when a pass starts. When a beat is issued, its error
// elements are matched against the 32 lane elements alpha^k into a register and step by
// alpha^-32 for the next beat. A skid register behind the output register takes the beat that is
// on its way when wb_ready falls, so the earlier stages and the buffer read stall on registers.
module chase_output_stage (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  record_valid,
  input  logic                  record_none,
  input  logic [3:0]            record_scale,
  input  logic [15:1][4:0]      record_weight,
  input  logic [15:1]           record_candidate,
  input  logic [15:0][7:0]      record_error1,
  input  logic [15:0][7:0]      record_error2,
  input  logic [15:0]           record_valid1,
  input  logic [15:0]           record_valid2,
  input  logic [4:0][3:0]       record_special_weight,
  input  logic [4:0]            record_special_flip,
  input  logic [3:0][7:0]       record_special_position,

  output logic                  buffer_read,
  output logic [5:0]            buffer_address,
  input  logic [127:0]          buffer_data,

  output logic                  wb_valid,
  output logic                  wb_last,
  output logic [127:0]          wb_data,
  input  logic                  wb_ready
);

  import chase_gf_pkg::*;

  typedef struct packed {
    logic                  none;
    logic [3:0]            scale;
    logic [15:1][4:0]      weight;
    logic [15:1]           candidate;
    logic [15:0][7:0]      error1;
    logic [15:0][7:0]      error2;
    logic [15:0]           valid1;
    logic [15:0]           valid2;
    logic [4:0][3:0]       special_weight;
    logic [4:0]            special_flip;
    logic [3:0][7:0]       special_position;
  } record_t;

  typedef struct packed {
    logic                  none;
    logic [4:0]            default_weight;
    logic [15:1][4:0]      weight;
    logic [15:1]           candidate;
    logic [15:0]           valid1;
    logic [15:0]           valid2;
    logic [4:0][4:0]       special_weight;
    logic [4:0]            special_flip;
    logic [3:0][7:0]       special_position;
  } working_t;

  record_t record_in;

  assign record_in.none = record_none;
  assign record_in.scale = record_scale;
  assign record_in.weight = record_weight;
  assign record_in.candidate = record_candidate;
  assign record_in.error1 = record_error1;
  assign record_in.error2 = record_error2;
  assign record_in.valid1 = record_valid1;
  assign record_in.valid2 = record_valid2;
  assign record_in.special_weight = record_special_weight;
  assign record_in.special_flip = record_special_flip;
  assign record_in.special_position = record_special_position;

  // Record queue. A record leaves the queue when its first beat is issued and the stage works
  // from its own copy, so three entries cover the four passes that can be inside the decoder.
  record_t [2:0] queue;
  logic [1:0]    write_pointer;
  logic [1:0]    read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_pointer <= '0;
    else if (record_valid)
      write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
  end

  for (genvar i = 0; i < 3; i++) begin : g_queue
    logic    queue_clk;
    record_t stored;

    clock_gate u_gate_queue (
      .clk         (clk),
      .enable      (record_valid && write_pointer == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      stored <= record_in;
    end

    assign queue[i] = stored;
  end

  // beat issue
  logic       skid_valid;
  logic       advance;
  logic       active;
  logic [4:0] active_copy;
  logic [2:0] next_beat;
  logic [2:0] read_slot;
  logic [1:0] pending;
  logic       can_issue;
  logic       can_start;
  logic       issue;
  logic       issue_start;
  logic [2:0] issue_beat;
  logic [1:0] pending_hold;
  logic [1:0] pending_taken;

  assign advance = !skid_valid;
  assign can_start = !active && pending != 2'd0;
  assign can_issue = active || pending != 2'd0;
  assign issue = advance && can_issue;
  assign issue_start = advance && can_start;
  assign issue_beat = active ? next_beat : 3'd0;
  assign pending_hold = pending + 2'(record_valid);
  assign pending_taken = pending_hold - 2'd1;

  // Copies of active select the working copy's next value, four for the ranks' error elements
  // and one for the rest, which spreads a load of some 450 bits.
  always_ff @(posedge clk) begin
    if (!rst_n)
      active_copy <= '0;
    else if (issue)
      active_copy <= {5{issue_beat != 3'd7}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      next_beat <= '0;
      read_pointer <= '0;
      read_slot <= '0;
      pending <= '0;
    end else begin
      pending <= issue_start ? pending_taken : pending_hold;
      if (issue) begin
        active <= issue_beat != 3'd7;
        next_beat <= issue_beat + 3'd1;
        read_slot <= (issue_beat == 3'd7) ? read_slot + 3'd1 : read_slot;
      end
      if (issue_start)
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
    end
  end

  assign buffer_read = issue;
  assign buffer_address = {read_slot, issue_beat};

  // Working copy of the current record, loaded when a pass starts. Its error elements step back
  // one beat (times alpha^-32) on every issue, and the lane matches of the beat being issued.
  record_t             next_record;
  working_t            started;
  working_t            current;
  logic [15:0][7:0]    current_error1;
  logic [15:0][7:0]    current_error2;
  logic [15:0][7:0]    next_error1;
  logic [15:0][7:0]    next_error2;
  logic [15:0]         next_valid1;
  logic [15:0]         next_valid2;
  logic [15:0][31:0]   next_hit;
  logic [15:0][31:0]   hit;
  logic                current_clk;
  logic                record_clk;

  always_comb begin
    if (read_pointer == 2'd2)
      next_record = queue[2];
    else if (read_pointer == 2'd1)
      next_record = queue[1];
    else
      next_record = queue[0];
  end

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      if (active_copy[r / 4]) begin
        next_error1[r] = gf_mul(current_error1[r], ALPHA_BACK);
        next_error2[r] = gf_mul(current_error2[r], ALPHA_BACK);
        next_valid1[r] = current.valid1[r];
        next_valid2[r] = current.valid2[r];
      end else begin
        next_error1[r] = next_record.error1[r];
        next_error2[r] = next_record.error2[r];
        next_valid1[r] = next_record.valid1[r];
        next_valid2[r] = next_record.valid2[r];
      end
      for (int k = 0; k < 32; k++) begin
        next_hit[r][k] = (next_valid1[r] && next_error1[r] == LANE_POWER[k])
                      || (next_valid2[r] && next_error2[r] == LANE_POWER[k]);
      end
    end
  end

  clock_gate u_gate_current (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  clock_gate u_gate_record (
    .clk         (clk),
    .enable      (issue && !active_copy[4]),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  function automatic logic [4:0] scaled(logic [3:0] weight, logic [3:0] factor);
    return 5'((8'(weight) * 8'(factor)) >> 3);
  endfunction

  always_comb begin
    started.none = next_record.none;
    started.default_weight = scaled(4'd15, next_record.scale);
    started.weight = next_record.weight;
    started.candidate = next_record.candidate;
    started.valid1 = next_record.valid1;
    started.valid2 = next_record.valid2;
    for (int s = 0; s < 5; s++)
      started.special_weight[s] = scaled(next_record.special_weight[s], next_record.scale);
    started.special_flip = next_record.special_flip;
    started.special_position = next_record.special_position;
  end

  always_ff @(posedge record_clk) begin
    current <= started;
  end

  always_ff @(posedge current_clk) begin
    current_error1 <= next_error1;
    current_error2 <= next_error2;
    hit <= next_hit;
  end

  // weight stage
  logic       weigh_valid;
  logic       weigh_last;
  logic [2:0] weigh_beat;

  always_ff @(posedge clk) begin
    if (!rst_n)
      weigh_valid <= 1'b0;
    else if (advance)
      weigh_valid <= can_issue;
  end

  always_ff @(posedge current_clk) begin
    weigh_last <= issue_beat == 3'd7;
    weigh_beat <= issue_beat;
  end

  // weight of the first later rank that differs, as a tree of pairs with the fallback last
  function automatic logic [4:0] first_weight(logic [15:1] differs, logic [15:1][4:0] weight,
                                              logic [4:0] fallback);
    logic [4:0][15:0]      found;
    logic [4:0][15:0][4:0] value;
    found = '0;
    value = '0;
    for (int r = 1; r < 16; r++) begin
      found[0][r - 1] = differs[r];
      value[0][r - 1] = weight[r];
    end
    found[0][15] = 1'b1;
    value[0][15] = fallback;
    for (int level = 1; level < 5; level++) begin
      for (int n = 0; n < (16 >> level); n++) begin
        found[level][n] = found[level - 1][2 * n] | found[level - 1][2 * n + 1];
        value[level][n] = found[level - 1][2 * n] ? value[level - 1][2 * n] : value[level - 1][2 * n + 1];
      end
    end
    return value[4][0];
  endfunction

  // Lane weights and flips, and from them the signed offset that the sum stage adds to the
  // weight. The special positions are settled from registers alone and override the lane at the
  // last gate. A pass without a candidate gets no flip and no weight, so its values pass unchanged.
  logic [31:0][4:0]  lane_weight;
  logic [31:0]       lane_flip;
  logic [31:0]       lane_sign;
  logic [31:0][3:0]  lane_offset;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      logic [7:0]  position;
      logic [15:1] differs;
      logic        special_found;
      logic [4:0]  special_weight;
      logic        special_flip;
      logic [4:0]  found_weight;
      logic [2:0]  magnitude;
      position = {weigh_beat, 5'(k)};

      // special positions, the first match wins
      special_found = 1'b0;
      special_weight = '0;
      special_flip = 1'b0;
      for (int s = 0; s < 5; s++) begin
        logic match;
        if (s < 4)
          match = current.special_position[s] == position;
        else
          match = position == 8'd255;
        if (!special_found && match) begin
          special_found = 1'b1;
          special_weight = current.special_weight[s];
          special_flip = current.special_flip[s];
        end
      end

      for (int r = 1; r < 16; r++)
        differs[r] = current.candidate[r] && (hit[r][k] ^ hit[0][k]);
      found_weight = first_weight(differs, current.weight, current.default_weight);

      lane_weight[k] = special_found ? special_weight : found_weight;
      lane_flip[k] = special_found ? special_flip : hit[0][k];
      if (current.none) begin
        lane_weight[k] = '0;
        lane_flip[k] = 1'b0;
      end

      magnitude = buffer_data[4 * k +: 3];
      lane_sign[k] = buffer_data[4 * k + 3] ^ lane_flip[k];
      lane_offset[k] = lane_flip[k] ? -{1'b0, magnitude} : {1'b0, magnitude};
    end
  end

  // sum stage
  logic              sum_valid;
  logic              sum_last;
  logic [31:0][4:0]  sum_weight;
  logic [31:0]       sum_sign;
  logic [31:0][3:0]  sum_offset;
  logic              sum_clk;

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (advance && weigh_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else if (advance)
      sum_valid <= weigh_valid;
  end

  always_ff @(posedge sum_clk) begin
    sum_last <= weigh_last;
    sum_weight <= lane_weight;
    sum_sign <= lane_sign;
    sum_offset <= lane_offset;
  end

  // Extrinsic update with saturation, in the frame of the decision: the weight plus the
  // channel magnitude, signed negative where the decision flips the hard decision. A negative
  // sum flips the output sign back.
  logic [127:0] updated;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      logic signed [6:0] sum;
      logic              negative;
      sum = signed'(7'(sum_weight[k])) + 7'(signed'(sum_offset[k]));
      negative = sum < 7'sd0;
      updated[4 * k + 3] = sum_sign[k] ^ negative;
      if (negative)
        updated[4 * k +: 3] = 3'(-sum);
      else if (sum > 7'sd7)
        updated[4 * k +: 3] = 3'd7;
      else
        updated[4 * k +: 3] = 3'(sum);
    end
  end

  // Output and skid registers. A beat that leaves the sum stage while the output register is
  // held goes to the skid register, which stops the stages before it from the next cycle on.
  logic         output_load;
  logic         arrival;
  logic         skid_last;
  logic [127:0] skid_data;
  logic         out_clk;
  logic         skid_clk;

  assign output_load = !wb_valid || wb_ready;
  assign arrival = advance && sum_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_load)
        wb_valid <= skid_valid || arrival;
      skid_valid <= skid_valid ? !output_load : arrival && !output_load;
    end
  end

  clock_gate u_gate_out (
    .clk         (clk),
    .enable      (output_load && (skid_valid || arrival)),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    wb_last <= skid_valid ? skid_last : sum_last;
    wb_data <= skid_valid ? skid_data : updated;
  end

  clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (arrival && !output_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_last <= sum_last;
    skid_data <= updated;
  end

endmodule
