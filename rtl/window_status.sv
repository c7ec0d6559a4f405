// Window status: largest turnaround, count of late write-back beats and the cycle count that stamps passes
module window_status (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [fec_pkg::PORTS-1:0]         turnaround_valid,
  input  logic [fec_pkg::PORTS-1:0][7:0]    turnaround,
  input  logic [7:0]                        late_beat,
  output logic [7:0]                        cycle_count,

  output logic [7:0]                        status_turnaround,
  output logic [12:0]                       status_late_writes
);

  localparam int PORTS = fec_pkg::PORTS;

  logic [7:0]  turnaround_largest;
  logic [3:0]  late_total;
  logic [13:0] late_sum;

  // largest new figure of this cycle
  always_comb begin
    turnaround_largest = status_turnaround;
    for (int p = 0; p < PORTS; p++) begin
      if (turnaround_valid[p] & (turnaround[p] > turnaround_largest))
        turnaround_largest = turnaround[p];
    end
  end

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
      cycle_count <= 8'd0;
      status_turnaround <= 8'd0;
      status_late_writes <= 13'd0;
    end else begin
      cycle_count <= cycle_count + 8'd1;
      status_turnaround <= turnaround_largest;
      status_late_writes <= late_sum[13] ? 13'h1fff : late_sum[12:0];
    end
  end

endmodule
