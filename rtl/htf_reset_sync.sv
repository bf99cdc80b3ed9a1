// Reset synchronizer: asserts at once, releases after STAGES clock edges
module htf_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic [STAGES-1:0] stage_n;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_n <= '0;
    end else begin
      stage_n <= {stage_n[STAGES-2:0], 1'b1};
    end
  end

  assign reset_out_n = stage_n[STAGES-1];

endmodule
