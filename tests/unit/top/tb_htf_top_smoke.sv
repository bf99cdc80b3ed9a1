// Smoke bench of htf_top: registers over AXI, windows, hits, tracks and resets
`timescale 1ps / 1ps

module tb_htf_top_smoke;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] THRESHOLD = 12'h008;
  localparam logic [11:0] BAND = 12'h00c;
  localparam logic [11:0] MERGE = 12'h010;
  localparam logic [11:0] HITS = 12'h020;
  localparam logic [11:0] LATE = 12'h024;
  localparam logic [11:0] ERRORS = 12'h028;
  localparam logic [11:0] WINDOWS_DROPPED = 12'h02c;
  localparam logic [11:0] SYNC_ERRORS = 12'h030;
  localparam logic [11:0] TRACKS = 12'h034;

  // clocks, axi_clk rising with every other clk edge
  logic clk;
  logic axi_clk;

  initial begin
    clk = 1'b0;
    forever begin
      #491 clk = 1'b1;
      #491 clk = 1'b0;
    end
  end

  initial begin
    axi_clk = 1'b0;
    forever begin
      #491 axi_clk = 1'b1;
      #982 axi_clk = 1'b0;
      #491;
    end
  end

  // device
  logic        rst_n;
  logic        axi_rst_n;
  logic [1:0]  hit_valid;
  logic [1:0]  hit_ready;
  logic [31:0] hit_data [2];
  logic        win_start;
  logic [2:0]  win_tag;
  logic        trk_valid;
  logic        trk_ready;
  logic [63:0] trk_data;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [7:0]  scan_out;

  htf_top u_dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .hit0_valid    (hit_valid[0]),
    .hit0_ready    (hit_ready[0]),
    .hit0_data     (hit_data[0]),
    .hit1_valid    (hit_valid[1]),
    .hit1_ready    (hit_ready[1]),
    .hit1_data     (hit_data[1]),
    .win_start     (win_start),
    .win_tag       (win_tag),
    .trk_valid     (trk_valid),
    .trk_ready     (trk_ready),
    .trk_data      (trk_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // checking
  int failures = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // hit streams, driven from queues at the falling edge
  logic [31:0] hit_queue [2][$];
  bit   [1:0]  hit_fire;

  function automatic logic [31:0] hit_word(input logic [2:0] tag, input logic [3:0] superlayer, input logic [7:0] phi);
    return {tag, superlayer, phi, 2'd0, 1'b0, 14'd100};
  endfunction

  always @(negedge clk) begin
    for (int stream = 0; stream < 2; stream++) begin
      if (hit_fire[stream]) begin
        void'(hit_queue[stream].pop_front());
      end
      if (hit_queue[stream].size() > 0) begin
        hit_valid[stream] = 1'b1;
        hit_data[stream] = hit_queue[stream][0];
      end else begin
        hit_valid[stream] = 1'b0;
      end
      hit_fire[stream] = hit_valid[stream] && hit_ready[stream];
    end
  end

  task automatic push_cluster(input int stream, input logic [2:0] tag, input logic [7:0] phi, input int count);
    for (int hit = 0; hit < count; hit++) begin
      hit_queue[stream].push_back(hit_word(tag, 4'(2 * (hit % 5)), phi));
    end
  endtask

  task automatic wait_hits_drained(input int limit);
    int cycles = 0;
    while ((hit_queue[0].size() + hit_queue[1].size()) != 0 && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    check(cycles < limit, "hit queues drained");
  endtask

  // window strobe
  task automatic pulse_window(input logic [2:0] tag);
    @(negedge clk);
    win_start = 1'b1;
    win_tag = tag;
    @(negedge clk);
    win_start = 1'b0;
  endtask

  // track sink with a random ready
  logic [63:0] tracks [$];
  bit          track_fire;
  logic [63:0] track_word;
  bit          track_stall;
  int unsigned stall_seed = 7;

  always @(negedge clk) begin
    if (track_fire) begin
      tracks.push_back(track_word);
    end
    stall_seed = stall_seed * 1103515245 + 12345;
    trk_ready = !track_stall && stall_seed[16];
    track_fire = trk_valid && trk_ready;
    track_word = trk_data;
  end

  task automatic check_track(input logic [63:0] word, input logic [7:0] window, input logic [2:0] index, input logic [7:0] phi, input logic [7:0] score);
    check(word[63:56] == window, $sformatf("track window %0d, expected %0d", word[63:56], window));
    check(word[55:53] == index, $sformatf("track index %0d, expected %0d", word[55:53], index));
    check(word[52:50] == phi[7:5], $sformatf("track sector %0d, expected %0d", word[52:50], phi[7:5]));
    check(word[49:42] == phi, $sformatf("track phi 0x%0h, expected 0x%0h", word[49:42], phi));
    check(word[41:38] == 4'd7, $sformatf("track curvature %0d, expected 7", word[41:38]));
    check(word[37:35] == 3'd0, $sformatf("track dip %0d, expected 0", word[37:35]));
    check(word[34:27] == score, $sformatf("track score %0d, expected %0d", word[34:27], score));
    check(word[26:0] == 27'd0, "track has no merged branch");
  endtask

  // AXI4-Lite master. The falling edge of axi_clk meets a rising edge of
  // clk, and some AXI outputs are gated by the core reset, so the master
  // drives and samples at the falling clk edge before each axi_clk edge.
  task automatic axi_step();
    @(negedge clk);
    while (axi_clk) begin
      @(negedge clk);
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    axi_step();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!address_done || !data_done) begin
      address_fire = s_axi_awvalid && s_axi_awready;
      data_fire = s_axi_wvalid && s_axi_wready;
      axi_step();
      if (address_fire) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_fire) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
    end
    s_axi_bready = 1'b1;
    while (!s_axi_bvalid) begin
      axi_step();
    end
    response = s_axi_bresp;
    axi_step();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_fire;
    axi_step();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    address_fire = 1'b0;
    while (!address_fire) begin
      address_fire = s_axi_arready;
      axi_step();
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    while (!s_axi_rvalid) begin
      axi_step();
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    axi_step();
    s_axi_rready = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, 4'hf, response);
    check(response == expected, $sformatf("write 0x%03h response %0d, expected %0d", address, response, expected));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected_data, input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    check(response == expected, $sformatf("read 0x%03h response %0d, expected %0d", address, response, expected));
    check(data == expected_data, $sformatf("read 0x%03h data %0d, expected %0d", address, data, expected_data));
  endtask

  task automatic wait_idle(input int limit);
    logic [31:0] data;
    logic [1:0]  response;
    int polls = 0;
    data = 32'd0;
    while (!data[0] && polls < limit) begin
      axi_read(STATUS, data, response);
      polls++;
    end
    check(data[0], "block became idle");
  endtask

  // sequence
  logic [31:0] data;
  logic [1:0]  response;
  logic [1:0]  write_response;
  bit          seen_clearing;
  time         reset_release;
  time         read_done;
  int          base;

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    hit_valid = 2'b00;
    hit_data[0] = 32'd0;
    hit_data[1] = 32'd0;
    win_start = 1'b0;
    win_tag = 3'd0;
    track_stall = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'd0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'h0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'd0;
    s_axi_rready = 1'b0;

    // an access waits while the core is in reset
    wait_cycles(8);
    axi_rst_n = 1'b1;
    fork
      begin
        axi_read(CTRL, data, response);
        read_done = $time;
      end
      begin
        wait_cycles(24);
        check(!s_axi_arready && !hit_ready[0] && !hit_ready[1] && !trk_valid, "readies low in core reset");
        rst_n = 1'b1;
        reset_release = $time;
      end
    join
    check(read_done > reset_release, "read waited for the core reset");
    check(response == OKAY && data == 32'd0, "CTRL reads 0 after reset");

    // clearing, then reset values
    axi_read(STATUS, data, response);
    seen_clearing = data[2];
    check(seen_clearing && !data[0], $sformatf("STATUS 0x%0h shows clearing after reset", data));
    wait_idle(200);
    read_expect(STATUS, 32'd1, OKAY);
    read_expect(THRESHOLD, 32'd16, OKAY);
    read_expect(BAND, 32'd4, OKAY);
    read_expect(MERGE, 32'd4, OKAY);
    read_expect(HITS, 32'd0, OKAY);

    // access outcomes
    read_expect(12'h014, 32'd0, DECERR);
    read_expect(12'h002, 32'd0, DECERR);
    write_expect(12'h200, 32'd1, DECERR);
    write_expect(STATUS, 32'd1, SLVERR);
    write_expect(HITS, 32'd1, SLVERR);
    write_expect(12'h104, 32'd1, SLVERR);
    read_expect(12'h400, 32'd0, SLVERR);
    read_expect(12'h640, 32'd0, DECERR);
    axi_write(BAND, 32'd9, 4'h3, response);
    check(response == SLVERR, "partial strobe gives SLVERR");
    read_expect(BAND, 32'd4, OKAY);

    // write served before a read issued in the same cycle
    axi_step();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = THRESHOLD;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'd21;
    s_axi_wstrb = 4'hf;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = THRESHOLD;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    fork
      begin
        while (!(s_axi_awready && s_axi_wready)) begin
          axi_step();
        end
        axi_step();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        while (!s_axi_bvalid) begin
          axi_step();
        end
        write_response = s_axi_bresp;
      end
      begin
        while (!s_axi_arready) begin
          axi_step();
        end
        axi_step();
        s_axi_arvalid = 1'b0;
        while (!s_axi_rvalid) begin
          axi_step();
        end
        data = s_axi_rdata;
        response = s_axi_rresp;
      end
    join
    axi_step();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    check(write_response == OKAY && response == OKAY && data == 32'd21, $sformatf("same-cycle read returned %0d", data));
    write_expect(THRESHOLD, 32'd16, OKAY);

    // one vote per hit at curvature 7 in every superlayer
    for (int superlayer = 0; superlayer < 9; superlayer++) begin
      write_expect(12'h400 + 12'(4 * (16 * superlayer + 7)), 32'h100, OKAY);
    end

    // window 3: clusters in sectors 2 and 5, two stray hits, one held hit
    write_expect(CTRL, 32'd1, OKAY);
    read_expect(STATUS, 32'd0, OKAY);
    write_expect(THRESHOLD, 32'd17, SLVERR);
    check(!hit_ready[0] && !hit_ready[1], "readies low before the first win_start");
    pulse_window(3'd3);
    base = 0;
    push_cluster(0, 3'd3, 8'h45, 24);
    push_cluster(1, 3'd3, 8'ha2, 18);
    hit_queue[0].push_back(hit_word(3'd3, 4'd9, 8'h45));
    hit_queue[0].push_back(hit_word(3'd6, 4'd0, 8'h45));
    hit_queue[1].push_back(hit_word(3'd4, 4'd0, 8'h10));
    wait_cycles(100);
    check(hit_queue[1].size() == 0 && hit_ready[1] == 1'b0, "stream 1 holds the hit of the next window");
    check(hit_queue[0].size() == 0, "stream 0 not held by stream 1");

    // window 4 opens on time, then one hit of window 3 inside the skew and one late
    wait_cycles(512 - 102);
    pulse_window(3'd4);
    wait_cycles(10);
    hit_queue[0].push_back(hit_word(3'd3, 4'd2, 8'h45));
    wait_cycles(100);
    hit_queue[0].push_back(hit_word(3'd3, 4'd2, 8'h45));
    wait_cycles(100);
    pulse_window(3'd6);

    // tracks of window 3
    wait_cycles(1400);
    check(tracks.size() == 2, $sformatf("%0d tracks, expected 2", tracks.size()));
    if (tracks.size() == 2) begin
      check_track(tracks[0], 8'd3, 3'd0, 8'h45, 8'd25);
      check_track(tracks[1], 8'd3, 3'd1, 8'ha2, 8'd18);
    end

    // counters after the run stops
    write_expect(CTRL, 32'd0, OKAY);
    check(!hit_ready[0] && !hit_ready[1], "readies low after run is cleared");
    wait_idle(2000);
    read_expect(HITS, 32'd44, OKAY);
    read_expect(LATE, 32'd1, OKAY);
    read_expect(ERRORS, 32'd2, OKAY);
    read_expect(SYNC_ERRORS, 32'd1, OKAY);
    read_expect(TRACKS, 32'd2, OKAY);
    read_expect(WINDOWS_DROPPED, 32'd0, OKAY);
    read_expect(12'h100 + 12'h20 * 2, 32'd25, OKAY);
    read_expect(12'h100 + 12'h20 * 4, 32'd18, OKAY);
    read_expect(12'h100 + 12'h20 * 5, 32'd18, OKAY);
    read_expect(12'h100 + 12'h20 * 0, 32'd1, OKAY);
    read_expect(12'h100 + 12'h20 * 2 + 4, 32'd0, OKAY);
    write_expect(THRESHOLD, 32'd16, OKAY);

    // a full FIFO drops a window: four windows of three tracks fill 12 of 16
    tracks.delete();
    track_stall = 1'b1;
    write_expect(CTRL, 32'd1, OKAY);
    pulse_window(3'd1);
    for (int window = 0; window < 5; window++) begin
      push_cluster(0, 3'(1 + window), 8'h30, 20);
      push_cluster(1, 3'(1 + window), 8'h70, 19);
      push_cluster(0, 3'(1 + window), 8'hd0, 18);
      push_cluster(1, 3'(1 + window), 8'hd0, 2);
      wait_hits_drained(400);
      wait_cycles(400);
    end
    write_expect(CTRL, 32'd0, OKAY);
    wait_idle(3000);
    read_expect(WINDOWS_DROPPED, 32'd1, OKAY);
    read_expect(TRACKS, 32'd14, OKAY);
    track_stall = 1'b0;
    wait_cycles(200);
    check(tracks.size() == 12, $sformatf("%0d tracks after the stall, expected 12", tracks.size()));
    for (int track = 0; track < tracks.size(); track++) begin
      logic [7:0] phi;
      logic [7:0] score;
      phi = (track % 3 == 0) ? 8'h30 : (track % 3 == 1) ? 8'hd0 : 8'h70;
      score = (track % 3 == 0) ? 8'd20 : (track % 3 == 1) ? 8'd20 : 8'd19;
      check_track(tracks[track], 8'(1 + track / 3), 3'(track % 3), phi, score);
    end

    // AXI reset alone keeps the core state
    axi_rst_n = 1'b0;
    #1;
    check(!s_axi_awready && !s_axi_wready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid, "AXI outputs low in AXI reset");
    wait_cycles(10);
    axi_rst_n = 1'b1;
    read_expect(TRACKS, 32'd14, OKAY);
    read_expect(THRESHOLD, 32'd16, OKAY);

    // core reset in the middle of a window
    write_expect(CTRL, 32'd1, OKAY);
    pulse_window(3'd0);
    push_cluster(0, 3'd0, 8'h30, 40);
    wait_cycles(8);
    check(hit_ready[0], "stream 0 open in a window");
    @(negedge clk);
    #100;
    rst_n = 1'b0;
    #1;
    check(!hit_ready[0] && !hit_ready[1] && !trk_valid, "readies drop with rst_n");
    wait_cycles(4);
    rst_n = 1'b1;
    hit_queue[0].delete();
    wait_idle(200);
    read_expect(CTRL, 32'd0, OKAY);
    read_expect(TRACKS, 32'd0, OKAY);
    read_expect(HITS, 32'd0, OKAY);

    if (failures == 0) begin
      $display("PASS htf_top smoke");
    end else begin
      $display("FAIL htf_top smoke: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #2_000_000_000;
    $display("FAIL htf_top smoke: timeout");
    $finish;
  end

endmodule
