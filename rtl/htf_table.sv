// Vote table: 144 entries T[l][c] written over the configuration bus. Axial superlayers keep
// only o_0 and w_0. Read port m serves the lane that uses macro m in that cycle, so it only
// needs the 36 entries with c mod 4 == m. The column port gives T[l][c] of all superlayers for
// one curvature. The registers of each superlayer run on their own gated clock.
module htf_table (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,

  input  logic             write_valid,
  input  logic [7:0]       write_address,
  input  logic [27:0]      write_data,

  input  logic [3:0][3:0]  read_superlayer,
  input  logic [3:0][1:0]  read_row,
  input  logic [3:0]       read_branch,
  output logic [3:0][7:0]  read_offset,
  output logic [3:0][2:0]  read_weight,
  output logic [3:0][2:0]  read_dip,

  input  logic [3:0]       column_curvature,
  output logic [8:0][27:0] column_entry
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

  // storage per superlayer
  for (genvar superlayer = 0; superlayer < 9; superlayer++) begin : g_superlayer
    logic        selected;
    logic        gated_clk;
    logic [15:0] load;

    assign selected = write_valid && (write_address[7:4] == 4'(superlayer));

    for (genvar curvature = 0; curvature < 16; curvature++) begin : g_load
      assign load[curvature] = !reset_n || (selected && (write_address[3:0] == 4'(curvature)));
    end

    // The gate stays open during reset so that the synchronous reset reaches the registers.
    htf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (selected || !reset_n),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    if (superlayer % 2 == 0) begin : g_axial
      logic [15:0][7:0] offset0;
      logic [15:0][2:0] weight0;

      always_ff @(posedge gated_clk) begin
        for (int curvature = 0; curvature < 16; curvature++) begin
          if (load[curvature]) begin
            offset0[curvature] <= load_word[7:0];
            weight0[curvature] <= load_word[10:8];
          end
        end
      end

      for (genvar curvature = 0; curvature < 16; curvature++) begin : g_curvature
        assign entry[superlayer][curvature] = '{dip1: 3'd0,
                                                weight1: 3'd0,
                                                offset1: 8'd0,
                                                dip0: 3'd0,
                                                weight0: weight0[curvature],
                                                offset0: offset0[curvature]};
      end
    end else begin : g_stereo
      entry_t [15:0] stored;

      always_ff @(posedge gated_clk) begin
        for (int curvature = 0; curvature < 16; curvature++) begin
          if (load[curvature]) begin
            stored[curvature] <= load_word;
          end
        end
      end

      assign entry[superlayer] = stored;
    end
  end

  // read port per macro position
  for (genvar macro = 0; macro < 4; macro++) begin : g_read
    entry_t selected_entry;

    always_comb begin
      selected_entry = '0;

      for (int superlayer = 0; superlayer < 9; superlayer++) begin
        if (read_superlayer[macro] == 4'(superlayer)) begin
          selected_entry = entry[superlayer][{read_row[macro], 2'(macro)}];
        end
      end
    end

    assign read_offset[macro] = read_branch[macro] ? selected_entry.offset1 : selected_entry.offset0;
    assign read_weight[macro] = read_branch[macro] ? selected_entry.weight1 : selected_entry.weight0;
    assign read_dip[macro] = read_branch[macro] ? selected_entry.dip1 : selected_entry.dip0;
  end

  // column port
  for (genvar superlayer = 0; superlayer < 9; superlayer++) begin : g_column
    assign column_entry[superlayer] = entry[superlayer][column_curvature];
  end

endmodule
