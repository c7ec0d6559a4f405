// GF(2^8) arithmetic and constant tables of the component code
package chase_gf_pkg;

  localparam logic [8:0] FIELD_POLY = 9'h11D;

  typedef logic [7:0] element_t;

  function automatic element_t gf_mul(element_t a, element_t b);
    logic [14:0] product;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product = product ^ (15'(a) << i);
    end
    for (int i = 14; i >= 8; i--) begin
      if (product[i])
        product = product ^ (15'(FIELD_POLY) << (i - 8));
    end
    return product[7:0];
  endfunction

  // alpha^power for 0 <= power
  function automatic element_t gf_exp(int power);
    element_t value;
    value = 8'd1;
    for (int i = 0; i < power % 255; i++)
      value = gf_mul(value, 8'd2);
    return value;
  endfunction

  // alpha^(step * k) for k = 0..31
  function automatic logic [31:0][7:0] lane_table(int step);
    logic [31:0][7:0] table_out;
    element_t value;
    element_t factor;
    factor = gf_exp(step);
    value = 8'd1;
    for (int k = 0; k < 32; k++) begin
      table_out[k] = value;
      value = gf_mul(value, factor);
    end
    return table_out;
  endfunction

  // x^-3 for every x, with 0 mapped to 0
  function automatic logic [255:0][7:0] inverse_cube_table();
    logic [255:0][7:0] table_out;
    logic [254:0][7:0] powers;
    logic [255:0][7:0] logs;
    element_t value;
    value = 8'd1;
    logs = '0;
    for (int i = 0; i < 255; i++) begin
      powers[i] = value;
      logs[value] = 8'(i);
      value = gf_mul(value, 8'd2);
    end
    table_out[0] = 8'd0;
    for (int x = 1; x < 256; x++)
      table_out[x] = powers[(765 - 3 * int'(logs[x])) % 255];
    return table_out;
  endfunction

  // absolute trace, 0 or 1
  function automatic logic gf_trace(element_t a);
    element_t sum;
    element_t power;
    sum = a;
    power = a;
    for (int i = 1; i < 8; i++) begin
      power = gf_mul(power, power);
      sum = sum ^ power;
    end
    return sum[0];
  endfunction

  function automatic element_t trace_mask();
    element_t mask;
    for (int j = 0; j < 8; j++)
      mask[j] = gf_trace(element_t'(1 << j));
    return mask;
  endfunction

  // Columns of a linear map M with (Mk)^2 + Mk = k for every k of trace 0. A basis
  // vector of trace 1 is paired with one fixed such vector c, so any k of trace 0
  // uses those columns an even number of times and the c terms cancel.
  function automatic logic [7:0][7:0] half_trace_columns();
    logic [7:0][7:0] columns;
    element_t mask;
    element_t target;
    int pair;
    mask = trace_mask();
    pair = 0;
    for (int j = 7; j >= 0; j--) begin
      if (mask[j])
        pair = j;
    end
    for (int j = 0; j < 8; j++) begin
      target = element_t'(1 << j);
      if (mask[j])
        target = target ^ element_t'(1 << pair);
      columns[j] = 8'd0;
      for (int y = 255; y >= 0; y--) begin
        if ((gf_mul(element_t'(y), element_t'(y)) ^ element_t'(y)) == target)
          columns[j] = element_t'(y);
      end
    end
    return columns;
  endfunction

  // position of every nonzero element, log(0) set to 0
  function automatic logic [255:0][7:0] log_table();
    logic [255:0][7:0] logs;
    element_t value;
    value = 8'd1;
    logs = '0;
    for (int i = 0; i < 255; i++) begin
      logs[value] = 8'(i);
      value = gf_mul(value, 8'd2);
    end
    return logs;
  endfunction

  // alpha^(step * p) for every position p of a codeword, with 0 at the overall parity position
  function automatic logic [255:0][7:0] position_table(int step);
    logic [255:0][7:0] table_out;
    element_t value;
    element_t factor;
    factor = gf_exp(step);
    value = 8'd1;
    for (int p = 0; p < 255; p++) begin
      table_out[p] = value;
      value = gf_mul(value, factor);
    end
    table_out[255] = 8'd0;
    return table_out;
  endfunction

  localparam logic [31:0][7:0] LANE_POWER = lane_table(1);
  localparam logic [31:0][7:0] LANE_POWER3 = lane_table(3);
  localparam logic [255:0][7:0] POSITION_POWER = position_table(1);
  localparam logic [255:0][7:0] POSITION_CUBE = position_table(3);
  localparam logic [255:0][7:0] INVERSE_CUBE = inverse_cube_table();
  localparam logic [255:0][7:0] LOG = log_table();
  localparam element_t TRACE_MASK = trace_mask();
  localparam logic [7:0][7:0] HALF_TRACE = half_trace_columns();

  // syndrome steps and final factors
  localparam element_t ALPHA_STEP1 = gf_exp(223);
  localparam element_t ALPHA_STEP3 = gf_exp(159);
  localparam element_t ALPHA_LAST1 = gf_exp(192);
  localparam element_t ALPHA_BEAT1 = gf_exp(224);
  localparam element_t ALPHA_LAST3 = gf_exp(66);
  localparam element_t ALPHA_BEAT3 = gf_exp(162);

  // one beat back in position, alpha^-32
  localparam element_t ALPHA_BACK = gf_exp(223);

endpackage
