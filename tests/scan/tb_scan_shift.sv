// Scan shift of a stitched netlist: a pattern per chain in, scan_out sampled
`timescale 1ns/1ps

module tb_scan_shift;

  localparam int WIDTH = 8;

  logic             clk = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  logic [WIDTH-1:0] scan_out;

  // scan_dut is written for each run: it holds scan_en high and clocks
  // every clock port of the design with clk.
  scan_dut dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #0.5 clk = ~clk;

  string            pattern_file;
  string            sample_file;
  int               cycles;
  int               patterns;
  int               samples;
  logic [WIDTH-1:0] word;

  // The word for shift cycle k is driven before rising edge k. The sample
  // taken just after it shows what the chains have moved out by then, so
  // a chain of length L shows word k in sample k + L.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("samples=%s", sample_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "FAIL: wants +patterns=FILE +samples=FILE +cycles=N");
    end
    patterns = $fopen(pattern_file, "r");
    samples = $fopen(sample_file, "w");
    if (patterns == 0 || samples == 0) begin
      $fatal(1, "FAIL: cannot open %s or %s", pattern_file, sample_file);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      if ($fscanf(patterns, "%b", word) != 1) begin
        $fatal(1, "FAIL: %s ends before cycle %0d", pattern_file, cycle);
      end
      scan_in = word;
      #0.1;
      $fwrite(samples, "%b\n", scan_out);
      @(negedge clk);
    end

    $fclose(patterns);
    $fclose(samples);
    $display("shifted %0d cycles", cycles);
    $finish;
  end

endmodule
