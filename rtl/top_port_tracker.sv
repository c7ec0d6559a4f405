// Credits and in-flight passes of the eight window ports.
// A copy of each port's one-deep command queue is set at issue and emptied by
// pass_start, and a pass goes to the next port after the last one used whose
// queue is empty. Every issued pass is also kept in a per-port list in issue
// order until its pass_done, which turns the codeword's busy bit off in the
// same cycle.
module top_port_tracker #(
  parameter int PORTS = 8,
  parameter int DEPTH = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          issue,
  input  logic                          head_ready,
  input  logic [6:0]                    issue_codeword,
  input  logic [PORTS-1:0]              pass_start,
  input  logic [PORTS-1:0]              pass_done,
  output logic                          port_available,
  output logic [$clog2(PORTS)-1:0]      choice,
  output logic [PORTS-1:0][6:0]         port_passes,
  output logic [127:0]                  clear_mask
);

  localparam int PORT_BITS  = $clog2(PORTS);
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [PORTS-1:0]         queue_full;
  logic [PORTS-1:0]         port_free;
  logic [INDEX_BITS-1:0]    write_index [PORTS];
  logic [INDEX_BITS-1:0]    read_index [PORTS];
  logic [COUNT_BITS-1:0]    in_flight [PORTS];
  logic [6:0]               codeword [PORTS][DEPTH];
  logic [6:0]               oldest [PORTS];
  logic [PORTS-1:0]         push;
  logic [PORTS-1:0]         push_possible;
  logic [COUNT_BITS-1:0]    in_flight_next [PORTS];
  logic [PORT_BITS-1:0]     last_port;

  // next free port after the last one used
  always_comb begin
    logic [PORT_BITS-1:0] port;
    choice = last_port;
    for (int offset = PORTS; offset >= 1; offset--) begin
      port = last_port + PORT_BITS'(offset);
      if (port_free[port]) begin
        choice = port;
      end
    end
  end

  assign port_available = port_free != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_port <= PORT_BITS'(PORTS - 1);
    end else if (issue) begin
      last_port <= choice;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign push[p]           = issue && (choice == PORT_BITS'(p));
    assign in_flight_next[p] = in_flight[p] + COUNT_BITS'(push[p]) - COUNT_BITS'(pass_done[p]);
    assign port_free[p] = !queue_full[p] && (in_flight[p] != COUNT_BITS'(DEPTH));

    // Issue waits on the head's deadline compare, too late for a gate enable,
    // so the gates open for the chosen port whenever the head is ready.
    assign push_possible[p] = head_ready && port_free[p] && (choice == PORT_BITS'(p));

    logic state_clk;
    logic list_clk;

    clock_gate u_state_gate (
      .clk         (clk),
      .enable      (push_possible[p] | pass_start[p] | pass_done[p] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    clock_gate u_list_gate (
      .clk         (clk),
      .enable      (push_possible[p]),
      .test_enable (scan_en),
      .gated_clk   (list_clk)
    );

    // queue copy, list pointers and the count of passes sent
    always_ff @(posedge state_clk) begin
      if (!rst_n) begin
        queue_full[p]  <= 1'b0;
        write_index[p] <= '0;
        read_index[p]  <= '0;
        in_flight[p]   <= '0;
        port_passes[p] <= '0;
      end else begin
        queue_full[p] <= push[p] | (queue_full[p] & ~pass_start[p]);
        if (push[p]) begin
          write_index[p] <= write_index[p] + 1'b1;
          port_passes[p] <= port_passes[p] + 7'd1;
        end
        if (pass_done[p]) begin
          read_index[p] <= read_index[p] + 1'b1;
        end
        in_flight[p] <= in_flight_next[p];
      end
    end

    // codewords in flight, oldest at read_index
    always_ff @(posedge list_clk) begin
      if (push[p]) begin
        codeword[p][write_index[p]] <= issue_codeword;
      end
    end

    // Each port's oldest codeword in flight is kept in a register, so that a
    // completion clears its busy bit at once. Between the port's pushes and
    // completions the list entry at read_index already equals it, so the
    // state gate serves it as well.
    logic [INDEX_BITS-1:0] next_read;

    assign next_read = read_index[p] + INDEX_BITS'(pass_done[p]);

    always_ff @(posedge state_clk) begin
      if (push[p] && in_flight_next[p] == COUNT_BITS'(1)) begin
        oldest[p] <= issue_codeword;
      end else begin
        oldest[p] <= codeword[p][next_read];
      end
    end
  end

  // busy bits released by completions
  logic [127:0] clear_next;

  always_comb begin
    clear_next = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (pass_done[p]) begin
        clear_next[oldest[p]] = 1'b1;
      end
    end
  end

  assign clear_mask = clear_next;

endmodule
