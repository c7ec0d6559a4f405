// Window partition. Sixteen banks hold eight blocks of soft values, slot s at
// addresses 8s to 8s+7 of every bank. Each bank has its own arbiters for the ingress
// writer, the egress reader and the eight port sequencers, which stream codeword
// passes to the decoders beat by beat and write their results back in order.
module fec_window (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              test_mode,
  input  logic [11:0]                       scan_in,
  output logic [11:0]                       scan_out,

  // ingress and egress
  input  logic                              ing_valid,
  input  logic                              ing_first,
  input  logic [127:0]                      ing_data,
  output logic                              egr_valid,
  output logic                              egr_first,
  output logic [31:0]                       egr_data,

  // pass commands
  input  logic                              pass_valid,
  input  logic [2:0]                        pass_port,
  input  logic [2:0]                        pass_slot,
  input  logic [3:0]                        pass_row,
  input  logic                              pass_mode,
  input  logic [3:0]                        pass_scale,
  output logic [fec_pkg::PORTS-1:0]         pass_start,
  output logic [fec_pkg::PORTS-1:0]         pass_done,

  // decoder streams
  output logic [fec_pkg::PORTS-1:0]         sv_rd_valid,
  output logic [fec_pkg::PORTS-1:0]         sv_rd_last,
  output logic [4*fec_pkg::PORTS-1:0]       sv_rd_scale,
  output logic [128*fec_pkg::PORTS-1:0]     sv_rd_data,
  input  logic [fec_pkg::PORTS-1:0]         sv_wb_valid,
  input  logic [fec_pkg::PORTS-1:0]         sv_wb_last,
  input  logic [128*fec_pkg::PORTS-1:0]     sv_wb_data,
  output logic [fec_pkg::PORTS-1:0]         sv_wb_ready,

  // status
  output logic [7:0]                        status_turnaround,
  output logic [12:0]                       status_late_writes
);

  localparam int PORTS = fec_pkg::PORTS;
  localparam int BANKS = fec_pkg::BANKS;

  // ingress and egress
  logic [7:0]                   ingress_pair;
  logic [5:0]                   ingress_addr;
  logic [1:0][63:0]             ingress_word;
  logic [7:0]                   egress_pair;
  logic [5:0]                   egress_addr;
  logic                         egress_beat;
  logic                         egress_first;
  logic [7:0]                   slot_valid;
  logic [7:0]                   slot_generation;
  logic [7:0]                   slot_opened;
  logic [7:0]                   filling_slot;
  logic [5:0]                   filling_beat;

  // port requests
  logic [PORTS-1:0][7:0]        read_later_pairs;
  logic [PORTS-1:0][7:0]        read_first_pairs;
  logic [PORTS-1:0][1:0][5:0]   read_addr;
  logic [PORTS-1:0]             read_granted;
  logic [PORTS-1:0][7:0]        read_select;
  logic [PORTS-1:0]             read_emit;
  logic [PORTS-1:0][127:0]      read_beat_data;
  logic [PORTS-1:0][7:0]        write_later_pairs;
  logic [PORTS-1:0][7:0]        write_first_pairs;
  logic [PORTS-1:0][1:0][5:0]   write_addr;
  logic [PORTS-1:0]             write_generation;
  logic [PORTS-1:0]             write_reused;
  logic [PORTS-1:0]             write_once;
  logic [PORTS-1:0]             write_granted;
  logic [PORTS-1:0][fec_pkg::WRITE_BACK_ENTRIES-1:0] write_capture;
  logic [PORTS-1:0][fec_pkg::WRITE_BACK_ENTRIES-1:0] write_head;
  logic [PORTS-1:0][127:0]      head_word;

  // banks
  logic [BANKS-1:0]             ram_read_enable;
  logic [BANKS-1:0][5:0]        ram_read_addr;
  logic [BANKS-1:0][63:0]       ram_read_data;
  logic [BANKS-1:0]             ram_write_enable;
  logic [BANKS-1:0][5:0]        ram_write_addr;
  logic [BANKS-1:0][63:0]       ram_write_data;
  logic [BANKS-1:0]             read_loaded;
  logic [BANKS-1:0]             read_zero;

  // grants
  logic [BANKS-1:0][PORTS-1:0]  read_pick;
  logic [BANKS-1:0][PORTS-1:0]  write_pick;
  logic [BANKS-1:0][PORTS-1:0]  write_port_grant;
  logic [BANKS-1:0]             write_ingress_grant;
  logic [BANKS-1:0]             write_late;
  logic [BANKS-1:0][2:0]        write_flags;
  logic [7:0]                   late_beat;

  // figures
  logic [PORTS-1:0][7:0]        turnaround;

  logic [12:0]                  unused_scan;
  logic [PORTS-1:0]             unused_last;

  // scan chains are stitched in layout
  assign scan_out = 12'd0;
  assign unused_scan = {scan_in, test_mode};

  // write-back beats are counted, so their last flag is redundant
  assign unused_last = sv_wb_last;

  // ingress writer and egress reader
  window_ingress u_ingress (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ing_valid       (ing_valid),
    .ing_first       (ing_first),
    .ing_data        (ing_data),
    .ingress_pair    (ingress_pair),
    .ingress_addr    (ingress_addr),
    .ingress_word    (ingress_word),
    .egress_pair     (egress_pair),
    .egress_addr     (egress_addr),
    .egress_beat     (egress_beat),
    .egress_first    (egress_first),
    .slot_valid      (slot_valid),
    .slot_generation (slot_generation),
    .slot_opened     (slot_opened),
    .filling_slot    (filling_slot),
    .filling_beat    (filling_beat)
  );

  window_egress u_egress (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .egress_beat   (egress_beat),
    .egress_first  (egress_first),
    .egress_pair   (egress_pair),
    .ram_read_data (ram_read_data),
    .egr_valid     (egr_valid),
    .egr_first     (egr_first),
    .egr_data      (egr_data)
  );

  // banks with their arbiters and write crossbars
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [PORTS-1:0][63:0] port_word;
    logic [PORTS-1:0]       pair_read_pick;
    logic [PORTS-1:0]       pair_write_pick;
    logic                   pair_ram_read_enable;
    logic                   pair_read_loaded;
    logic [PORTS-1:0]       pair_write_port_grant;
    logic                   pair_write_ingress_grant;
    logic [2:0]             pair_write_flags;

    // the odd bank of a pair follows the even one
    if (bank % 2 == 1) begin : g_follow
      assign pair_read_pick = read_pick[bank - 1];
      assign pair_write_pick = write_pick[bank - 1];
      assign pair_ram_read_enable = ram_read_enable[bank - 1];
      assign pair_read_loaded = read_loaded[bank - 1];
      assign pair_write_port_grant = write_port_grant[bank - 1];
      assign pair_write_ingress_grant = write_ingress_grant[bank - 1];
      assign pair_write_flags = write_flags[bank - 1];
    end else begin : g_lead
      assign pair_read_pick = '0;
      assign pair_write_pick = '0;
      assign pair_ram_read_enable = 1'b0;
      assign pair_read_loaded = 1'b0;
      assign pair_write_port_grant = '0;
      assign pair_write_ingress_grant = 1'b0;
      assign pair_write_flags = '0;
    end

    bank_arbiter #(
      .BANK (bank)
    ) u_arbiter (
      .clk                 (clk),
      .rst_n               (rst_n),
      .read_later_pairs    (read_later_pairs),
      .read_first_pairs    (read_first_pairs),
      .read_addr           (read_addr),
      .write_later_pairs   (write_later_pairs),
      .write_first_pairs   (write_first_pairs),
      .write_addr          (write_addr),
      .write_generation    (write_generation),
      .write_reused        (write_reused),
      .write_once          (write_once),
      .egress_pair         (egress_pair),
      .egress_addr         (egress_addr),
      .ingress_pair        (ingress_pair),
      .ingress_addr        (ingress_addr),
      .slot_valid          (slot_valid),
      .slot_generation     (slot_generation),
      .filling_slot        (filling_slot),
      .filling_beat        (filling_beat),
      .pair_read_pick           (pair_read_pick),
      .pair_write_pick          (pair_write_pick),
      .pair_ram_read_enable     (pair_ram_read_enable),
      .pair_read_loaded         (pair_read_loaded),
      .pair_write_port_grant    (pair_write_port_grant),
      .pair_write_ingress_grant (pair_write_ingress_grant),
      .pair_write_flags         (pair_write_flags),
      .read_pick           (read_pick[bank]),
      .write_pick          (write_pick[bank]),
      .ram_read_enable     (ram_read_enable[bank]),
      .ram_read_addr       (ram_read_addr[bank]),
      .read_loaded         (read_loaded[bank]),
      .read_zero           (read_zero[bank]),
      .write_port_grant    (write_port_grant[bank]),
      .write_ingress_grant (write_ingress_grant[bank]),
      .ram_write_enable    (ram_write_enable[bank]),
      .ram_write_addr      (ram_write_addr[bank]),
      .write_late          (write_late[bank]),
      .write_flags         (write_flags[bank])
    );

    for (genvar p = 0; p < PORTS; p++) begin : g_port_word
      assign port_word[p] = head_word[p][64 * (bank % 2) +: 64];
    end

    window_write_crossbar u_write_crossbar (
      .clk            (clk),
      .scan_en        (scan_en),
      .ingress_word   (ingress_word[bank % 2]),
      .port_word      (port_word),
      .ingress_select (write_ingress_grant[bank]),
      .port_select    (write_port_grant[bank]),
      .write_data     (ram_write_data[bank])
    );

    ram_64x64_2p u_ram (
      .clk          (clk),
      .read_enable  (ram_read_enable[bank]),
      .read_addr    (ram_read_addr[bank]),
      .read_data    (ram_read_data[bank]),
      .write_enable (ram_write_enable[bank]),
      .write_addr   (ram_write_addr[bank]),
      .write_data   (ram_write_data[bank])
    );
  end

  window_read_crossbar u_read_crossbar (
    .clk           (clk),
    .scan_en       (scan_en),
    .ram_read_data (ram_read_data),
    .read_loaded   (read_loaded),
    .read_zero     (read_zero),
    .select        (read_select),
    .emit          (read_emit),
    .beat_data     (read_beat_data)
  );

  // A port wins both banks of its pair or neither, and only its own pair can
  // pick it, so the even banks' winners tell each port its grant.
  always_comb begin
    read_granted = '0;
    write_granted = '0;
    for (int pair = 0; pair < 8; pair++) begin
      read_granted = read_granted | read_pick[2 * pair];
      write_granted = write_granted | write_pick[2 * pair];
    end
  end

  // port sequencers with their write-back buffers
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    window_sequencer #(
      .PORT (p)
    ) u_sequencer (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .slot_generation   (slot_generation),
      .slot_opened       (slot_opened),
      .pass_valid        (pass_valid),
      .pass_port         (pass_port),
      .pass_slot         (pass_slot),
      .pass_row          (pass_row),
      .pass_mode         (pass_mode),
      .pass_scale        (pass_scale),
      .pass_start        (pass_start[p]),
      .pass_done         (pass_done[p]),
      .read_later_pairs  (read_later_pairs[p]),
      .read_first_pairs  (read_first_pairs[p]),
      .read_addr         (read_addr[p]),
      .read_granted      (read_granted[p]),
      .read_select       (read_select[p]),
      .read_emit         (read_emit[p]),
      .sv_rd_valid       (sv_rd_valid[p]),
      .sv_rd_last        (sv_rd_last[p]),
      .sv_rd_scale       (sv_rd_scale[4*p +: 4]),
      .sv_wb_valid       (sv_wb_valid[p]),
      .sv_wb_ready       (sv_wb_ready[p]),
      .write_capture     (write_capture[p]),
      .write_head        (write_head[p]),
      .write_later_pairs (write_later_pairs[p]),
      .write_first_pairs (write_first_pairs[p]),
      .write_addr        (write_addr[p]),
      .write_generation  (write_generation[p]),
      .write_reused      (write_reused[p]),
      .write_once        (write_once[p]),
      .write_granted     (write_granted[p]),
      .turnaround        (turnaround[p])
    );

    window_write_buffer u_write_buffer (
      .clk       (clk),
      .scan_en   (scan_en),
      .beat_data (sv_wb_data[128*p +: 128]),
      .capture   (write_capture[p]),
      .head      (write_head[p]),
      .head_word (head_word[p])
    );

    assign sv_rd_data[128*p +: 128] = read_beat_data[p];
  end

  // late write-back beats, one count for the two banks of a pair
  for (genvar pair = 0; pair < 8; pair++) begin : g_late
    assign late_beat[pair] = write_late[2 * pair] | write_late[2 * pair + 1];
  end

  window_status u_status (
    .clk                (clk),
    .rst_n              (rst_n),
    .turnaround         (turnaround),
    .late_beat          (late_beat),
    .status_turnaround  (status_turnaround),
    .status_late_writes (status_late_writes)
  );

endmodule
