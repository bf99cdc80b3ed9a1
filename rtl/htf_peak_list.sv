// Sorted list of the four best maxima of a scan
// The up to five maxima of one phi bin are sorted first, then merged with the list in one cycle. Both inputs of
// the merge are sorted, so the place of every entry follows from a thermometer of compares without any adder.
module htf_peak_list (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              item_valid,
  input  logic              item_last,
  input  logic [4:0]        item_found,
  input  logic [4:0][7:0]   item_score,
  input  logic [4:0][3:0]   item_curvature,
  input  logic [4:0][4:0]   item_phi,
  input  logic [4:0][2:0]   item_dip,
  output logic              cand_valid,
  output logic [3:0]        cand_found,
  output logic [3:0][7:0]   cand_score,
  output logic [3:0][3:0]   cand_curvature,
  output logic [3:0][4:0]   cand_phi,
  output logic [3:0][2:0]   cand_dip
);

  // entry layout {found, score, curvature, phi, dip}
  localparam int WIDTH = 21;

  logic [4:0][WIDTH-1:0]    item;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      item[i] = {item_found[i], item_score[i], item_curvature[i], item_phi[i], item_dip[i]};
    end
  end

  // Items of one bin share phi and come in curvature order, so the lower index wins a tie of score.
  logic [4:0][4:0]          goes_before;
  logic [4:0][2:0]          rank;
  logic [3:0][WIDTH-1:0]    sorted;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 5; j++) begin
        if (j < i) begin
          goes_before[i][j] = {item_found[j], item_score[j]} >= {item_found[i], item_score[i]};
        end else if (j > i) begin
          goes_before[i][j] = {item_found[j], item_score[j]} > {item_found[i], item_score[i]};
        end else begin
          goes_before[i][j] = 1'b0;
        end
      end
    end
    for (int i = 0; i < 5; i++) begin
      rank[i] = 3'd0;
      for (int j = 0; j < 5; j++) begin
        rank[i] = rank[i] + 3'(goes_before[i][j]);
      end
    end
    for (int p = 0; p < 4; p++) begin
      sorted[p] = '0;
      for (int i = 0; i < 5; i++) begin
        sorted[p] = sorted[p] | ({WIDTH{rank[i] == 3'(p)}} & item[i]);
      end
    end
  end

  logic                     sorted_valid;
  logic                     sorted_last;
  logic [3:0][WIDTH-1:0]    sorted_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sorted_valid <= 1'b0;
    end else begin
      sorted_valid <= item_valid;
    end
  end

  always_ff @(posedge clk) begin
    sorted_last <= item_last;
    sorted_entry <= sorted;
  end

  // merge with the list
  logic [3:0][WIDTH-1:0]    entry;
  logic [3:0][17:0]         entry_key;
  logic [3:0][17:0]         sorted_key;
  logic [3:0][3:0]          new_ahead;
  logic [3:0][3:0]          old_at;
  logic [3:0][3:0]          new_at;
  logic [3:0][WIDTH-1:0]    merged;

  // A tie of score goes to the lower (curvature, phi). On equal keys the old entry stays ahead.
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      entry_key[a] = {entry[a][20:12], ~entry[a][11:3]};
      sorted_key[a] = {sorted_entry[a][20:12], ~sorted_entry[a][11:3]};
    end
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        new_ahead[a][b] = sorted_key[b] > entry_key[a];
      end
    end
    for (int a = 0; a < 4; a++) begin
      for (int p = 0; p < 4; p++) begin
        if (p < a) begin
          old_at[a][p] = 1'b0;
        end else if (p == a) begin
          old_at[a][p] = ~new_ahead[a][0];
        end else begin
          old_at[a][p] = new_ahead[a][p - a - 1] & ~new_ahead[a][p - a];
        end
      end
    end
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 4; p++) begin
        if (p < b) begin
          new_at[b][p] = 1'b0;
        end else if (p == b) begin
          new_at[b][p] = new_ahead[0][b];
        end else begin
          new_at[b][p] = ~new_ahead[p - b - 1][b] & new_ahead[p - b][b];
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      merged[p] = '0;
      for (int a = 0; a < 4; a++) begin
        merged[p] = merged[p] | ({WIDTH{old_at[a][p]}} & entry[a]);
        merged[p] = merged[p] | ({WIDTH{new_at[a][p]}} & sorted_entry[a]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry <= '0;
      cand_valid <= 1'b0;
    end else begin
      if (clear) begin
        entry <= '0;
      end else if (sorted_valid) begin
        entry <= merged;
      end
      cand_valid <= sorted_valid && sorted_last;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      {cand_found[i], cand_score[i], cand_curvature[i], cand_phi[i], cand_dip[i]} = entry[i];
    end
  end

endmodule
