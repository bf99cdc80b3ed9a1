// Unit test of one accumulator datapath with its macro model: bursts of votes to a few words
// (back to back, so the forward path is taken), saturation, then a scan that reads every word
// and writes zero behind it.
module tb_accumulator;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        vote_valid = 1'b0;
  logic [6:0]  vote_address = '0;
  logic [7:0]  vote_mask = '0;
  logic [2:0]  vote_weight = '0;
  logic        clear_write = 1'b0;
  logic        scan_read = 1'b0;
  logic [6:0]  sequence_address = '0;
  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic        vote_writing;

  logic [7:0]  expected [128][8];
  int          errors = 0;
  int          forwards = 0;
  int          votes = 0;

  always #5 clk = ~clk;

  htf_accumulator dut (
    .clk              (clk),
    .reset_n          (reset_n),
    .vote_valid       (vote_valid),
    .vote_address     (vote_address),
    .vote_mask        (vote_mask),
    .vote_weight      (vote_weight),
    .clear_write      (clear_write),
    .scan_read        (scan_read),
    .sequence_address (sequence_address),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_data        (read_data),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .vote_writing     (vote_writing)
  );

  htf_sram_128x64 macro (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ({64{1'b1}})
  );

  always @(posedge clk) begin
    if (dut.use_forward) forwards++;
  end

  task automatic idle();
    vote_valid = 1'b0;
    clear_write = 1'b0;
    scan_read = 1'b0;
  endtask

  task automatic vote(input logic [6:0] address, input logic [7:0] mask, input logic [2:0] weight);
    vote_valid = 1'b1;
    vote_address = address;
    vote_mask = mask;
    vote_weight = weight;
    votes++;

    for (int dip = 0; dip < 8; dip++) begin
      if (mask[dip]) begin
        expected[address][dip] = (int'(expected[address][dip]) + int'(weight) > 255) ? 8'hff
                                 : expected[address][dip] + 8'(weight);
      end
    end
  endtask

  // scan every word, compare it and let the datapath write zero behind
  task automatic scan_and_check(input string label);
    logic [63:0] seen [128];
    int          address_in_flight [$];

    for (int cycle = 0; cycle < 130; cycle++) begin
      @(negedge clk);
      idle();

      if (cycle < 128) begin
        scan_read = 1'b1;
        sequence_address = 7'(cycle);
      end

      if (read_enable) begin
        address_in_flight.push_back(int'(read_address));
      end

      @(posedge clk);
      #1;

      if (write_enable && (address_in_flight.size() != 0)) begin
        seen[address_in_flight.pop_front()] = read_data;
      end
    end

    @(negedge clk);
    idle();

    for (int address = 0; address < 128; address++) begin
      for (int dip = 0; dip < 8; dip++) begin
        if (seen[address][8*dip +: 8] !== expected[address][dip]) begin
          if (errors < 10) begin
            $display("%s: word %0d dip %0d is %0d, expected %0d", label, address, dip,
                     seen[address][8*dip +: 8], expected[address][dip]);
          end
          errors++;
        end
        expected[address][dip] = 8'd0;
      end
    end
  endtask

  initial begin
    for (int address = 0; address < 128; address++) begin
      for (int dip = 0; dip < 8; dip++) begin
        expected[address][dip] = 8'd0;
      end
    end

    repeat (3) @(posedge clk);
    @(negedge clk);
    reset_n = 1'b1;

    // clear after reset
    for (int address = 0; address < 128; address++) begin
      clear_write = 1'b1;
      sequence_address = 7'(address);
      @(negedge clk);
    end
    idle();
    repeat (3) @(negedge clk);

    // back-to-back votes to one word, then to alternating words
    for (int repeat_index = 0; repeat_index < 40; repeat_index++) begin
      vote(7'd5, 8'hff, 3'd7);
      @(negedge clk);
    end
    for (int repeat_index = 0; repeat_index < 60; repeat_index++) begin
      vote((repeat_index % 2 == 0) ? 7'd9 : 7'd10, 8'(1 << (repeat_index % 8)), 3'(1 + repeat_index % 7));
      @(negedge clk);
    end
    idle();

    // random traffic over a few words with gaps of zero to two cycles
    for (int index = 0; index < 4000; index++) begin
      if ($urandom_range(3) == 0) begin
        idle();
      end else begin
        vote(7'($urandom_range(3) + 32 * $urandom_range(3)), 8'($urandom), 3'($urandom_range(7)));
      end
      @(negedge clk);
    end
    idle();
    repeat (3) @(negedge clk);

    scan_and_check("first scan");
    repeat (3) @(negedge clk);
    scan_and_check("scan after zero write");

    if (forwards == 0) begin
      $display("no forwarded access seen");
      errors++;
    end

    $display("accumulator: %0d votes, %0d forwarded, %0d errors", votes, forwards, errors);

    if (errors != 0) begin
      $fatal(1, "FAIL");
    end

    $display("PASS");
    $finish;
  end

endmodule
