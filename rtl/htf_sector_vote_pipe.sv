// Vote pipeline of one macro position. In every cycle it takes the slot of the lane that the
// rotation gives this macro, reads the table entry of curvature 4 * row + macro, registers
// it, then adds the offset to the hit's bin and hands the vote to the accumulator of the
// lane's bank if the weight is not zero and the bin lies in this sector.
module htf_sector_vote_pipe (
  input  logic       clk,
  input  logic       reset_n,
  input  logic [2:0] sector_id,

  input  logic       slot_valid,
  input  logic [3:0] slot_superlayer,
  input  logic [1:0] slot_row,
  input  logic       slot_branch,
  input  logic [7:0] slot_phi,
  input  logic       slot_bank,

  output logic [3:0] table_superlayer,
  output logic [1:0] table_row,
  output logic       table_branch,
  input  logic [7:0] table_offset,
  input  logic [2:0] table_weight,
  input  logic [2:0] table_dip,

  output logic [1:0] vote_valid,
  output logic [6:0] vote_address,
  output logic [7:0] vote_mask,
  output logic [2:0] vote_weight
);

  logic       select_valid;
  logic [3:0] select_superlayer;
  logic [1:0] select_row;
  logic       select_branch;
  logic [7:0] select_phi;
  logic       select_bank;

  logic       entry_valid;
  logic       entry_stereo;
  logic [7:0] entry_offset;
  logic [2:0] entry_weight;
  logic [2:0] entry_dip;
  logic [1:0] entry_row;
  logic [7:0] entry_phi;
  logic       entry_bank;

  logic [7:0] bin;
  logic       in_sector;

  // slot of the rotating lane
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_superlayer <= slot_superlayer;
    select_row <= slot_row;
    select_branch <= slot_branch;
    select_phi <= slot_phi;
    select_bank <= slot_bank;
  end

  // table entry
  assign table_superlayer = select_superlayer;
  assign table_row = select_row;
  assign table_branch = select_branch;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= select_valid && (table_weight != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    entry_stereo <= select_superlayer[0];
    entry_offset <= table_offset;
    entry_weight <= table_weight;
    entry_dip <= table_dip;
    entry_row <= select_row;
    entry_phi <= select_phi;
    entry_bank <= select_bank;
  end

  // vote bin and cell mask
  assign bin = entry_phi + entry_offset;
  assign in_sector = bin[7:5] == sector_id;

  assign vote_valid[0] = entry_valid && in_sector && !entry_bank;
  assign vote_valid[1] = entry_valid && in_sector && entry_bank;
  assign vote_address = {entry_row, bin[4:0]};
  assign vote_mask = entry_stereo ? (8'd1 << entry_dip) : 8'hff;
  assign vote_weight = entry_weight;

endmodule
