// Word-conflict check and issue stage of the dispatcher.
// Candidates arrive in schedule order with the codeword that shares each of
// their 16 words, and the mask stage turns these into a 128-bit mask over the
// window's codewords.
// The head stage holds one candidate with a registered conflict flag, computed
// from the busy bits a cycle ahead (with the pass issued in that cycle folded
// in), and issues it to the chosen port when the flag is clear and the port has
// room. A candidate whose slot or older slot takes a new block on its way is
// marked, and the head skips it. Busy bits are set at issue and cleared by the
// tracker's clear mask, which already counts in the cycle it arrives.
module top_pass_check #(
  parameter int TAG_BITS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // candidates in schedule order
  input  logic                candidate_valid,
  input  logic [6:0]          candidate_codeword,
  input  logic [15:0][6:0]    candidate_neighbours,
  input  logic [TAG_BITS-1:0] candidate_tag,
  input  logic [2:0]          candidate_older,
  input  logic                candidate_reused,
  output logic                candidate_ready,

  // slot taken by an arriving block in this cycle
  input  logic                taken_valid,
  input  logic [2:0]          taken_slot,

  // head and its outcome
  output logic [6:0]          head_codeword,
  output logic [TAG_BITS-1:0] head_tag,
  input  logic                head_expired,
  input  logic                port_available,
  output logic                head_ready,
  output logic                issue,
  output logic                skip,

  // busy bits released by completions in this cycle
  input  logic [127:0]        clear_mask
);

  // mask stage
  logic                mask_valid;
  logic [6:0]          mask_codeword;
  logic [2:0]          mask_older;
  logic [TAG_BITS-1:0] mask_tag;
  logic                mask_reused;
  logic [127:0]        mask;
  logic                mask_advance;
  logic [127:0]        mask_next;

  // head stage
  logic                head_valid;
  logic [127:0]        head_mask;
  logic [2:0]          head_older;
  logic                head_conflict;
  logic                head_reused;
  logic                head_advance;

  always_comb begin
    mask_next = '0;
    mask_next[candidate_codeword] = 1'b1;
    for (int k = 0; k < 16; k++) begin
      mask_next[candidate_neighbours[k]] = 1'b1;
    end
  end

  assign head_advance    = issue | skip | ~head_valid;
  assign mask_advance    = head_advance | ~mask_valid;
  assign candidate_ready = mask_advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_valid <= 1'b0;
    end else if (mask_advance) begin
      mask_valid <= candidate_valid;
    end
  end

  logic mask_load;
  logic mask_clk;

  assign mask_load = mask_advance & candidate_valid;

  clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (mask_load),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    mask_codeword <= candidate_codeword;
    mask_older    <= candidate_older;
    mask_tag      <= candidate_tag;
    mask          <= mask_next;
  end

  // slots taken since the step was judged
  logic mask_taken;
  logic head_taken;

  assign mask_taken = taken_valid & ((taken_slot == mask_codeword[6:4]) | (taken_slot == mask_older));
  assign head_taken = taken_valid & ((taken_slot == head_codeword[6:4]) | (taken_slot == head_older));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_reused <= 1'b0;
    end else if (mask_advance) begin
      mask_reused <= candidate_reused;
    end else begin
      mask_reused <= mask_reused | mask_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_reused <= 1'b0;
    end else if (head_advance) begin
      head_reused <= mask_reused | mask_taken;
    end else begin
      head_reused <= head_reused | head_taken;
    end
  end

  // conflict of the candidate entering the head, and of a waiting head
  logic mask_busy;
  logic mask_hits_head;
  logic head_busy;

  // cleared bits count at once, set bits a cycle later through mask_hits_head
  assign mask_busy      = |(busy & ~clear_mask & mask);
  assign mask_hits_head = mask[head_codeword];
  assign head_busy      = |(busy & ~clear_mask & head_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      head_conflict <= 1'b0;
    end else if (head_advance) begin
      head_valid    <= mask_valid;
      head_conflict <= mask_busy | (issue & mask_hits_head);
    end else begin
      head_conflict <= head_busy;
    end
  end

  logic head_load;
  logic head_clk;

  assign head_load = head_advance & mask_valid;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // The head's group of eight busy bits is decoded as the head loads, which
  // keeps the codeword compare off the busy gates' enables.
  logic [15:0] head_group;

  always_ff @(posedge head_clk) begin
    head_codeword <= mask_codeword;
    head_group    <= 16'd1 << mask_codeword[6:3];
    head_older    <= mask_older;
    head_tag      <= mask_tag;
    head_mask     <= mask;
  end

  // issue or give up
  assign head_ready = head_valid & ~head_conflict;
  assign issue      = head_ready & ~head_expired & ~head_reused & port_available;
  assign skip       = head_valid & (head_expired | head_reused);

  logic [127:0] busy;
  logic [127:0] set_mask;

  always_comb begin
    set_mask = '0;
    set_mask[head_codeword] = issue;
  end

  // Busy bits in groups of eight codewords, each clocked when the head may set
  // one of them or a completion clears one. The set side takes head_ready
  // rather than issue, whose deadline compare and port choice come too late
  // for a gate enable.
  for (genvar group = 0; group < 16; group++) begin : g_busy
    logic busy_load;
    logic busy_clk;

    assign busy_load = (head_ready & head_group[group])
                     | (clear_mask[8 * group +: 8] != '0)
                     | ~rst_n;

    clock_gate u_busy_gate (
      .clk         (clk),
      .enable      (busy_load),
      .test_enable (scan_en),
      .gated_clk   (busy_clk)
    );

    logic [7:0] busy_q;

    always_ff @(posedge busy_clk) begin
      if (!rst_n) begin
        busy_q <= '0;
      end else begin
        busy_q <= (busy_q | set_mask[8 * group +: 8]) & ~clear_mask[8 * group +: 8];
      end
    end

    assign busy[8 * group +: 8] = busy_q;
  end

endmodule
