// Two-entry skid buffer with registered ready and registered outputs
//
// The input ready is the inverted skid flag, gated by enable, so it never
// depends on the input valid. The output side takes out_ready into flop
// enables only.
module htf_skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             advance;

  assign in_ready = !skid_valid && enable;
  assign accept = in_valid && in_ready;
  assign advance = out_ready || !out_valid;

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= skid_valid || accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (advance && skid_valid) begin
      out_data <= skid_data;
    end else if (advance && accept) begin
      out_data <= in_data;
    end
    if (!advance && accept) begin
      skid_data <= in_data;
    end
  end

endmodule
