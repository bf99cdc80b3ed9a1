// Simulation model of the 128 x 64 register file macro (LEF pins)
module fakeregfile_128x64 (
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
  input  [6:0]   raddr_in;
  output [63:0]  rdata_out;
  input          wclk;
  input          wen_in;
  input  [6:0]   waddr_in;
  input  [63:0]  wdata_in;
  input  [63:0]  wmask_in;

  reg    [63:0]  memory [0:127];
  reg    [63:0]  read_data;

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
