// Simulation model of the 32 x 46 register file macro (LEF pins)
module fakeregfile_32x46 (
  rclk,
  ren_in,
  raddr_in,
  rdata_out,
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);
  input          rclk;
  input          ren_in;
  input  [4:0]   raddr_in;
  output [45:0]  rdata_out;
  input          wclk;
  input          wen_in;
  input  [4:0]   waddr_in;
  input  [45:0]  wdata_in;
  input  [45:0]  wmask_in;

  reg    [45:0]  memory [0:31];
  reg    [45:0]  read_data;

  assign rdata_out = read_data;

  // read returns the old word when the same word is written at this edge
  always @(posedge rclk) begin
    if (ren_in) begin
      read_data <= memory[raddr_in];
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end
endmodule
