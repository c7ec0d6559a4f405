// Credits and in-flight passes of the eight window ports.
// A copy of each port's one-deep command queue is set at issue and emptied by
// pass_start, and a pass goes to the next connected port after the last one used
// whose queue is empty. Every issued pass is also kept in a per-port list in issue
// order until its pass_done, which turns the codeword's busy bit off in the
// same cycle.
module top_port_tracker #(
  parameter int               PORTS     = 8,
  parameter int               DEPTH     = 8,
  parameter logic [PORTS-1:0] CONNECTED = '1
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

  logic [PORTS-1:0]         port_free;
  logic [PORTS-1:0]         port_start;
  logic [PORTS-1:0]         port_done;
  logic [6:0]               oldest [PORTS];
  logic [PORT_BITS-1:0]     last_port;

  // Ports without a decoder are never chosen, and their completion inputs are
  // ignored so that their state is constant.
  assign port_start = pass_start & CONNECTED;
  assign port_done  = pass_done & CONNECTED;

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
    logic                  queue_full;
    logic [INDEX_BITS-1:0] write_index;
    logic [INDEX_BITS-1:0] read_index;
    logic [COUNT_BITS-1:0] in_flight;
    logic [COUNT_BITS-1:0] in_flight_next;
    logic [6:0]            passes;
    logic                  push;
    logic                  push_possible;

    assign push           = issue && (choice == PORT_BITS'(p));
    assign in_flight_next = in_flight + COUNT_BITS'(push) - COUNT_BITS'(port_done[p]);
    assign port_free[p]   = CONNECTED[p] && !queue_full && (in_flight != COUNT_BITS'(DEPTH));

    // Issue waits on the head's deadline compare, too late for a gate enable,
    // so the gates open for the chosen port whenever the head is ready.
    assign push_possible = head_ready && port_free[p] && (choice == PORT_BITS'(p));

    logic state_clk;
    logic list_clk;

    clock_gate u_state_gate (
      .clk         (clk),
      .enable      (push_possible | port_start[p] | port_done[p] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    clock_gate u_list_gate (
      .clk         (clk),
      .enable      (push_possible),
      .test_enable (scan_en),
      .gated_clk   (list_clk)
    );

    // queue copy, list pointers and the count of passes sent
    always_ff @(posedge state_clk) begin
      if (!rst_n) begin
        queue_full  <= 1'b0;
        write_index <= '0;
        read_index  <= '0;
        in_flight   <= '0;
        passes      <= '0;
      end else begin
        queue_full <= push | (queue_full & ~port_start[p]);
        if (push) begin
          write_index <= write_index + 1'b1;
          passes      <= passes + 7'd1;
        end
        if (port_done[p]) begin
          read_index <= read_index + 1'b1;
        end
        in_flight <= in_flight_next;
      end
    end

    assign port_passes[p] = passes;

    // codewords in flight, oldest at read_index
    logic [6:0] codeword [DEPTH];

    always_ff @(posedge list_clk) begin
      if (push) begin
        codeword[write_index] <= issue_codeword;
      end
    end

    // Each port's oldest codeword in flight is kept in a register, so that a
    // completion clears its busy bit at once. Between the port's pushes and
    // completions the list entry at read_index already equals it, so the
    // state gate serves it as well.
    logic [INDEX_BITS-1:0] next_read;
    logic [6:0]            oldest_codeword;

    assign next_read = read_index + INDEX_BITS'(port_done[p]);

    always_ff @(posedge state_clk) begin
      if (push && in_flight_next == COUNT_BITS'(1)) begin
        oldest_codeword <= issue_codeword;
      end else begin
        oldest_codeword <= codeword[next_read];
      end
    end

    assign oldest[p] = oldest_codeword;
  end

  // busy bits released by completions
  logic [127:0] clear_next;

  always_comb begin
    clear_next = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (port_done[p]) begin
        clear_next[oldest[p]] = 1'b1;
      end
    end
  end

  assign clear_mask = clear_next;

endmodule
