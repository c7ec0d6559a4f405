// Word-to-bank mapping, codeword mappings and pass schedules
package fec_map_pkg;

  localparam logic MODE_STAIRCASE = 1'b0;
  localparam logic MODE_OFEC = 1'b1;

  // schedule geometry: 16 steps of 4 beats a block interval, 3 entries a step and mode
  localparam int SCHEDULE_STEPS = 16;
  localparam int SCHEDULE_ENTRIES = 3;

  // dispatcher cutoff, in ingress beats after a step begins
  localparam int SKIP_CUTOFF_BEATS = 32;

  // status word positions within the 64 egress beats of a block
  localparam int STATUS_WORDS = 8;

  // block word carried in one half of an ingress or egress beat
  function automatic logic [6:0] ingress_word(input logic [5:0] beat, input logic half);
    return {beat, half};
  endfunction

  // bank and address offset of a block word
  function automatic logic [3:0] word_bank(input logic [6:0] word);
    return word[3:0];
  endfunction

  function automatic logic [2:0] word_offset(input logic [6:0] word);
    return word[6:4];
  endfunction

  // information values of a block word, counted from lane 0
  function automatic logic [4:0] info_values(input logic [6:0] word);
    case (word[2:0])
      3'd6:    return 5'd15;
      3'd7:    return 5'd0;
      default: return 5'd16;
    endcase
  endfunction

  // oldest block a codeword touches, counted back from its own block
  function automatic logic [1:0] oldest_age(input logic mode);
    return mode ? 2'd2 : 2'd1;
  endfunction

  // row of the older block that supplies word index (0..7) of a codeword
  function automatic logic [3:0] older_row(input logic mode, input logic [3:0] row, input logic [2:0] index);
    logic far;
    far = mode ? index[2] : index[0];
    return row ^ {2'b00, far, 1'b1};
  endfunction

  // age of the block that holds word index (0..15) of a codeword
  function automatic logic [1:0] codeword_age(input logic mode, input logic [3:0] row, input logic [3:0] index);
    logic [1:0] age;
    age = 2'd0;
    if (!index[3])
      age = mode ? 2'd2 : 2'd1;
    return age;
  endfunction

  // block word (in the block of codeword_age) that is word index of codeword row
  function automatic logic [6:0] codeword_block_word(input logic mode, input logic [3:0] row, input logic [3:0] index);
    if (index[3])
      return {row, index[2:0]};
    return {older_row(mode, row, index[2:0]), index[2:0]};
  endfunction

  // bank of word index of a codeword, equal to word_bank(codeword_block_word(...))
  function automatic logic [3:0] codeword_bank(input logic [3:0] row, input logic [3:0] index);
    return index ^ {~row[0], 3'b000};
  endfunction

  // The codeword that shares word index of codeword (n, row) is (n - age, neighbour_row).
  // A negative age is a newer block. The older_row relation is its own inverse.
  function automatic logic signed [3:0] neighbour_age(input logic mode, input logic [3:0] row, input logic [3:0] index);
    logic signed [3:0] age;
    age = mode ? 4'sd2 : 4'sd1;
    if (index[3])
      age = -age;
    return age;
  endfunction

  function automatic logic [3:0] neighbour_row(input logic mode, input logic [3:0] row, input logic [3:0] index);
    return older_row(mode, row, index[2:0]);
  endfunction

  // Schedule entry (0..2) of a step (0..15) and mode: pass number schedule_pass of codeword
  // (I - schedule_age, schedule_row), where I is the block now arriving.
  function automatic logic [2:0] schedule_age(input logic mode, input logic [3:0] step, input logic [1:0] entry);
    logic early;
    early = (step < 4'd4);
    if (!mode) begin
      case (entry)
        2'd0:    return 3'd1;
        2'd1:    return 3'd3;
        default: return 3'd5;
      endcase
    end
    case (entry)
      2'd0:    return early ? 3'd1 : 3'd0;
      2'd1:    return early ? 3'd2 : 3'd1;
      default: return early ? 3'd5 : 3'd4;
    endcase
  endfunction

  function automatic logic [3:0] schedule_row(input logic mode, input logic [3:0] step, input logic [1:0] entry);
    return mode ? step - 4'd4 : step;
  endfunction

  function automatic logic [1:0] schedule_pass(input logic mode, input logic [3:0] step, input logic [1:0] entry);
    return entry + 2'd1;
  endfunction

  // egress beat (0..63) that carries status word k, else no status
  function automatic logic status_beat(input logic [5:0] beat);
    return (beat == 6'd3) || (beat[2:0] == 3'd7 && beat != 6'd63);
  endfunction

  function automatic logic [2:0] status_index(input logic [5:0] beat);
    return (beat == 6'd3) ? 3'd0 : beat[5:3] + 3'd1;
  endfunction

endpackage
