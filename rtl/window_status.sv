// Window status: largest turnaround over the ports and the count of late write-back beats
module window_status (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [fec_pkg::PORTS-1:0][7:0]    turnaround,
  input  logic [7:0]                        late_beat,

  output logic [7:0]                        status_turnaround,
  output logic [12:0]                       status_late_writes
);

  localparam int PORTS = fec_pkg::PORTS;

  logic [PORTS/2-1:0][7:0] turnaround_pair;
  logic [1:0][7:0]         turnaround_half;
  logic [3:0]              late_total;
  logic [13:0]             late_sum;

  function automatic logic [7:0] larger(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a : b;
  endfunction

  // Each port keeps its own largest turnaround, which only grows, so the
  // largest of the ports is the largest since reset. The comparison takes two
  // register stages, because the ports lie apart and the figure needs no
  // particular cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turnaround_pair <= '0;
    end else begin
      for (int i = 0; i < PORTS / 2; i++)
        turnaround_pair[i] <= larger(turnaround[2 * i], turnaround[2 * i + 1]);
    end
  end

  assign turnaround_half[0] = larger(turnaround_pair[0], turnaround_pair[1]);
  assign turnaround_half[1] = larger(turnaround_pair[2], turnaround_pair[3]);

  // one count a beat
  always_comb begin
    late_total = 4'd0;
    for (int pair = 0; pair < 8; pair++) begin
      late_total = late_total + {3'd0, late_beat[pair]};
    end
  end

  assign late_sum = {1'b0, status_late_writes} + {10'd0, late_total};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_turnaround <= 8'd0;
      status_late_writes <= 13'd0;
    end else begin
      status_turnaround <= larger(turnaround_half[0], turnaround_half[1]);
      status_late_writes <= late_sum[13] ? 13'h1fff : late_sum[12:0];
    end
  end

endmodule
