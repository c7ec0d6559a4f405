// Ingress writer. Each arriving beat is registered with its bank pair and address,
// which request the write port of both banks, and the data waits one more register
// for the write crossbar. A first beat opens the next slot, sets its valid bit, flips
// its generation bit and notes whether the slot held a block, which then leaves
// through the egress reader in the same cycles. The slot being filled and its next
// beat tell the write-back guard which words of the leaving block egress has read.
module window_ingress (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  ing_valid,
  input  logic                  ing_first,
  input  logic [127:0]          ing_data,

  // write request and the data behind it
  output logic [7:0]            ingress_pair,
  output logic [5:0]            ingress_addr,
  output logic [1:0][63:0]      ingress_word,

  // the same words of the leaving block
  output logic [7:0]            egress_pair,
  output logic [5:0]            egress_addr,
  output logic                  egress_beat,
  output logic                  egress_first,

  output logic [7:0]            slot_valid,
  output logic [7:0]            slot_generation,
  output logic [7:0]            slot_opened,
  output logic [7:0]            filling_slot,
  output logic [5:0]            filling_beat
);

  logic                  block_open;
  logic [2:0]            slot;
  logic [7:0]            slot_hot;
  logic [5:0]            next_beat;
  logic                  leaving_valid;

  logic                  accept;
  logic [7:0]            open_hot;
  logic                  open_leaving;
  logic                  beat_leaving;
  logic [2:0]            beat_slot;
  logic [5:0]            beat_index;
  logic [6:0]            beat_word;

  logic                  beat_first_q;
  logic                  beat_leaving_q;
  logic [127:0]          beat_data_q;
  logic                  word_gated_clk;
  logic                  resetting;
  logic                  first_clk;

  // Everything that a first beat changes is prepared from registers, so that
  // the port's signals only choose between ready values on their way to flops.
  assign open_hot = {slot_hot[6:0], slot_hot[7]};
  assign open_leaving = |(slot_valid & open_hot);
  assign accept = ing_valid & (ing_first | block_open);
  assign beat_slot = ing_first ? slot + 3'd1 : slot;
  assign beat_index = ing_first ? 6'd0 : next_beat;
  assign beat_leaving = ing_first ? open_leaving : leaving_valid;
  assign beat_word = fec_map_pkg::ingress_word(beat_index, 1'b0);

  // block framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_open <= 1'b0;
      slot <= 3'd7;
      next_beat <= 6'd0;
      leaving_valid <= 1'b0;
    end else if (accept) begin
      block_open <= ing_first | (next_beat != 6'd63);
      slot <= beat_slot;
      next_beat <= beat_index + 6'd1;
      leaving_valid <= beat_leaving;
    end
  end

  // Registered reset for the gate enables, since rst_n arrives too late for them.
  // The slot bits are reset a cycle late only when no first beat comes.
  always_ff @(posedge clk) begin
    resetting <= !rst_n;
  end

  // slot valid bits, changed by first beats only
  clock_gate u_first_gate (
    .clk         (clk),
    .enable      ((ing_valid & ing_first) | resetting),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (!rst_n) begin
      slot_hot <= 8'h80;
      slot_valid <= 8'd0;
      slot_generation <= 8'd0;
    end else if (accept & ing_first) begin
      slot_hot <= open_hot;
      slot_valid <= slot_valid | open_hot;
      slot_generation <= slot_generation ^ open_hot;
    end
  end

  // request stage, the two words of a beat in bank pair (beat mod 8)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_pair <= 8'd0;
      beat_first_q <= 1'b0;
      beat_leaving_q <= 1'b0;
    end else begin
      ingress_pair <= accept ? 8'd1 << beat_index[2:0] : 8'd0;
      beat_first_q <= accept & ing_first;
      beat_leaving_q <= accept & beat_leaving;
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      ingress_addr <= {beat_slot, fec_map_pkg::word_offset(beat_word)};
  end

  // The data pins are taken in every cycle and only accepted beats are used.
  // A clock gate here would need its enable from the pins early in the cycle.
  always_ff @(posedge clk) begin
    beat_data_q <= ing_data;
  end

  // crossbar stage, aligned with the write grant
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (|ingress_pair),
    .test_enable (scan_en),
    .gated_clk   (word_gated_clk)
  );

  always_ff @(posedge word_gated_clk) begin
    ingress_word[0] <= beat_data_q[63:0];
    ingress_word[1] <= beat_data_q[127:64];
  end

  // egress reads the leaving block in the same cycle as these requests
  assign egress_pair = beat_leaving_q ? ingress_pair : 8'd0;
  assign egress_addr = ingress_addr;
  assign egress_beat = beat_leaving_q;
  assign egress_first = beat_first_q & beat_leaving_q;

  // Slot taken in this cycle, and the open slot with its next beat. Egress has
  // requested beats 0 to filling_beat - 1 of the block leaving the open slot.
  assign slot_opened = beat_first_q ? slot_hot : 8'd0;
  assign filling_slot = block_open ? slot_hot : 8'd0;
  assign filling_beat = next_beat;

endmodule
