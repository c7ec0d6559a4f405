// Merge of LISTS sorted lists of ITEMS into the first four, earlier lists first on equal keys.
// One level of counting instead of merges in a row keeps the path short.
module chase_merge_lists #(
  parameter int LISTS = 3,
  parameter int ITEMS = 4,
  parameter int KEY_BITS = 4,
  parameter int DATA_BITS = 16
) (
  input  logic [LISTS-1:0][ITEMS-1:0][KEY_BITS-1:0]  in_key,
  input  logic [LISTS-1:0][ITEMS-1:0][DATA_BITS-1:0] in_data,
  output logic [3:0][KEY_BITS-1:0]                   out_key,
  output logic [3:0][DATA_BITS-1:0]                  out_data
);

  localparam int RANK_BITS = $clog2(ITEMS * LISTS + 1);

  logic [LISTS-1:0][ITEMS-1:0][RANK_BITS-1:0] rank;

  // places
  always_comb begin
    for (int l = 0; l < LISTS; l++) begin
      for (int i = 0; i < ITEMS; i++) begin
        rank[l][i] = RANK_BITS'(i);
        for (int m = 0; m < LISTS; m++) begin
          for (int j = 0; j < ITEMS; j++) begin
            if (m < l && in_key[m][j] <= in_key[l][i])
              rank[l][i] = rank[l][i] + RANK_BITS'(1);
            if (m > l && in_key[m][j] < in_key[l][i])
              rank[l][i] = rank[l][i] + RANK_BITS'(1);
          end
        end
      end
    end
  end

  // gather
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      out_key[s] = '0;
      out_data[s] = '0;
      for (int l = 0; l < LISTS; l++) begin
        for (int i = 0; i < ITEMS; i++) begin
          if (rank[l][i] == RANK_BITS'(s)) begin
            out_key[s] = out_key[s] | in_key[l][i];
            out_data[s] = out_data[s] | in_data[l][i];
          end
        end
      end
    end
  end

endmodule
