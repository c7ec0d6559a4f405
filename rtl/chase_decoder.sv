// Chase soft-input decoder of the extended BCH(256,239) code with 16 test patterns, one pass
// every 8 cycles and the first output beat 16 cycles after the last input beat. The input values
// wait in a buffer of two 64x64 RAMs (8 slots of 8 beats) while the core decodes the pass. The
// magnitudes at algebraic error positions come from a flop copy of the pass's 256 magnitudes,
// filled beat by beat and then copied whole into a lookup bank that the error element indexes.
module chase_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rd_valid,
  input  logic         rd_last,
  input  logic [3:0]   rd_scale,
  input  logic [127:0] rd_data,

  output logic         wb_valid,
  output logic         wb_last,
  output logic [127:0] wb_data,
  input  logic         wb_ready
);

  // soft-value buffer
  logic         buffer_write;
  logic [5:0]   buffer_write_address;
  logic [127:0] buffer_write_data;
  logic         buffer_read;
  logic [5:0]   buffer_read_address;
  logic [127:0] buffer_read_data;

  ram_64x64_2p u_buffer_low (
    .clk          (clk),
    .read_enable  (buffer_read),
    .read_addr    (buffer_read_address),
    .read_data    (buffer_read_data[63:0]),
    .write_enable (buffer_write),
    .write_addr   (buffer_write_address),
    .write_data   (buffer_write_data[63:0])
  );

  ram_64x64_2p u_buffer_high (
    .clk          (clk),
    .read_enable  (buffer_read),
    .read_addr    (buffer_read_address),
    .read_data    (buffer_read_data[127:64]),
    .write_enable (buffer_write),
    .write_addr   (buffer_write_address),
    .write_data   (buffer_write_data[127:64])
  );

  // input stage
  logic                 context_write;
  logic                 pass_start;
  logic [7:0]           syndrome1;
  logic [7:0]           syndrome3;
  logic                 parity;
  logic [2:0]           parity_magnitude;
  logic [3:0]           scale;
  logic [3:0][7:0]      least_position;
  logic [3:0][2:0]      least_magnitude;
  logic [3:0][7:0]      least_element;
  logic [3:0][7:0]      least_cube;
  logic [3:0]           least_parity;
  logic [1:0][7:0]      settled_element;
  logic [255:0][2:0]    element_magnitude;

  chase_input_stage u_input (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .rd_valid          (rd_valid),
    .rd_last           (rd_last),
    .rd_scale          (rd_scale),
    .rd_data           (rd_data),
    .buffer_write      (buffer_write),
    .buffer_address    (buffer_write_address),
    .buffer_data       (buffer_write_data),
    .context_write     (context_write),
    .pass_start        (pass_start),
    .syndrome1         (syndrome1),
    .syndrome3         (syndrome3),
    .parity            (parity),
    .parity_magnitude  (parity_magnitude),
    .scale             (scale),
    .least_position    (least_position),
    .least_magnitude   (least_magnitude),
    .least_element     (least_element),
    .least_cube        (least_cube),
    .least_parity      (least_parity),
    .settled_element   (settled_element),
    .element_magnitude (element_magnitude)
  );

  // test patterns and their sorted list
  logic                 list_done;
  logic [15:0][7:0]     pattern_error1;
  logic [15:0][7:0]     pattern_error2;
  logic [15:0]          pattern_valid1;
  logic [15:0]          pattern_valid2;
  logic [15:0][4:0]     pattern_special;
  logic [15:0][3:0]     order_pattern;
  logic [15:0]          order_fail;
  logic [15:0][5:0]     order_metric;
  logic [3:0][7:0]      late_position;
  logic [3:0]           late_scale;

  chase_patterns u_patterns (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .context_write     (context_write),
    .pass_start        (pass_start),
    .syndrome1         (syndrome1),
    .syndrome3         (syndrome3),
    .parity            (parity),
    .parity_magnitude  (parity_magnitude),
    .scale             (scale),
    .least_position    (least_position),
    .least_magnitude   (least_magnitude),
    .least_element     (least_element),
    .least_cube        (least_cube),
    .least_parity      (least_parity),
    .settled_element   (settled_element),
    .element_magnitude (element_magnitude),
    .list_done         (list_done),
    .pattern_error1    (pattern_error1),
    .pattern_error2    (pattern_error2),
    .pattern_valid1    (pattern_valid1),
    .pattern_valid2    (pattern_valid2),
    .pattern_special   (pattern_special),
    .order_pattern     (order_pattern),
    .order_fail        (order_fail),
    .order_metric      (order_metric),
    .late_position     (late_position),
    .late_scale        (late_scale)
  );

  // selection
  logic                 record_valid;
  logic                 record_none;
  logic [3:0]           record_scale;
  logic [15:1][4:0]     record_weight;
  logic [15:1]          record_candidate;
  logic [15:0][7:0]     record_error1;
  logic [15:0][7:0]     record_error2;
  logic [15:0]          record_valid1;
  logic [15:0]          record_valid2;
  logic [4:0][3:0]      record_special_weight;
  logic [4:0]           record_special_flip;
  logic [3:0][7:0]      record_special_position;

  chase_select u_select (
    .list_done               (list_done),
    .pattern_error1          (pattern_error1),
    .pattern_error2          (pattern_error2),
    .pattern_valid1          (pattern_valid1),
    .pattern_valid2          (pattern_valid2),
    .pattern_special         (pattern_special),
    .order_pattern           (order_pattern),
    .order_fail              (order_fail),
    .order_metric            (order_metric),
    .late_position           (late_position),
    .late_scale              (late_scale),
    .record_valid            (record_valid),
    .record_none             (record_none),
    .record_scale            (record_scale),
    .record_weight           (record_weight),
    .record_candidate        (record_candidate),
    .record_error1           (record_error1),
    .record_error2           (record_error2),
    .record_valid1           (record_valid1),
    .record_valid2           (record_valid2),
    .record_special_weight   (record_special_weight),
    .record_special_flip     (record_special_flip),
    .record_special_position (record_special_position)
  );

  // soft output
  chase_output_stage u_output (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .record_valid            (record_valid),
    .record_none             (record_none),
    .record_scale            (record_scale),
    .record_weight           (record_weight),
    .record_candidate        (record_candidate),
    .record_error1           (record_error1),
    .record_error2           (record_error2),
    .record_valid1           (record_valid1),
    .record_valid2           (record_valid2),
    .record_special_weight   (record_special_weight),
    .record_special_flip     (record_special_flip),
    .record_special_position (record_special_position),
    .buffer_read             (buffer_read),
    .buffer_address          (buffer_read_address),
    .buffer_data             (buffer_read_data),
    .wb_valid                (wb_valid),
    .wb_last                 (wb_last),
    .wb_data                 (wb_data),
    .wb_ready                (wb_ready)
  );

endmodule
