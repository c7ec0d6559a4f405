// Egress stage.
// Every beat of the leaving block that the window sends gives one egress beat,
// a fixed number of cycles later. Beats at the specification's status positions
// carry the eight status words, captured when the first beat of the arriving
// block was accepted and copied for the leaving block as its beat 0 passes. The
// other 56 carry the block's 1,776 information bits, packed from bit 0 with the
// 17 parity bits of each row left out. Status positions lie where fewer than 32
// new bits are ready, so the packing register never runs dry.
module top_egress (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // sign bits of the leaving block
  input  logic              egress_valid,
  input  logic              egress_first,
  input  logic [31:0]       egress_data,

  // status figures, captured at an arriving first beat
  input  logic              block_first,
  input  logic              leaving_mode,
  input  logic [2:0]        leaving_passes,
  input  logic [3:0]        leaving_scale,
  input  logic              sensor_enable,
  input  logic [1:0]        sensor_select,
  input  logic              reading_delivered,
  input  logic [7:0]        reading_sequence,
  input  logic [11:0]       reading,
  input  logic [7:0]        malformed_count,
  input  logic [7:0]        rejected_count,
  input  logic [12:0]       framing_errors,
  input  logic [15:0]       skipped_count,
  input  logic [12:0]       late_writes,
  input  logic [7:0]        turnaround,
  input  logic [15:0]       withheld_count,
  input  logic [7:0][6:0]   port_passes,

  output logic              out_valid,
  output logic              out_first,
  output logic              out_status,
  output logic [31:0]       out_data
);

  // block numbers and cycles since reset
  logic [7:0]  arriving_number;
  logic [28:0] cycle_count;
  logic [3:0]  cycle_low;
  logic [28:4] cycle_high;
  logic        cycle_carry;
  logic        count_clk;

  assign cycle_count = {cycle_high, cycle_low};
  assign cycle_carry = cycle_low == 4'hF;

  // A beat accepted at the edge E after reset is captured here two edges later,
  // so the count starts at -2 to report E - 5, which is 0 for the first beat
  // that the ingress port can accept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_low <= 4'hE;
    end else begin
      cycle_low <= cycle_low + 4'd1;
    end
  end

  // the high bits of the count move only on a carry from the low four
  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (cycle_carry | block_first | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      arriving_number <= '0;
      cycle_high      <= '1;
    end else begin
      if (cycle_carry) begin
        cycle_high <= cycle_high + 25'd1;
      end
      if (block_first) begin
        arriving_number <= arriving_number + 8'd1;
      end
    end
  end

  // status words without their word numbers
  logic [7:0][28:0] status_next;
  logic [7:0][28:0] status_words;
  logic             status_clk;
  logic [7:0]       leaving_number;

  assign leaving_number = arriving_number - 8'd8;

  always_comb begin
    status_next[0] = {leaving_number, leaving_mode, leaving_passes, leaving_scale, sensor_enable, sensor_select, 10'd0};
    status_next[1] = {reading_delivered, reading_sequence, 8'd0, reading};
    status_next[2] = {malformed_count, rejected_count, framing_errors};
    status_next[3] = {skipped_count, late_writes};
    status_next[4] = {turnaround, withheld_count, 5'd0};
    status_next[5] = {1'b0, port_passes[0], port_passes[1], port_passes[2], port_passes[3]};
    status_next[6] = {1'b0, port_passes[4], port_passes[5], port_passes[6], port_passes[7]};
    status_next[7] = cycle_count;
  end

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (block_first),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  // Word 0 of the two samples before the latest. The leaving block's beat 0
  // reaches this stage 6 cycles after its arriving block's first beat. A block
  // of 4 or 5 beats can be followed by one or two arrivals in the 5 cycles
  // between, whose samples replace its own before the copy below is taken, and
  // its status beat 3 carries word 0. A block that reaches a later status beat
  // has 8 beats or more, so words 1 to 7 are never replaced in time. Bits 9
  // to 0 of word 0 are zero in every sample.
  logic [1:0][28:10] earlier_word0;

  always_ff @(posedge status_clk) begin
    status_words  <= status_next;
    earlier_word0 <= {earlier_word0[0], status_words[0][28:10]};
  end

  // Arrivals in the 5 cycles before this one, counted a cycle ahead so that
  // the copy's select comes straight from registers
  logic [3:0] recent_first;
  logic [4:0] recent_next;
  logic       later_arrivals;
  logic       two_arrivals;

  assign recent_next = {recent_first, block_first};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_first   <= '0;
      later_arrivals <= 1'b0;
      two_arrivals   <= 1'b0;
    end else begin
      recent_first   <= recent_next[3:0];
      later_arrivals <= |recent_next;
      two_arrivals   <= |(recent_next & (recent_next - 5'd1));
    end
  end

  // word 0 of the sample taken at the first beat of the block whose beat 0
  // is leaving now: the latest if no block arrived since, else the one before
  // each arrival
  logic [28:0] leaving_word0;

  assign leaving_word0[9:0]   = status_words[0][9:0];
  assign leaving_word0[28:10] = !later_arrivals ? status_words[0][28:10]
                              : !two_arrivals   ? earlier_word0[0]
                              :                   earlier_word0[1];

  // An arriving block closed short just after a status beat takes the next sample
  // before that beat is out, so the leaving block reads a copy taken at its own
  // beat 0, with word 0 from the sample of its own arriving block.
  logic [7:0][28:0] leaving_words;
  logic             leaving_clk;

  clock_gate u_leaving_gate (
    .clk         (clk),
    .enable      (egress_valid & egress_first),
    .test_enable (scan_en),
    .gated_clk   (leaving_clk)
  );

  always_ff @(posedge leaving_clk) begin
    leaving_words <= {status_words[7:1], leaving_word0};
  end

  // beat position in the leaving block
  logic [5:0] beat_index;
  logic [5:0] position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= '0;
    end else if (egress_valid) begin
      beat_index <= position + 6'd1;
    end
  end

  assign position = egress_first ? 6'd0 : beat_index;

  // information bits of this beat, lanes 0 up
  logic [4:0]  low_count;
  logic [4:0]  high_count;
  logic [5:0]  chunk_count;
  logic [31:0] chunk_next;

  always_comb begin
    low_count   = fec_map_pkg::info_values(fec_map_pkg::ingress_word(position, 1'b0));
    high_count  = fec_map_pkg::info_values(fec_map_pkg::ingress_word(position, 1'b1));
    chunk_count = {1'b0, low_count} + {1'b0, high_count};
    chunk_next  = {16'd0, egress_data[15:0] & 16'((17'd1 << low_count) - 17'd1)}
                | ({16'd0, egress_data[31:16] & 16'((17'd1 << high_count) - 17'd1)} << low_count);
  end

  // The fill of the packing register is tracked a stage early, so that the
  // chunk is shifted into place before it reaches the packing register.
  logic       status_position;
  logic [4:0] fill;
  logic [4:0] fill_base;
  logic [6:0] fill_total;

  assign status_position = fec_map_pkg::status_beat(position);
  assign fill_base       = egress_first ? 5'd0 : fill;
  assign fill_total      = {2'd0, fill_base} + {1'b0, chunk_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (egress_valid) begin
      if (status_position) begin
        fill <= 5'(fill_total);
      end else if (position == 6'd63) begin
        fill <= 5'd0;
      end else begin
        fill <= 5'(fill_total - 7'd32);
      end
    end
  end

  logic        chunk_valid;
  logic        chunk_first;
  logic        chunk_status;
  logic [2:0]  chunk_word;
  logic [63:0] chunk;
  logic        chunk_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid  <= 1'b0;
      chunk_first  <= 1'b0;
      chunk_status <= 1'b0;
      chunk_word   <= '0;
    end else begin
      chunk_valid  <= egress_valid;
      chunk_first  <= egress_valid & egress_first;
      chunk_status <= egress_valid & status_position;
      chunk_word   <= fec_map_pkg::status_index(position);
    end
  end

  clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (egress_valid),
    .test_enable (scan_en),
    .gated_clk   (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    chunk <= {32'd0, chunk_next} << fill_base;
  end

  // packing; bits above the fill are zero, so a full beat leaves only its overflow,
  // and a block cut short leaves bits behind that its successor drops
  logic [31:0] held;
  logic [63:0] joined;
  logic        held_clk;

  assign joined = {32'd0, chunk_first ? 32'd0 : held} | chunk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (chunk_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= chunk_status ? joined[31:0] : joined[63:32];
  end

  // output registers, all zero between beats and in reset
  logic out_clk;
  logic out_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_first  <= 1'b0;
      out_status <= 1'b0;
    end else begin
      out_valid  <= chunk_valid;
      out_first  <= chunk_first;
      out_status <= chunk_status;
    end
  end

  assign out_load = chunk_valid | out_valid | ~rst_n;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n || !chunk_valid) begin
      out_data <= '0;
    end else begin
      out_data <= chunk_status ? {chunk_word, leaving_words[chunk_word]} : joined[31:0];
    end
  end

endmodule
