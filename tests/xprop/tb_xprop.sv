// Four-state reset check of htf_top with idle inputs
`timescale 1ns/1ps

module tb_xprop;

  localparam real HALF_PERIOD = 0.49125;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES = 600;
  localparam int REPORT_LIMIT = 20;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  // The AXI clock rises with every other rising edge of clk.
  initial begin
    clk = 1'b0;
    #(HALF_PERIOD);
    forever begin
      clk = ~clk;
      #(HALF_PERIOD);
    end
  end

  initial begin
    axi_clk = 1'b0;
    #(HALF_PERIOD);
    forever begin
      axi_clk = ~axi_clk;
      #(2 * HALF_PERIOD);
    end
  end

  // idle inputs
  logic        hit0_valid = 1'b0;
  logic [31:0] hit0_data = '0;
  logic        hit1_valid = 1'b0;
  logic [31:0] hit1_data = '0;
  logic        win_start = 1'b0;
  logic [2:0]  win_tag = '0;
  logic        trk_ready = 1'b0;
  logic        s_axi_awvalid = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bready = 1'b0;
  logic        s_axi_arvalid = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rready = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;

  logic        hit0_ready;
  logic        hit1_ready;
  logic        trk_valid;
  logic [63:0] trk_data;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [7:0]  scan_out;

  htf_top dut (.*);

  // control outputs, named in the order of the report
  localparam int CONTROLS = 8;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "hit0_ready", "hit1_ready", "trk_valid", "s_axi_awready",
    "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"
  };

  logic [CONTROLS-1:0] controls;
  assign controls = {s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready,
                     s_axi_awready, trk_valid, hit1_ready, hit0_ready};

  int unknown_cycles [CONTROLS];
  int failures = 0;
  int clear_end = -1;

  task automatic check_controls(input string phase, input int cycle);
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        unknown_cycles[index]++;
        if (failures < REPORT_LIMIT) begin
          $display("unknown: %s is %b in cycle %0d %s", CONTROL_NAMES[index], controls[index], cycle, phase);
        end
        failures++;
      end
    end
  endtask

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    foreach (unknown_cycles[index]) unknown_cycles[index] = 0;

    // reset held
    for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= SETTLE_CYCLES) check_controls("of the reset", cycle);
    end

    // Both resets are released together in the middle of a cycle in which
    // the AXI clock is high, so that neither edge races the release.
    while (!axi_clk) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= SETTLE_CYCLES) check_controls("after the release", cycle);
      if (clear_end < 0 && cycle > 2 && dut.clearing === 1'b0) clear_end = cycle;
    end

    foreach (unknown_cycles[index]) begin
      $display("%s unknown in %0d cycles", CONTROL_NAMES[index], unknown_cycles[index]);
    end
    $display("bank clear ended %0d cycles after the release", clear_end);

    if (clear_end < 0) begin
      $error("FAIL: the bank clear did not end within %0d cycles", RUN_CYCLES);
    end else if (failures > 0) begin
      $error("FAIL: %0d unknown control outputs", failures);
    end else begin
      $display("PASS: no unknown control output from cycle %0d of the reset to cycle %0d after the release",
               SETTLE_CYCLES, RUN_CYCLES);
    end
    $finish;
  end

endmodule
