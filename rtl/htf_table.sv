// Vote table: 144 entries T[l][c] written over the configuration bus. Axial superlayers keep
// only o_0 and w_0. Every entry runs on its own gated clock, so a write loads only that entry
// and the registers need no load enable. Read port m serves the lane that uses macro m in that
// cycle, so it only needs the 36 entries with c mod 4 == m; its select comes one-hot from the
// vote pipe. The column port gives T[l][c] of all superlayers for one curvature.
module htf_table (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_enable,

  input  logic                 write_valid,
  input  logic [7:0]           write_address,
  input  logic [27:0]          write_data,

  input  logic [3:0][8:0][3:0] read_select,
  input  logic [3:0]           read_branch,
  output logic [3:0][7:0]      read_offset,
  output logic [3:0][2:0]      read_weight,
  output logic [3:0][2:0]      read_dip,

  input  logic [3:0]           column_curvature,
  output logic [8:0][27:0]     column_entry
);

  typedef struct packed {
    logic [2:0] dip1;
    logic [2:0] weight1;
    logic [7:0] offset1;
    logic [2:0] dip0;
    logic [2:0] weight0;
    logic [7:0] offset0;
  } entry_t;

  entry_t [8:0][15:0] entry;
  entry_t             load_word;

  // Reset loads zero through the write path, so the registers need no reset gate of their own.
  assign load_word = reset_n ? write_data : '0;

  // storage per entry
  for (genvar superlayer = 0; superlayer < 9; superlayer++) begin : g_superlayer
    for (genvar curvature = 0; curvature < 16; curvature++) begin : g_curvature
      logic load;
      logic gated_clk;

      assign load = !reset_n || (write_valid && (write_address == 8'(16 * superlayer + curvature)));

      // The gate stays open during reset so that the synchronous reset reaches the registers.
      htf_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      if (superlayer % 2 == 0) begin : g_axial
        logic [10:0] stored;

        always_ff @(posedge gated_clk) begin
          stored <= load_word[10:0];
        end

        assign entry[superlayer][curvature] = {17'd0, stored};
      end else begin : g_stereo
        entry_t stored;

        always_ff @(posedge gated_clk) begin
          stored <= load_word;
        end

        assign entry[superlayer][curvature] = stored;
      end
    end
  end

  // read port per macro position
  for (genvar macro = 0; macro < 4; macro++) begin : g_read
    entry_t selected_entry;

    always_comb begin
      selected_entry = '0;

      for (int superlayer = 0; superlayer < 9; superlayer++) begin
        for (int row = 0; row < 4; row++) begin
          selected_entry = selected_entry
                           | ({$bits(entry_t){read_select[macro][superlayer][row]}} & entry[superlayer][4 * row + macro]);
        end
      end
    end

    assign read_offset[macro] = read_branch[macro] ? selected_entry.offset1 : selected_entry.offset0;
    assign read_weight[macro] = read_branch[macro] ? selected_entry.weight1 : selected_entry.weight0;
    assign read_dip[macro] = read_branch[macro] ? selected_entry.dip1 : selected_entry.dip0;
  end

  // column port
  logic [15:0] column_select;

  for (genvar curvature = 0; curvature < 16; curvature++) begin : g_column_select
    assign column_select[curvature] = column_curvature == 4'(curvature);
  end

  for (genvar superlayer = 0; superlayer < 9; superlayer++) begin : g_column
    always_comb begin
      column_entry[superlayer] = '0;

      for (int curvature = 0; curvature < 16; curvature++) begin
        column_entry[superlayer] = column_entry[superlayer]
                                   | ({$bits(entry_t){column_select[curvature]}} & entry[superlayer][curvature]);
      end
    end
  end

endmodule
