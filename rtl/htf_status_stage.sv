// Status pipeline stage for one half of the strip
//
// Only the addressed sector answers a counter read, so the four sectors'
// replies of a half are merged by OR before the register.
module htf_status_stage (
  input  logic            clk,
  input  logic [3:0]      sts_valid,
  input  logic [3:0][31:0] sts_data,
  input  logic [3:0]      sts_idle,
  output logic            valid,
  output logic [31:0]     data,
  output logic            idle
);

  logic [31:0] merged;

  always_comb begin
    merged = 32'd0;
    for (int sector = 0; sector < 4; sector++) begin
      merged = merged | (sts_data[sector] & {32{sts_valid[sector]}});
    end
  end

  always_ff @(posedge clk) begin
    valid <= |sts_valid;
    data <= merged;
    idle <= &sts_idle;
  end

endmodule
