// Port sequencer. A pass command waits in a one-deep queue and is taken once the
// previous pass has requested all its reads and a decoder credit is expected. The
// port then requests one bank pair a cycle in codeword order, repeating a beat that
// loses, and each read word goes straight through the crossbar to the decoder.
// Write-back beats wait in the port's buffer and are requested in order, one pair a
// cycle, seven cycles after they arrive when nothing contends. A beat 0 request moves
// up to the continuing beats once it has lost in four cycles (read) or one (write-back),
// so that every request is granted within a bounded wait. Each pass record counts the
// blocks that its two slots take after the command arrives, and a slot taken before
// the pass's reads were all granted drops every write-back of the pass.
module window_sequencer #(
  parameter int PORT = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // commands
  input  logic [7:0]            slot_generation,
  input  logic [7:0]            slot_opened,
  input  logic                  pass_valid,
  input  logic [2:0]            pass_port,
  input  logic [2:0]            pass_slot,
  input  logic [3:0]            pass_row,
  input  logic                  pass_mode,
  input  logic [3:0]            pass_scale,
  output logic                  pass_start,
  output logic                  pass_done,

  // reads
  output logic [7:0]            read_later_pairs,
  output logic [7:0]            read_first_pairs,
  output logic [1:0][5:0]       read_addr,
  input  logic                  read_granted,
  output logic [7:0]            read_select,
  output logic                  read_emit,
  output logic                  sv_rd_valid,
  output logic                  sv_rd_last,
  output logic [3:0]            sv_rd_scale,

  // write-back
  input  logic                  sv_wb_valid,
  output logic                  sv_wb_ready,
  output logic [fec_pkg::WRITE_BACK_ENTRIES-1:0] write_capture,
  output logic [fec_pkg::WRITE_BACK_ENTRIES-1:0] write_head,
  output logic [7:0]            write_later_pairs,
  output logic [7:0]            write_first_pairs,
  output logic [1:0][5:0]       write_addr,
  output logic                  write_generation,
  output logic                  write_reused,
  output logic                  write_once,
  input  logic                  write_granted,

  // largest turnaround of this port
  output logic [7:0]            turnaround
);

  localparam int RECORDS = 6;
  localparam int ENTRIES = fec_pkg::WRITE_BACK_ENTRIES;
  localparam int COUNT_BITS = $clog2(ENTRIES + 2);

  // bank address of word index of a codeword, as {slot, offset}
  function automatic logic [5:0] word_address(
    input logic [2:0] slot,
    input logic [3:0] row,
    input logic       mode,
    input logic [3:0] index
  );
    logic [6:0] word;
    logic [2:0] age;
    word = fec_map_pkg::codeword_block_word(mode, row, index);
    age = {1'b0, fec_map_pkg::codeword_age(mode, row, index)};
    return {slot - age, fec_map_pkg::word_offset(word)};
  endfunction

  // bank pair of beat 0, one-hot
  function automatic logic [7:0] first_pair(input logic odd_row);
    return 8'd1 << {!odd_row, 2'b00};
  endfunction

  function automatic logic [2:0] next_record(input logic [2:0] index);
    return (index == 3'(RECORDS - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  // gated clocks
  logic            resetting;
  logic            command_clk;
  logic            take_clk;
  logic            done_clk;
  logic            turnaround_clk;

  // command queue
  logic            command_valid;
  logic [2:0]      command_slot;
  logic [3:0]      command_row;
  logic            command_mode;
  logic [3:0]      command_scale;
  logic            command_load;
  logic [2:0]      command_old_slot;
  logic            command_generation_own;
  logic            command_generation_old;
  logic            command_changed;
  logic            command_reused;
  logic            taken_reused;
  logic            take;
  logic            credit;

  // pass requesting its reads
  logic            reading;
  logic            replay_wait;
  logic [2:0]      read_beat;
  logic [7:0]      read_pair;
  logic            reading_next;
  logic            replay_wait_next;
  logic [2:0]      read_beat_next;
  logic [7:0]      read_pair_next;
  logic            read_request_next;
  logic [1:0]      first_losses;
  logic            first_refused;
  logic            first_promoted;
  logic            first_promoted_next;
  logic [2:0]      read_slot;
  logic [3:0]      read_row;
  logic            read_mode;
  logic [3:0]      read_scale;
  logic [2:0]      read_record;
  logic            advance;
  logic            finishing;
  logic            abort;

  // granted reads on their way to the decoder
  logic            bank_valid;
  logic            bank_first;
  logic            bank_last;
  logic [7:0]      bank_pair;
  logic [3:0]      bank_scale;
  logic            data_valid;
  logic            data_first;
  logic            data_last;
  logic [7:0]      data_pair;
  logic [3:0]      data_scale;
  logic            cross_valid;
  logic            cross_first;
  logic            cross_last;
  logic [7:0]      cross_pair;
  logic [3:0]      cross_scale;

  // decoder credits
  logic [2:0]      taken_count;
  logic [2:0]      taken_more;
  logic [2:0]      taken_less;
  logic [2:0]      inside_count;
  logic [2:0]      returned_beats;
  logic            accept;
  logic            accepted;
  logic            leave;
  logic            leaving_soon;

  // passes taken and not yet written back
  logic [RECORDS-1:0][2:0] record_slot;
  logic [RECORDS-1:0][3:0] record_row;
  logic [RECORDS-1:0]      record_mode;
  logic [RECORDS-1:0]      record_generation_own;
  logic [RECORDS-1:0]      record_generation_old;
  logic [RECORDS-1:0]      record_reused;
  logic [RECORDS-1:0][1:0] record_taken_own;
  logic [RECORDS-1:0][1:0] record_taken_old;
  logic [RECORDS-1:0][7:0] record_age;
  logic [2:0]              record_tail;
  logic [2:0]              load_record;
  logic [2:0]              done_record;

  // write-back buffer and requests
  logic [ENTRIES-1:0] capture_pointer;
  logic [ENTRIES-1:0] head_pointer;
  logic [COUNT_BITS-1:0] occupancy;
  logic [COUNT_BITS-1:0] occupancy_next;
  logic            free;
  logic            head_free;
  logic [2:0]      arrival;
  logic [COUNT_BITS-1:0] pending;
  logic [COUNT_BITS-1:0] pending_more;
  logic [COUNT_BITS-1:0] pending_less;
  logic            load;
  logic [2:0]      load_beat;
  logic [7:0]      load_pair;
  logic [2:0]      load_slot;
  logic [3:0]      load_row;
  logic            load_mode;
  logic            write_valid;
  logic [2:0]      write_beat;
  logic [1:0][5:0] write_words;
  logic            write_word_generation;
  logic [2:0]      write_record;
  logic            done;
  logic            done_last;
  logic [7:0]      done_age;

  // command queue
  assign command_load = pass_valid & (pass_port == PORT[2:0]);
  assign command_old_slot = command_slot - {1'b0, fec_map_pkg::oldest_age(command_mode)};

  always_ff @(posedge clk) begin
    if (!rst_n)
      command_valid <= 1'b0;
    else
      command_valid <= (command_valid & !take) | command_load;
  end

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_load),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_slot <= pass_slot;
    command_row <= pass_row;
    command_mode <= pass_mode;
    command_scale <= pass_scale;
    command_generation_own <= slot_generation[pass_slot];
    command_generation_old <= slot_generation[pass_slot - {1'b0, fec_map_pkg::oldest_age(pass_mode)}];
  end

  // The generations are taken as the command arrives. The dispatcher skips a pass
  // whose slots took a block up to the cycle before it issued the command, and the
  // window sees such a block a cycle before the command arrives, so the taken
  // generations already hold it and every later block changes them. A flag rather
  // than the generation bit marks the pass, since a run of short blocks can take
  // the same slot twice while a pass is queued or running.
  assign command_changed = (slot_generation[command_slot] != command_generation_own)
                         | (slot_generation[command_old_slot] != command_generation_old);

  always_ff @(posedge clk) begin
    if (!rst_n | command_load)
      command_reused <= 1'b0;
    else
      command_reused <= command_reused | (command_valid & command_changed);
  end

  // The mark of a taken command reaches its record a cycle later, with pass_start,
  // which keeps this cycle's grant off the record's mark. Nothing reads the mark
  // of a pass that early.
  always_ff @(posedge clk) begin
    taken_reused <= command_reused | command_changed;
  end

  // The next pass is taken while fewer than four passes are expected inside the
  // decoder when its beat 0 arrives, five cycles later. A pass whose fourth
  // write-back beat was accepted in the last cycle or earlier counts as gone, since its
  // last beat follows within four cycles unless the buffer stalls it. Beat 0 is
  // checked again below, against the passes known to be inside, not counting a pass
  // that leaves in the same cycle.
  //
  // At one decoder a partition the decoder runs at full load, so it never idles to
  // let the buffer catch up, and a beat 0 dropped on a stalled forecast costs a
  // replayed pass. There the pass counts as gone only while ready is high and the
  // buffer has room for all its remaining beats without a write grant: ready then
  // stays high until the last of them is accepted, at the latest in the fourth
  // cycle from now, and beat 0 always finds a free credit. The deeper buffer of that
  // sizing keeps this room at full rate (see fec_pkg).
  localparam bit SURE_FORECAST = fec_pkg::DECODERS_PER_PARTITION == 1;

  logic [2:0]          remaining_after;
  logic [COUNT_BITS:0] room_needed;
  logic                room;

  // Beats of the oldest pass still to come after the next one, while it does not
  // leave in this cycle
  assign remaining_after = 3'd7 - returned_beats - {2'd0, accepted};
  assign room_needed = {1'b0, occupancy_next} + (COUNT_BITS + 1)'(remaining_after);
  assign room = leave | (sv_wb_ready & (room_needed < (COUNT_BITS + 1)'(ENTRIES)));
  assign leaving_soon = (returned_beats[2] | (accepted & (returned_beats == 3'd3))) & (!SURE_FORECAST | room);
  assign credit = (taken_count - {2'd0, leaving_soon}) < 3'd4;
  // A grant comes only for a pair that this port requests, so it stands for
  // the whole advance condition.
  assign advance = read_granted;
  assign finishing = advance & (read_beat == 3'd7);
  assign take = command_valid & (!reading | finishing) & credit;

  // Read requests, one beat a cycle in codeword order. The requested pair is
  // registered apart for beat 0 and for the continuing beats, so that the
  // arbiters see both classes straight from flops.
  assign read_addr[0] = word_address(read_slot, read_row, read_mode, {read_beat, 1'b0});
  assign read_addr[1] = word_address(read_slot, read_row, read_mode, {read_beat, 1'b1});

  always_comb begin
    reading_next = reading;
    replay_wait_next = replay_wait;
    read_beat_next = read_beat;
    read_pair_next = read_pair;
    if (abort) begin
      replay_wait_next = 1'b1;
      read_beat_next = 3'd0;
      read_pair_next = first_pair(read_row[0]);
    end else if (take) begin
      reading_next = 1'b1;
      read_beat_next = 3'd0;
      read_pair_next = first_pair(command_row[0]);
    end else if (advance) begin
      reading_next = read_beat != 3'd7;
      read_beat_next = read_beat + 3'd1;
      read_pair_next = {read_pair[6:0], read_pair[7]};
    end else if (inside_count != 3'd4) begin
      replay_wait_next = 1'b0;
    end
  end

  assign read_request_next = reading_next & !replay_wait_next;

  // A beat 0 read that has lost in four cycles asks again as a continuing
  // beat, so that its wait is bounded. Full-rate traffic never makes it wait
  // that long, which keeps the lanes fixed there.
  assign first_refused = (|read_first_pairs) & !advance;
  assign first_promoted_next = read_request_next & (read_beat_next == 3'd0) & !take
                             & (first_promoted | (first_refused & (first_losses == 2'd3)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      replay_wait <= 1'b0;
      read_beat <= 3'd0;
      read_later_pairs <= 8'd0;
      read_first_pairs <= 8'd0;
      first_losses <= 2'd0;
      first_promoted <= 1'b0;
    end else begin
      reading <= reading_next;
      replay_wait <= replay_wait_next;
      read_beat <= read_beat_next;
      read_later_pairs <= (read_request_next & ((read_beat_next != 3'd0) | first_promoted_next)) ? read_pair_next : 8'd0;
      read_first_pairs <= (read_request_next & (read_beat_next == 3'd0) & !first_promoted_next) ? read_pair_next : 8'd0;
      first_losses <= first_refused ? first_losses + 2'd1 : 2'd0;
      first_promoted <= first_promoted_next;
    end
  end

  always_ff @(posedge clk) begin
    read_pair <= read_pair_next;
  end

  clock_gate u_take_gate (
    .clk         (clk),
    .enable      (command_valid),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    if (take) begin
      read_slot <= command_slot;
      read_row <= command_row;
      read_mode <= command_mode;
      read_scale <= command_scale;
      read_record <= record_tail;
    end
  end

  // Granted reads: bank read, bank register, crossbar into the output register.
  // A beat 0 that would make five passes inside the decoder is dropped with the
  // beats behind it, and the pass reads again from beat 0 once a pass has left.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
      data_valid <= 1'b0;
      cross_valid <= 1'b0;
    end else begin
      bank_valid <= advance & !abort;
      data_valid <= bank_valid & !abort;
      cross_valid <= data_valid & !abort;
    end
  end

  always_ff @(posedge clk) begin
    bank_first <= read_beat == 3'd0;
    bank_last <= read_beat == 3'd7;
    bank_pair <= read_pair;
    bank_scale <= read_scale;
    data_first <= bank_first;
    data_last <= bank_last;
    data_pair <= bank_pair;
    data_scale <= bank_scale;
    cross_first <= data_first;
    cross_last <= data_last;
    cross_pair <= data_pair;
    cross_scale <= data_scale;
  end

  assign abort = cross_valid & cross_first & (inside_count == 3'd4) & !leave;
  assign read_emit = cross_valid & !abort;
  // The select stays at zero between beats, so that the crossbar's multiplexers
  // of an idle port do not follow the banks
  assign read_select = cross_valid ? cross_pair : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sv_rd_valid <= 1'b0;
      sv_rd_last <= 1'b0;
      sv_rd_scale <= 4'd0;
    end else begin
      sv_rd_valid <= read_emit;
      sv_rd_last <= read_emit & cross_last;
      if (read_emit)
        sv_rd_scale <= cross_scale;
    end
  end

  // Credits: passes taken, passes inside the decoder, beats back of the oldest.
  // They count accepted beats a cycle late, so that the write-back port only
  // reaches flops and clock gate enables.
  assign accept = sv_wb_valid & sv_wb_ready;
  assign leave = accepted & (returned_beats == 3'd7);

  // take depends on this cycle's grant, so both outcomes are ready before it
  assign taken_more = leave ? taken_count : taken_count + 3'd1;
  assign taken_less = leave ? taken_count - 3'd1 : taken_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      taken_count <= 3'd0;
      inside_count <= 3'd0;
      returned_beats <= 3'd0;
    end else begin
      accepted <= accept;
      taken_count <= take ? taken_more : taken_less;
      inside_count <= inside_count + {2'd0, read_emit & cross_first} - {2'd0, leave};
      if (accepted)
        returned_beats <= returned_beats + 3'd1;
    end
  end

  // pass records, from the command until the last write-back grant
  always_ff @(posedge clk) begin
    if (!rst_n)
      record_tail <= 3'd0;
    else if (take)
      record_tail <= next_record(record_tail);
  end

  // record fields, gated by record
  for (genvar r = 0; r < RECORDS; r++) begin : g_record
    logic       field_clk;
    logic [2:0] slot_q;
    logic [3:0] row_q;
    logic       mode_q;
    logic       generation_own_q;
    logic       generation_old_q;

    clock_gate u_field_gate (
      .clk         (clk),
      .enable      (command_valid & (record_tail == 3'(r))),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      if (take) begin
        slot_q <= command_slot;
        row_q <= command_row;
        mode_q <= command_mode;
        generation_own_q <= command_generation_own;
        generation_old_q <= command_generation_old;
      end
    end

    logic [2:0] old_slot;
    logic       reading_q;
    logic       opened_q;
    logic       reused_q;
    logic [1:0] taken_own_q;
    logic [1:0] taken_old_q;

    assign old_slot = slot_q - {1'b0, fec_map_pkg::oldest_age(mode_q)};
    assign reading_q = reading & (read_record == 3'(r));

    // A slot taken in cycle c is first written by ingress in cycle c + 2, so a read
    // granted up to c stays in its block. The mark therefore looks at a take a
    // cycle late and only while reads remain.
    always_ff @(posedge clk) begin
      opened_q <= slot_opened[slot_q] | slot_opened[old_slot];
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        reused_q <= 1'b0;
      else if (pass_start & (read_record == 3'(r)))
        reused_q <= taken_reused;
      else
        reused_q <= reused_q | (reading_q & opened_q);
    end

    // blocks taken by each slot since the take, saturating at 2
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        taken_own_q <= 2'd0;
        taken_old_q <= 2'd0;
      end else if (pass_start & (read_record == 3'(r))) begin
        taken_own_q <= {1'b0, slot_opened[slot_q]};
        taken_old_q <= {1'b0, slot_opened[old_slot]};
      end else begin
        if (slot_opened[slot_q] & !taken_own_q[1])
          taken_own_q <= taken_own_q + 2'd1;
        if (slot_opened[old_slot] & !taken_old_q[1])
          taken_old_q <= taken_old_q + 2'd1;
      end
    end

    assign record_slot[r] = slot_q;
    assign record_row[r] = row_q;
    assign record_mode[r] = mode_q;
    assign record_generation_own[r] = generation_own_q;
    assign record_generation_old[r] = generation_old_q;
    assign record_reused[r] = reused_q;
    assign record_taken_own[r] = taken_own_q;
    assign record_taken_old[r] = taken_old_q;
  end

  // Age of each pass from the grant of its beat 0 read, for the turnaround. It
  // starts at 2 so that it reads the turnaround directly in the cycle of the last
  // write grant, and stops at 255, which a pass that never ends also reports.
  always_ff @(posedge clk) begin
    for (int r = 0; r < RECORDS; r++) begin
      if (advance & (read_beat == 3'd0) & (read_record == 3'(r)))
        record_age[r] <= 8'd2;
      else if (record_age[r] != 8'hff)
        record_age[r] <= record_age[r] + 8'd1;
    end
  end

  // Write-back buffer. The occupancy leaves out the beat accepted in the last
  // cycle. Ready is registered, so it stays high only while an entry is sure to be
  // free at the next edge, taking a beat as accepted whenever ready is high and
  // counting the entry that a grant of this cycle empties then.
  assign free = write_granted;
  assign occupancy_next = occupancy + COUNT_BITS'(accepted) - COUNT_BITS'(head_free);

  // The next entry takes the data pins in every cycle in which ready is high,
  // whether a beat comes or not. That entry is free then, so nothing is lost,
  // and the entry clock gates are enabled from flops alone.
  assign write_capture = sv_wb_ready ? capture_pointer : '0;
  assign write_head = head_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_pointer <= ENTRIES'(1);
      head_pointer <= ENTRIES'(1);
      occupancy <= '0;
      head_free <= 1'b0;
      sv_wb_ready <= 1'b0;
    end else begin
      if (accept)
        capture_pointer <= {capture_pointer[ENTRIES-2:0], capture_pointer[ENTRIES-1]};
      if (head_free)
        head_pointer <= {head_pointer[ENTRIES-2:0], head_pointer[ENTRIES-1]};
      occupancy <= occupancy_next;
      head_free <= free;
      sv_wb_ready <= (occupancy_next + COUNT_BITS'(sv_wb_ready) < COUNT_BITS'(ENTRIES)) | free;
    end
  end

  // A beat may ask for its write four cycles after it arrives, which puts the
  // request, grant, crossbar register and bank write at the seventh cycle.
  assign load = (!write_valid | free) & ((pending != '0) | arrival[2]);
  assign load_slot = record_slot[load_record];
  assign load_row = record_row[load_record];
  assign load_mode = record_mode[load_record];
  assign load_pair = 8'd1 << (load_beat ^ {!load_row[0], 2'b00});

  // load depends on this cycle's grant, so both outcomes are ready before it
  assign pending_more = arrival[2] ? pending + COUNT_BITS'(1) : pending;
  assign pending_less = arrival[2] ? pending : pending - COUNT_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival <= 3'd0;
      pending <= '0;
      write_valid <= 1'b0;
      write_later_pairs <= 8'd0;
      write_first_pairs <= 8'd0;
      load_beat <= 3'd0;
      load_record <= 3'd0;
    end else begin
      arrival <= {arrival[1:0], accepted};
      pending <= load ? pending_less : pending_more;
      write_valid <= load | (write_valid & !free);
      if (load) begin
        write_later_pairs <= (load_beat != 3'd0) ? load_pair : 8'd0;
        write_first_pairs <= (load_beat == 3'd0) ? load_pair : 8'd0;
      end else if (free) begin
        write_later_pairs <= 8'd0;
        write_first_pairs <= 8'd0;
      end else begin
        // A beat 0 that loses asks again as a continuing beat, so that its
        // wait is bounded.
        write_later_pairs <= write_later_pairs | write_first_pairs;
        write_first_pairs <= 8'd0;
      end
      if (load) begin
        load_beat <= load_beat + 3'd1;
        if (load_beat == 3'd7)
          load_record <= next_record(load_record);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      write_beat <= load_beat;
      write_words[0] <= word_address(load_slot, load_row, load_mode, {load_beat, 1'b0});
      write_words[1] <= word_address(load_slot, load_row, load_mode, {load_beat, 1'b1});
      write_word_generation <= load_beat[2] ? record_generation_own[load_record] : record_generation_old[load_record];
    end
  end

  assign write_addr = write_words;
  assign write_generation = write_word_generation;

  // Guard flags of the waiting beat, from flops: the loaded beat's record and
  // slot at a load, else the waiting beat's again. They lag the slot by a cycle
  // more than the record's counts, which the arbiter allows for. Beats 0 to 3 go
  // to the older slot and beats 4 to 7 to the pass's own.
  always_ff @(posedge clk) begin
    if (load) begin
      write_record <= load_record;
      write_reused <= record_reused[load_record]
                    | (load_beat[2] ? record_taken_own[load_record][1] : record_taken_old[load_record][1]);
      write_once <= load_beat[2] ? record_taken_own[load_record][0] : record_taken_old[load_record][0];
    end else begin
      write_reused <= record_reused[write_record]
                    | (write_beat[2] ? record_taken_own[write_record][1] : record_taken_old[write_record][1]);
      write_once <= write_beat[2] ? record_taken_own[write_record][0] : record_taken_old[write_record][0];
    end
  end

  // Completion in pass order, and the largest turnaround of the port, from the
  // first bank read to the last bank write (the write lands two cycles after its
  // grant). The turnaround of a finished pass is compared a cycle later, which
  // keeps the grant off that path.
  assign done = free & (write_beat == 3'd7);

  clock_gate u_done_gate (
    .clk         (clk),
    .enable      (write_valid & (write_beat == 3'd7)),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    done_age <= record_age[done_record];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_record <= 3'd0;
      done_last <= 1'b0;
      pass_start <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      pass_start <= take;
      pass_done <= done;
      done_last <= done;
      if (done)
        done_record <= next_record(done_record);
    end
  end

  // The turnaround is reset through a registered copy of rst_n in its gate's
  // enable, because the pin arrives too late for a clock gate. If the gate stays
  // closed in the first cycle of a reset, the register is reset a cycle later.
  always_ff @(posedge clk) begin
    resetting <= !rst_n;
  end

  clock_gate u_turnaround_gate (
    .clk         (clk),
    .enable      (done_last | resetting),
    .test_enable (scan_en),
    .gated_clk   (turnaround_clk)
  );

  always_ff @(posedge turnaround_clk) begin
    if (!rst_n)
      turnaround <= 8'd0;
    else if (done_last & (done_age > turnaround))
      turnaround <= done_age;
  end

endmodule
