// Output stage. Each finished pass leaves a record (ranked error elements, scaled weights, the
// special positions) in a queue, and the stage reads the pass back from the buffer one beat a
// cycle. The error elements of the current record step by alpha^-32 every beat, so lane k
// matches an error when the element equals alpha^k. Only this stage stalls on wb_ready, and the
// buffer holds its read data while no new read is made.
module chase_output_stage (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  record_valid,
  input  logic                  record_none,
  input  logic [4:0]            record_default,
  input  logic [15:1][4:0]      record_weight,
  input  logic [15:1]           record_candidate,
  input  logic [15:0][7:0]      record_error1,
  input  logic [15:0][7:0]      record_error2,
  input  logic [15:0]           record_valid1,
  input  logic [15:0]           record_valid2,
  input  logic [4:0][4:0]       record_special_weight,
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
    logic [4:0]            default_weight;
    logic [15:1][4:0]      weight;
    logic [15:1]           candidate;
    logic [15:0][7:0]      error1;
    logic [15:0][7:0]      error2;
    logic [15:0]           valid1;
    logic [15:0]           valid2;
    logic [4:0][4:0]       special_weight;
    logic [4:0]            special_flip;
    logic [3:0][7:0]       special_position;
  } record_t;

  record_t record_in;

  assign record_in.none = record_none;
  assign record_in.default_weight = record_default;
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
  logic       advance;
  logic       active;
  logic [2:0] next_beat;
  logic [2:0] read_slot;
  logic [1:0] pending;
  logic       available;
  logic       issue;
  logic       issue_start;
  logic [2:0] issue_beat;

  assign advance = !(wb_valid && !wb_ready);
  assign available = pending != 2'd0 || record_valid;
  assign issue = advance && (active || available);
  assign issue_start = issue && !active;
  assign issue_beat = active ? next_beat : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      next_beat <= '0;
      read_pointer <= '0;
      read_slot <= '0;
      pending <= '0;
    end else begin
      pending <= pending + 2'(record_valid) - 2'(issue_start);
      if (issue) begin
        active <= issue_beat != 3'd7;
        next_beat <= issue_beat + 3'd1;
        if (issue_start)
          read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
        if (issue_beat == 3'd7)
          read_slot <= read_slot + 3'd1;
      end
    end
  end

  assign buffer_read = issue;
  assign buffer_address = {read_slot, issue_beat};

  // Working copy of the current record. The error elements step back one beat (times
  // alpha^-32) on every issue, and the first beat takes the record being written if the
  // queue is empty.
  record_t next_record;
  record_t current;
  logic    current_clk;

  always_comb begin
    if (pending == 2'd0)
      next_record = record_in;
    else if (read_pointer == 2'd2)
      next_record = queue[2];
    else if (read_pointer == 2'd1)
      next_record = queue[1];
    else
      next_record = queue[0];
  end

  clock_gate u_gate_current (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (active) begin
      for (int r = 0; r < 16; r++) begin
        current.error1[r] <= gf_mul(current.error1[r], ALPHA_BACK);
        current.error2[r] <= gf_mul(current.error2[r], ALPHA_BACK);
      end
    end else begin
      current <= next_record;
    end
  end

  // weight stage
  logic       weigh_valid;
  logic       weigh_last;
  logic [2:0] weigh_beat;

  always_ff @(posedge clk) begin
    if (!rst_n)
      weigh_valid <= 1'b0;
    else if (advance)
      weigh_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      weigh_last <= issue_beat == 3'd7;
      weigh_beat <= issue_beat;
    end
  end

  logic [31:0][4:0]  lane_weight;
  logic [31:0]       lane_flip;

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

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      logic [7:0]  position;
      logic [15:0] hit;
      logic [15:1] differs;
      logic        special_found;
      position = {weigh_beat, 5'(k)};
      for (int r = 0; r < 16; r++) begin
        hit[r] = (current.valid1[r] && current.error1[r] == LANE_POWER[k])
              || (current.valid2[r] && current.error2[r] == LANE_POWER[k]);
      end
      for (int r = 1; r < 16; r++)
        differs[r] = current.candidate[r] && (hit[r] ^ hit[0]);

      lane_weight[k] = first_weight(differs, current.weight, current.default_weight);
      lane_flip[k] = hit[0];

      // special positions override
      special_found = 1'b0;
      for (int s = 0; s < 5; s++) begin
        logic match;
        if (s < 4)
          match = current.special_position[s] == position;
        else
          match = position == 8'd255;
        if (!special_found && match) begin
          special_found = 1'b1;
          lane_weight[k] = current.special_weight[s];
          lane_flip[k] = current.special_flip[s];
        end
      end
    end
  end

  // sum stage
  logic              sum_valid;
  logic              sum_last;
  logic              sum_none;
  logic [31:0][4:0]  sum_weight;
  logic [31:0]       sum_flip;
  logic [127:0]      sum_data;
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
    sum_none <= current.none;
    sum_weight <= lane_weight;
    sum_flip <= lane_flip;
    sum_data <= buffer_data;
  end

  // extrinsic update with saturation
  logic [127:0] updated;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      logic       sign;
      logic [2:0] magnitude;
      logic       decision;
      logic signed [6:0] value;
      logic signed [6:0] sum;
      sign = sum_data[4 * k + 3];
      magnitude = sum_data[4 * k +: 3];
      decision = sign ^ sum_flip[k];
      value = sign ? -7'(magnitude) : 7'(magnitude);
      sum = decision ? value - 7'(sum_weight[k]) : value + 7'(sum_weight[k]);
      if (sum > 7'sd7)
        sum = 7'sd7;
      if (sum < -7'sd7)
        sum = -7'sd7;
      updated[4 * k + 3] = (sum < 7'sd0) || (sum == 7'sd0 && decision);
      updated[4 * k +: 3] = (sum < 7'sd0) ? 3'(-sum) : 3'(sum);
      if (sum_none)
        updated[4 * k +: 4] = sum_data[4 * k +: 4];
    end
  end

  // output register
  logic out_clk;

  clock_gate u_gate_out (
    .clk         (clk),
    .enable      (advance && sum_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      wb_valid <= 1'b0;
    else if (advance)
      wb_valid <= sum_valid;
  end

  always_ff @(posedge out_clk) begin
    wb_last <= sum_last;
    wb_data <= updated;
  end

endmodule
