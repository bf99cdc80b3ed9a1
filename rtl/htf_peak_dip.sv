// Dip reduction of one curvature row at one phi bin
module htf_peak_dip (
  input  logic [7:0][7:0] value,
  output logic [6:0]      rise,
  output logic [7:0][7:0] dip_max
);

  logic [6:0][7:0] pair_max;
  logic [5:0]      pair_rise;

  // neighbour pairs
  always_comb begin
    for (int d = 0; d < 7; d++) begin
      rise[d] = value[d + 1] > value[d];
      pair_max[d] = rise[d] ? value[d + 1] : value[d];
    end
  end

  // three-dip windows, clipped at dips 0 and 7
  always_comb begin
    dip_max[0] = pair_max[0];
    dip_max[7] = pair_max[6];
    for (int d = 1; d < 7; d++) begin
      pair_rise[d - 1] = pair_max[d] > pair_max[d - 1];
      dip_max[d] = pair_rise[d - 1] ? pair_max[d] : pair_max[d - 1];
    end
  end

endmodule
