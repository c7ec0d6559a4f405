// Read and write arbiters of one bank. Each port holds at most one read and one
// write request, for one bank pair, in its own request registers. The egress reader
// always wins the read port and the ingress writer the write port, then beats 1 to 7
// win over beat 0, and one round-robin pointer per port shares the rest. A port
// sends a beat 0 that has waited (a read four cycles, a write-back one) as a
// continuing beat. Both banks of a pair see the same requests and grant alike, so
// the odd bank takes the even bank's winners and grant registers.
// The grant is registered: a read grant drives the bank's enable and address, a
// write grant the write crossbar register, which writes the bank in the cycle after.
module bank_arbiter #(
  parameter int BANK = 0
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // requests
  input  logic [fec_pkg::PORTS-1:0][7:0]       read_later_pairs,
  input  logic [fec_pkg::PORTS-1:0][7:0]       read_first_pairs,
  input  logic [fec_pkg::PORTS-1:0][1:0][5:0]  read_addr,
  input  logic [fec_pkg::PORTS-1:0][7:0]       write_later_pairs,
  input  logic [fec_pkg::PORTS-1:0][7:0]       write_first_pairs,
  input  logic [fec_pkg::PORTS-1:0][1:0][5:0]  write_addr,
  input  logic [fec_pkg::PORTS-1:0]            write_generation,
  input  logic [fec_pkg::PORTS-1:0]            write_reused,
  input  logic [fec_pkg::PORTS-1:0]            write_once,
  input  logic [7:0]                           egress_pair,
  input  logic [5:0]                           egress_addr,
  input  logic [7:0]                           ingress_pair,
  input  logic [5:0]                           ingress_addr,
  input  logic [7:0]                           slot_valid,
  input  logic [7:0]                           slot_generation,
  input  logic [7:0]                           filling_slot,
  input  logic [5:0]                           filling_beat,

  // the even bank's winners and grants, for the odd bank
  input  logic [fec_pkg::PORTS-1:0]            pair_read_pick,
  input  logic [fec_pkg::PORTS-1:0]            pair_write_pick,
  input  logic                                 pair_ram_read_enable,
  input  logic                                 pair_read_loaded,
  input  logic [fec_pkg::PORTS-1:0]            pair_write_port_grant,
  input  logic                                 pair_write_ingress_grant,
  input  logic [2:0]                           pair_write_flags,

  // winners of this cycle
  output logic [fec_pkg::PORTS-1:0]            read_pick,
  output logic [fec_pkg::PORTS-1:0]            write_pick,

  // bank read, and the bank register load in the cycle after it
  output logic                                 ram_read_enable,
  output logic [5:0]                           ram_read_addr,
  output logic                                 read_loaded,
  output logic                                 read_zero,

  // write crossbar selects, then the bank write
  output logic [fec_pkg::PORTS-1:0]            write_port_grant,
  output logic                                 write_ingress_grant,
  output logic                                 ram_write_enable,
  output logic [5:0]                           ram_write_addr,
  output logic                                 write_late,
  output logic [2:0]                           write_flags
);

  localparam int PORTS = fec_pkg::PORTS;
  localparam int PAIR = BANK / 2;
  localparam int HALF = BANK % 2;

  logic [PORTS-1:0] read_later;
  logic [PORTS-1:0] read_first;
  logic [PORTS-1:0] write_later;
  logic [PORTS-1:0] write_first;
  logic [PORTS-1:0] read_candidates;
  logic [PORTS-1:0] write_candidates;
  logic             egress_hit;
  logic             ingress_hit;
  logic [5:0]       read_pick_addr;
  logic [5:0]       write_pick_addr;
  logic             write_pick_generation;
  logic             write_pick_reused;
  logic             write_pick_once;
  logic             read_port;
  logic [5:0]       write_grant_addr;
  logic             write_grant_generation;
  logic             write_grant_reused;
  logic             write_grant_once;
  logic [2:0]       write_slot;
  logic             write_unread;
  logic             write_keep;
  logic             write_stale;
  logic             write_port_any;

  // Requests for this pair. The ports register beat 0 and the continuing beats
  // apart, so the class test needs no gate ahead of it.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      read_later[p] = read_later_pairs[p][PAIR];
      read_first[p] = read_first_pairs[p][PAIR];
      write_later[p] = write_later_pairs[p][PAIR];
      write_first[p] = write_first_pairs[p][PAIR];
    end
  end

  assign egress_hit = egress_pair[PAIR];
  assign ingress_hit = ingress_pair[PAIR];

  // beats 1 to 7 first, then one pointer over the ports
  assign read_candidates = (|read_later) ? read_later : read_first;
  assign write_candidates = (|write_later) ? write_later : write_first;

  if (HALF == 0) begin : g_pick
    bank_round_robin u_read_round_robin (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (read_candidates),
      .blocked (egress_hit),
      .grant   (read_pick)
    );

    bank_round_robin u_write_round_robin (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (write_candidates),
      .blocked (ingress_hit),
      .grant   (write_pick)
    );
  end else begin : g_pair_pick
    assign read_pick = pair_read_pick;
    assign write_pick = pair_write_pick;
  end

  // address of the winner
  always_comb begin
    read_pick_addr = 6'd0;
    write_pick_addr = 6'd0;
    write_pick_generation = 1'b0;
    write_pick_reused = 1'b0;
    write_pick_once = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      read_pick_addr = read_pick_addr | (read_addr[p][HALF] & {6{read_pick[p]}});
      write_pick_addr = write_pick_addr | (write_addr[p][HALF] & {6{write_pick[p]}});
      write_pick_generation = write_pick_generation | (write_generation[p] & write_pick[p]);
      write_pick_reused = write_pick_reused | (write_reused[p] & write_pick[p]);
      write_pick_once = write_pick_once | (write_once[p] & write_pick[p]);
    end
  end

  // grant registers, shared by the pair
  if (HALF == 0) begin : g_grant
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ram_read_enable <= 1'b0;
        read_port <= 1'b0;
        read_loaded <= 1'b0;
        write_port_grant <= '0;
        write_ingress_grant <= 1'b0;
      end else begin
        ram_read_enable <= egress_hit | (|read_pick);
        read_port <= |read_pick;
        read_loaded <= read_port;
        write_port_grant <= write_pick;
        write_ingress_grant <= ingress_hit;
      end
    end

    always_ff @(posedge clk) begin
      write_grant_generation <= write_pick_generation;
      write_grant_reused <= write_pick_reused;
      write_grant_once <= write_pick_once;
    end
  end else begin : g_pair_grant
    assign ram_read_enable = pair_ram_read_enable;
    assign read_loaded = pair_read_loaded;
    assign write_port_grant = pair_write_port_grant;
    assign write_ingress_grant = pair_write_ingress_grant;
    assign {write_grant_generation, write_grant_reused, write_grant_once} = pair_write_flags;
  end

  assign write_flags = {write_grant_generation, write_grant_reused, write_grant_once};

  // bank write and the late count, this bank's own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_write_enable <= 1'b0;
      write_late <= 1'b0;
    end else begin
      ram_write_enable <= (write_ingress_grant | write_port_any) & write_keep;
      write_late <= write_port_any & write_stale;
    end
  end

  always_ff @(posedge clk) begin
    ram_read_addr <= egress_hit ? egress_addr : read_pick_addr;
    read_zero <= !slot_valid[ram_read_addr[5:3]];
    write_grant_addr <= ingress_hit ? ingress_addr : write_pick_addr;
    ram_write_addr <= write_grant_addr;
  end

  // A write-back is dropped and counted late when its pass is marked, when its slot
  // has taken two blocks since the command, or when it has taken one and egress has
  // requested this beat of the leaving block (the bank write would come at or after
  // the egress read). A write into a slot without a block is dropped uncounted. The
  // port's counts lag the slot by up to three cycles, in which a slot takes at most
  // one block, so the generation tells whether that block is counted: equal to the
  // pass's generation means none or two, different means exactly one. The ingress
  // writer and the ports never hold the write grant together.
  assign write_slot = write_grant_addr[5:3];
  assign write_unread = filling_slot[write_slot] & ({write_grant_addr[2:0], 3'(PAIR)} >= filling_beat);
  assign write_port_any = |write_port_grant;
  assign write_stale = slot_valid[write_slot]
                     & (write_grant_reused
                        | ((write_grant_generation == slot_generation[write_slot]) ? write_grant_once : !write_unread));
  assign write_keep = write_ingress_grant | (slot_valid[write_slot] & !write_stale);

endmodule
