// Pass dispatcher.
// Each block interval has 16 steps, one every four accepted beats, and each step
// has three staircase and three OFEC schedule entries. All six are judged when
// the step begins, against the settings that each block latched at its first
// beat, and the step's passes are queued as one record. A codeword whose older
// block has not arrived since the reset gets no pass, because its decoder would
// read 128 values of magnitude zero and could spoil its own row. A walker takes the
// passes from the records in schedule order into the conflict stage, which
// issues each to the next free window port. A pass not issued 32 beats after its
// step began, or whose slots took a new block since, is skipped and counted, as
// are the passes of steps that a short block never reached.
module top_dispatcher (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // accepted ingress beats and the settings in force
  input  logic                 beat_valid,
  input  logic                 beat_first,
  input  logic [5:0]           beat_index,
  input  logic                 block_short,
  input  logic [6:0]           short_length,
  input  logic                 setting_mode,
  input  logic [2:0]           setting_passes,
  input  logic [3:0]           setting_scale,

  // window ports
  input  logic [7:0]           pass_start,
  input  logic [7:0]           pass_done,
  output logic                 command_valid,
  output logic [2:0]           command_port,
  output logic [2:0]           command_slot,
  output logic [3:0]           command_row,
  output logic                 command_mode,
  output logic [3:0]           command_scale,

  // status
  output logic                 leaving_mode,
  output logic [2:0]           leaving_passes,
  output logic [3:0]           leaving_scale,
  output logic [15:0]          skipped_count,
  output logic [15:0]          withheld_count,
  output logic [7:0][6:0]      port_passes
);

  localparam int CUTOFF    = fec_map_pkg::SKIP_CUTOFF_BEATS;
  localparam int RECORDS   = 16;
  localparam int TAG_BITS  = 13;

  // settings latched by each block at its first beat
  logic [7:0]      slot_valid;
  logic [7:0]      slot_mode;
  logic [7:0][2:0] slot_passes;
  logic [7:0][3:0] slot_scale;
  logic [2:0]      newest_slot;
  logic [2:0]      arriving_slot;
  logic [7:0]      beat_count;

  assign arriving_slot = beat_first ? newest_slot + 3'd1 : newest_slot;

  logic slot_clk;

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (beat_first | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      slot_valid  <= '0;
      slot_mode   <= '0;
      slot_passes <= '0;
      slot_scale  <= '0;
      newest_slot <= 3'd7;
    end else if (beat_first) begin
      slot_valid[arriving_slot]  <= 1'b1;
      slot_mode[arriving_slot]   <= setting_mode;
      slot_passes[arriving_slot] <= setting_passes;
      slot_scale[arriving_slot]  <= setting_scale;
      newest_slot                <= arriving_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (beat_valid) begin
      beat_count <= beat_count + 8'd1;
    end
  end

  assign leaving_mode   = slot_mode[arriving_slot];
  assign leaving_passes = slot_passes[arriving_slot];
  assign leaving_scale  = slot_scale[arriving_slot];

  // Beats since each slot took its block, saturating at 31. A pending pass whose
  // slot took a block after the pass's step began is older than that slot.
  logic [7:0][4:0] slot_age;
  logic            taken_valid;
  logic [2:0]      taken_slot;
  logic            age_clk;

  assign taken_valid = beat_first;
  assign taken_slot  = arriving_slot;

  clock_gate u_age_gate (
    .clk         (clk),
    .enable      (beat_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  always_ff @(posedge age_clk) begin
    if (!rst_n) begin
      slot_age <= '1;
    end else begin
      for (int slot = 0; slot < 8; slot++) begin
        if (taken_valid && taken_slot == 3'(slot)) begin
          slot_age[slot] <= 5'd1;
        end else if (slot_age[slot] != 5'd31) begin
          slot_age[slot] <= slot_age[slot] + 5'd1;
        end
      end
    end
  end

  // schedule entry tests against the latched settings, as {withheld, pass}
  function automatic logic [1:0] judge_entry(
    input logic [7:0]      valid,
    input logic [7:0]      modes,
    input logic [7:0][2:0] passes,
    input logic [2:0]      block_slot,
    input logic            mode,
    input logic [3:0]      step,
    input logic [1:0]      entry
  );
    logic [2:0] slot;
    logic [2:0] older;
    logic       named;
    slot  = block_slot - fec_map_pkg::schedule_age(mode, step, entry);
    older = slot - 3'(fec_map_pkg::oldest_age(mode));
    named = valid[slot] && (modes[slot] == mode)
         && ({1'b0, fec_map_pkg::schedule_pass(mode, step, entry)} <= passes[slot]);
    return {named & valid[older] & (modes[older] != mode),
            named & valid[older] & (modes[older] == mode)};
  endfunction

  // the six entries of a step, staircase and OFEC alternating
  logic       step_begin;
  logic [5:0] entry_pass;
  logic [5:0] entry_withheld;

  assign step_begin = beat_valid & (beat_index[1:0] == 2'd0);

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      {entry_withheld[index], entry_pass[index]} =
        judge_entry(slot_valid, slot_mode, slot_passes, arriving_slot, index[0], beat_index[5:2], 2'(index >> 1));
    end
  end

  // Steps that a short block never reached. Only OFEC's entries depend on the
  // step, and only on whether it is below 4, so the passes of the unreached steps
  // are three classes of entries times their step counts. The classes are judged
  // in the closing cycle against the window with the closing block in its slot,
  // so the block that it replaces counts as gone before the slot table shows it.
  logic       close;
  logic [7:0] close_valid;
  logic [3:0] close_first;
  logic [2:0] close_early;
  logic [1:0] staircase_entries;
  logic [1:0] ofec_late_entries;
  logic [1:0] ofec_early_entries;

  assign close       = block_short & (short_length <= 7'd60);
  assign close_first = 4'((short_length + 7'd3) >> 2);
  assign close_early = (close_first < 4'd4) ? 3'(4'd4 - close_first) : 3'd0;

  assign close_valid = slot_valid & ~(8'd1 << arriving_slot);

  // a pass is {withheld, pass} = 2'b01
  always_comb begin
    staircase_entries  = '0;
    ofec_late_entries  = '0;
    ofec_early_entries = '0;
    for (int entry = 0; entry < 3; entry++) begin
      staircase_entries  = staircase_entries
        + 2'(judge_entry(close_valid, slot_mode, slot_passes, newest_slot, 1'b0, 4'd0, 2'(entry)) == 2'b01);
      ofec_late_entries  = ofec_late_entries
        + 2'(judge_entry(close_valid, slot_mode, slot_passes, newest_slot, 1'b1, 4'd4, 2'(entry)) == 2'b01);
      ofec_early_entries = ofec_early_entries
        + 2'(judge_entry(close_valid, slot_mode, slot_passes, newest_slot, 1'b1, 4'd0, 2'(entry)) == 2'b01);
    end
  end

  logic       unreached_valid;
  logic [1:0] unreached_staircase;
  logic [1:0] unreached_ofec_late;
  logic [1:0] unreached_ofec_early;
  logic [3:0] unreached_steps;
  logic [3:0] unreached_late_steps;
  logic [2:0] unreached_early_steps;
  logic       close_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unreached_valid <= 1'b0;
    end else begin
      unreached_valid <= close;
    end
  end

  clock_gate u_close_gate (
    .clk         (clk),
    .enable      (close),
    .test_enable (scan_en),
    .gated_clk   (close_clk)
  );

  always_ff @(posedge close_clk) begin
    unreached_staircase   <= staircase_entries;
    unreached_ofec_late   <= ofec_late_entries;
    unreached_ofec_early  <= ofec_early_entries;
    unreached_steps       <= 4'd0 - close_first;
    unreached_late_steps  <= 4'd0 - close_first - 4'(close_early);
    unreached_early_steps <= close_early;
  end

  // records of the steps' passes
  logic [RECORDS-1:0][2:0] record_slot;
  logic [RECORDS-1:0][3:0] record_step;
  logic [RECORDS-1:0][5:0] record_mask;
  logic [RECORDS-1:0][7:0] record_start;
  logic [3:0]              write_pointer;
  logic [3:0]              read_pointer;
  logic [4:0]              record_count;
  logic                    record_push;
  logic                    record_pop;
  logic                    record_full;
  logic                    record_lost;
  logic                    record_clk;

  assign record_full = record_count == 5'(RECORDS);
  assign record_push = step_begin & (entry_pass != '0) & ~record_full;
  assign record_lost = step_begin & (entry_pass != '0) & record_full;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_push),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_slot[write_pointer]  <= arriving_slot;
    record_step[write_pointer]  <= beat_index[5:2];
    record_mask[write_pointer]  <= entry_pass;
    record_start[write_pointer] <= beat_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      record_count  <= '0;
    end else begin
      if (record_push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (record_pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      record_count <= record_count + 5'(record_push) - 5'(record_pop);
    end
  end

  // walker over the oldest record, lowest entry first
  logic       walk_valid;
  logic [5:0] walk_mask;
  logic [5:0] walk_lowest;
  logic [2:0] walk_index;
  logic       walk_take;
  logic       entry_valid;
  logic       entry_advance;
  logic       candidate_valid;
  logic       candidate_ready;
  logic       candidate_advance;

  assign walk_valid  = (record_count != '0) & (walk_mask != '0);
  assign walk_lowest = walk_mask & (~walk_mask + 6'd1);

  always_comb begin
    walk_index = '0;
    for (int index = 5; index >= 0; index--) begin
      if (walk_lowest[index]) begin
        walk_index = 3'(index);
      end
    end
  end

  assign candidate_advance = ~candidate_valid | candidate_ready;
  assign entry_advance     = ~entry_valid | candidate_advance;
  assign walk_take         = walk_valid & entry_advance;
  assign record_pop        = walk_take & (walk_mask == walk_lowest);

  // the mask of a record that becomes the oldest is loaded as it arrives or as the one before it empties
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_mask <= '0;
    end else if (record_pop) begin
      walk_mask <= (record_count > 5'd1) ? record_mask[read_pointer + 4'd1]
                 : (record_push ? entry_pass : 6'd0);
    end else if (walk_take) begin
      walk_mask <= walk_mask & ~walk_lowest;
    end else if (record_count == '0 && record_push) begin
      walk_mask <= entry_pass;
    end
  end

  // schedule entry
  logic       walk_mode;
  logic [1:0] walk_entry;
  logic [3:0] walk_step;
  logic [2:0] entry_slot;
  logic [3:0] entry_row;
  logic       entry_mode;
  logic [7:0] entry_start;

  assign walk_mode  = walk_index[0];
  assign walk_entry = walk_index[2:1];
  assign walk_step  = record_step[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (entry_advance) begin
      entry_valid <= walk_take;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_take) begin
      entry_slot  <= record_slot[read_pointer] - fec_map_pkg::schedule_age(walk_mode, walk_step, walk_entry);
      entry_row   <= fec_map_pkg::schedule_row(walk_mode, walk_step, walk_entry);
      entry_mode  <= walk_mode;
      entry_start <= record_start[read_pointer];
    end
  end

  logic [7:0] entry_age;
  logic       entry_expired;

  assign entry_age     = beat_count - entry_start;
  assign entry_expired = entry_age >= 8'(CUTOFF);

  // A slot younger than the entry took a new block after the step was judged.
  // Blocks taken in this cycle are counted by the stage that the entry moves to.
  logic [2:0] entry_older;
  logic       entry_reused;

  assign entry_older  = entry_slot - 3'(fec_map_pkg::oldest_age(entry_mode));
  assign entry_reused = ({3'd0, slot_age[entry_slot]} < entry_age) | ({3'd0, slot_age[entry_older]} < entry_age);

  // candidate with the codewords that share a word with it
  logic [6:0]          candidate_codeword;
  logic [2:0]          candidate_older;
  logic [TAG_BITS-1:0] candidate_tag;
  logic                candidate_reused;
  logic                candidate_reused_now;
  logic [15:0][6:0]    candidate_neighbours;
  logic [15:0][6:0]    neighbours_next;
  logic                candidate_load;
  logic                candidate_clk;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      neighbours_next[k] = {entry_slot - 3'(fec_map_pkg::neighbour_age(entry_mode, entry_row, 4'(k))),
                            fec_map_pkg::neighbour_row(entry_mode, entry_row, 4'(k))};
    end
  end

  assign candidate_load = candidate_advance & entry_valid & ~entry_expired;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else if (candidate_advance) begin
      candidate_valid <= entry_valid & ~entry_expired;
    end
  end

  clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (candidate_load),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_codeword   <= {entry_slot, entry_row};
    candidate_older      <= entry_older;
    candidate_tag        <= {entry_mode, slot_scale[entry_slot], entry_start};
    candidate_neighbours <= neighbours_next;
  end

  // slots of the candidate taken by a new block, this cycle's included
  assign candidate_reused_now = candidate_reused
                              | (taken_valid & ((taken_slot == candidate_codeword[6:4]) | (taken_slot == candidate_older)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_reused <= 1'b0;
    end else if (candidate_advance) begin
      candidate_reused <= entry_reused | (taken_valid & ((taken_slot == entry_slot) | (taken_slot == entry_older)));
    end else begin
      candidate_reused <= candidate_reused_now;
    end
  end

  // conflict check and issue
  logic [6:0]          head_codeword;
  logic [TAG_BITS-1:0] head_tag;
  logic [7:0]          head_age;
  logic                head_expired;
  logic                port_available;
  logic                head_ready;
  logic                issue;
  logic                skip;
  logic [127:0]        clear_mask;
  logic [2:0]          choice;

  assign head_age     = beat_count - head_tag[7:0];
  assign head_expired = head_age >= 8'(CUTOFF);

  top_pass_check #(
    .TAG_BITS (TAG_BITS)
  ) u_check (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .candidate_valid      (candidate_valid),
    .candidate_codeword   (candidate_codeword),
    .candidate_neighbours (candidate_neighbours),
    .candidate_tag        (candidate_tag),
    .candidate_older      (candidate_older),
    .candidate_reused     (candidate_reused_now),
    .candidate_ready      (candidate_ready),
    .taken_valid          (taken_valid),
    .taken_slot           (taken_slot),
    .head_codeword        (head_codeword),
    .head_tag             (head_tag),
    .head_expired         (head_expired),
    .port_available       (port_available),
    .head_ready           (head_ready),
    .issue                (issue),
    .skip                 (skip),
    .clear_mask           (clear_mask)
  );

  top_port_tracker #(
    .PORTS     (8),
    .DEPTH     (8),
    .CONNECTED (fec_pkg::CONNECTED_PORTS)
  ) u_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .issue          (issue),
    .head_ready     (head_ready),
    .issue_codeword (head_codeword),
    .pass_start     (pass_start),
    .pass_done      (pass_done),
    .port_available (port_available),
    .choice         (choice),
    .port_passes    (port_passes),
    .clear_mask     (clear_mask)
  );

  // command to the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      command_port  <= choice;
      command_slot  <= head_codeword[6:4];
      command_row   <= head_codeword[3:0];
      command_mode  <= head_tag[12];
      command_scale <= head_tag[11:8];
    end
  end

  // skipped and withheld passes, saturating
  logic       entry_skip;
  logic [2:0] lost_passes;
  logic [6:0] unreached_passes;
  logic [2:0] withheld_passes;

  assign entry_skip = candidate_advance & entry_valid & entry_expired;

  always_comb begin
    lost_passes     = '0;
    withheld_passes = '0;
    for (int index = 0; index < 6; index++) begin
      lost_passes     = lost_passes + {2'd0, record_lost & entry_pass[index]};
      withheld_passes = withheld_passes + {2'd0, step_begin & entry_withheld[index]};
    end
  end

  assign unreached_passes = unreached_valid
                          ? {5'd0, unreached_staircase} * {3'd0, unreached_steps}
                          + {5'd0, unreached_ofec_late} * {3'd0, unreached_late_steps}
                          + {5'd0, unreached_ofec_early} * {4'd0, unreached_early_steps}
                          : 7'd0;

  // Passes lost to a full record table are counted a cycle late, which keeps
  // the step's entry tests off the count's adder.
  logic [2:0]  lost_total;
  logic [6:0]  skip_total;
  logic [16:0] skipped_sum;
  logic [16:0] withheld_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_total <= '0;
      skip_total <= '0;
    end else begin
      lost_total <= lost_passes;
      skip_total <= 7'(entry_skip) + 7'(skip) + 7'(lost_total) + unreached_passes;
    end
  end

  assign skipped_sum  = {1'b0, skipped_count} + 17'(skip_total);
  assign withheld_sum = {1'b0, withheld_count} + 17'(withheld_passes);

  // The withheld count can change only as a step begins, so its gate opens on
  // every step and keeps the schedule compare off the enable.
  logic skipped_clk;
  logic withheld_clk;

  clock_gate u_skipped_gate (
    .clk         (clk),
    .enable      ((skip_total != '0) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (skipped_clk)
  );

  clock_gate u_withheld_gate (
    .clk         (clk),
    .enable      (step_begin | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (withheld_clk)
  );

  always_ff @(posedge skipped_clk) begin
    if (!rst_n) begin
      skipped_count <= '0;
    end else begin
      skipped_count <= skipped_sum[16] ? 16'hFFFF : skipped_sum[15:0];
    end
  end

  always_ff @(posedge withheld_clk) begin
    if (!rst_n) begin
      withheld_count <= '0;
    end else begin
      withheld_count <= withheld_sum[16] ? 16'hFFFF : withheld_sum[15:0];
    end
  end

endmodule
