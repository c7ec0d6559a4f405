// Ingress pin registers and block framing.
// Every input is registered at the pins. Soft-value beats are then framed into
// blocks of 64: a beat with in_first opens a block, the next 63 beats follow it,
// and every other soft-value beat is dropped and counted as a framing error, as
// is a block closed short by an early in_first. Accepted beats leave through a
// second register with their position in the block, and configuration beats go
// to the configuration decoder from the pin register.
module top_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_config,
  input  logic [127:0] in_data,

  // configuration beats, from the pin register, and a block's first beat a cycle ahead of beat_first
  output logic         config_valid,
  output logic         config_first,
  output logic [127:0] config_data,
  output logic         block_opening,

  // accepted soft-value beats, one register later
  output logic         beat_valid,
  output logic         beat_first,
  output logic [5:0]   beat_index,
  output logic [127:0] beat_data,
  output logic         block_short,
  output logic [6:0]   short_length,
  output logic [12:0]  framing_errors
);

  // pin registers, closed in reset
  logic valid_q;
  logic first_q;
  logic config_q;
  logic pin_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q  <= 1'b0;
      first_q  <= 1'b0;
      config_q <= 1'b0;
    end else begin
      valid_q  <= in_valid;
      first_q  <= in_first;
      config_q <= in_config;
    end
  end

  clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    config_data <= in_data;
  end

  assign config_valid = valid_q & config_q;
  assign config_first = first_q;

  // framing
  logic       soft_beat;
  logic       opens;
  logic       accept;
  logic       stray;
  logic       cut_short;
  logic [6:0] count;

  assign soft_beat      = valid_q & ~config_q;
  assign opens     = soft_beat & first_q;
  assign accept    = opens | (soft_beat & (count != 7'd64));
  assign stray     = soft_beat & ~first_q & (count == 7'd64);
  assign cut_short = opens & (count != 7'd64);

  assign block_opening = opens;

  // the count rests at 64 while no block is open, so a stray beat before the
  // first block after reset is counted like a beat past the end of a block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 7'd64;
    end else if (accept) begin
      count <= opens ? 7'd1 : count + 7'd1;
    end
  end

  // accepted beats and framing events
  logic data_clk;
  logic stray_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid   <= 1'b0;
      beat_first   <= 1'b0;
      beat_index   <= '0;
      block_short  <= 1'b0;
      short_length <= '0;
      stray_q      <= 1'b0;
    end else begin
      stray_q      <= stray;
      beat_valid   <= accept;
      beat_first   <= opens;
      beat_index   <= opens ? 6'd0 : count[5:0];
      block_short  <= cut_short;
      short_length <= count;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= config_data;
  end

  // counted as the beats leave, so that a first beat never counts in its own status words
  logic [13:0] framing_sum;
  logic        framing_clk;

  assign framing_sum = {1'b0, framing_errors} + {13'd0, stray_q} + {13'd0, block_short};

  clock_gate u_framing_gate (
    .clk         (clk),
    .enable      (stray_q | block_short | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (framing_clk)
  );

  always_ff @(posedge framing_clk) begin
    if (!rst_n) begin
      framing_errors <= '0;
    end else begin
      framing_errors <= framing_sum[13] ? 13'h1FFF : framing_sum[12:0];
    end
  end

endmodule
