// Merge of LISTS sorted lists of ITEMS into the first four, earlier lists first on equal keys.
// An item's place is its index plus how many items of each other list come before it. The other
// lists are sorted, so each of those counts reads off a thermometer of comparisons, and the places
// are decoded one-hot from the thermometers without an adder. in_own_key holds the same keys as
// in_key for the comparisons on the item's own side, so that a copy of the key registers can
// take half of their load.
module chase_merge_lists #(
  parameter int LISTS = 3,
  parameter int ITEMS = 4,
  parameter int KEY_BITS = 4,
  parameter int DATA_BITS = 16
) (
  input  logic [LISTS-1:0][ITEMS-1:0][KEY_BITS-1:0]  in_key,
  input  logic [LISTS-1:0][ITEMS-1:0][KEY_BITS-1:0]  in_own_key,
  input  logic [LISTS-1:0][ITEMS-1:0][DATA_BITS-1:0] in_data,
  output logic [3:0][KEY_BITS-1:0]                   out_key,
  output logic [3:0][DATA_BITS-1:0]                  out_data
);

  // place of every item among the first four, one-hot
  logic [LISTS-1:0][ITEMS-1:0][3:0] place;

  always_comb begin
    for (int l = 0; l < LISTS; l++) begin
      for (int i = 0; i < ITEMS; i++) begin
        logic [ITEMS+1:0] earlier;
        logic [ITEMS:0]   exact;
        logic [3:0]       ahead;
        logic [3:0]       sum;

        // items of the other lists ahead of this one, counted up to three
        ahead = 4'b0001;
        for (int m = 0; m < LISTS; m++) begin
          if (m != l) begin
            earlier[0] = 1'b1;
            for (int j = 0; j < ITEMS; j++) begin
              if (m < l)
                earlier[j + 1] = in_key[m][j] <= in_own_key[l][i];
              else
                earlier[j + 1] = in_key[m][j] < in_own_key[l][i];
            end
            earlier[ITEMS + 1] = 1'b0;
            for (int c = 0; c <= ITEMS; c++)
              exact[c] = earlier[c] && !earlier[c + 1];
            sum = '0;
            for (int v = 0; v < 4; v++) begin
              for (int c = 0; c <= v && c <= ITEMS; c++)
                sum[v] = sum[v] | (ahead[v - c] & exact[c]);
            end
            ahead = sum;
          end
        end

        place[l][i] = '0;
        for (int s = i; s < 4; s++)
          place[l][i][s] = ahead[s - i];
      end
    end
  end

  // gather
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      out_key[s] = '0;
      out_data[s] = '0;
      for (int l = 0; l < LISTS; l++) begin
        for (int i = 0; i < ITEMS && i <= s; i++) begin
          if (place[l][i][s]) begin
            out_key[s] = out_key[s] | in_key[l][i];
            out_data[s] = out_data[s] | in_data[l][i];
          end
        end
      end
    end
  end

endmodule
