// Pipeline register on a long top bus
//
// Plain flops without reset: the sources are cleared by the core reset and
// the reset reaches the partitions through stages of the same depth, so the
// stage is flushed with idle values before any partition leaves reset.
module htf_bus_stage #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
