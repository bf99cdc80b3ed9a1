// Two-flop synchronizer without reset
module htf_synchronizer (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage;

  always_ff @(posedge clk) begin
    stage <= data_in;
    data_out <= stage;
  end

endmodule
