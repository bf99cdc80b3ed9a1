// Vote pipeline of one macro position. In every cycle it takes the slot of the lane that the
// rotation gives this macro, reads the table entry of curvature 4 * row + macro, adds the
// offset to the hit's bin and registers the result, then hands the vote to the accumulator of
// the lane's bank if the weight is not zero and the bin lies in this sector. The table select
// is decoded one-hot before its register, so each select bit drives only one entry's bits.
module htf_sector_vote_pipe (
  input  logic            clk,
  input  logic            reset_n,
  input  logic [2:0]      sector_id,

  input  logic            slot_valid,
  input  logic [3:0]      slot_superlayer,
  input  logic [1:0]      slot_row,
  input  logic            slot_branch,
  input  logic [7:0]      slot_phi,
  input  logic            slot_bank,

  output logic [8:0][3:0] table_select,
  output logic            table_branch,
  input  logic [7:0]      table_offset,
  input  logic [2:0]      table_weight,
  input  logic [2:0]      table_dip,

  output logic [1:0]      vote_valid,
  output logic [6:0]      vote_address,
  output logic [7:0]      vote_mask,
  output logic [2:0]      vote_weight
);

  logic            select_valid;
  logic            select_stereo;
  logic [8:0][3:0] select_entry;
  logic [1:0]      select_row;
  logic            select_branch;
  logic [7:0]      select_phi;
  logic            select_bank;

  logic [5:0]      select_bin;
  logic [1:0]      select_sector_match;

  logic            entry_valid;
  logic            entry_stereo;
  logic [2:0]      entry_weight;
  logic [2:0]      entry_dip;
  logic [1:0]      entry_row;
  logic [5:0]      entry_bin;
  logic [1:0]      entry_sector_match;
  logic            entry_bank;

  logic            in_sector;

  // slot of the rotating lane
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_stereo <= slot_superlayer[0];
    select_row <= slot_row;
    select_branch <= slot_branch;
    select_phi <= slot_phi;
    select_bank <= slot_bank;
  end

  // A superlayer above 8 selects no entry and so reads weight zero.
  for (genvar superlayer = 0; superlayer < 9; superlayer++) begin : g_superlayer
    for (genvar row = 0; row < 4; row++) begin : g_row
      always_ff @(posedge clk) begin
        select_entry[superlayer][row] <= (slot_superlayer == 4'(superlayer)) && (slot_row == 2'(row));
      end
    end
  end

  // table entry
  assign table_select = select_entry;
  assign table_branch = select_branch;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= select_valid && (table_weight != 3'd0);
    end
  end

  // The sector test needs no 8-bit sum. Only the low five bits are added, and the offset's top
  // three bits are compared with the sector less the hit's top bits, for either carry out of
  // the low five; the carry picks the comparison after the register.
  assign select_bin = {1'b0, select_phi[4:0]} + {1'b0, table_offset[4:0]};
  assign select_sector_match[0] = table_offset[7:5] == sector_id - select_phi[7:5];
  assign select_sector_match[1] = table_offset[7:5] == sector_id - select_phi[7:5] - 3'd1;

  always_ff @(posedge clk) begin
    entry_stereo <= select_stereo;
    entry_weight <= table_weight;
    entry_dip <= table_dip;
    entry_row <= select_row;
    entry_bin <= select_bin;
    entry_sector_match <= select_sector_match;
    entry_bank <= select_bank;
  end

  // vote bin and cell mask
  assign in_sector = entry_sector_match[entry_bin[5]];

  assign vote_valid[0] = entry_valid && in_sector && !entry_bank;
  assign vote_valid[1] = entry_valid && in_sector && entry_bank;
  assign vote_address = {entry_row, entry_bin[4:0]};
  assign vote_mask = entry_stereo ? (8'd1 << entry_dip) : 8'hff;
  assign vote_weight = entry_weight;

endmodule
