`timescale 1ns / 1ps

// Top-level testbench; +test=NAME runs the vectors in tests/cases/NAME/, and
// +test=NAME,NAME,.. runs several cases one after the other
module htf_tb;

  localparam int MAX_HITS   = 8192;
  localparam int MAX_OPS    = 2048;
  localparam int MAX_TRACKS = 2048;
  localparam int COUNTERS   = 38;
  localparam int NEVER      = 32'hFFFF_FFFF;
  localparam int WATCHDOG   = 60000;
  localparam int AXI_WAIT   = 6000;
  localparam int SWEEP_RESETS = 40;

  localparam int OP_END = 0, OP_WRITE = 1, OP_READ = 2, OP_READ_WRITE = 3, OP_IDLE = 4;
  localparam int OP_START = 5, OP_WAIT = 6, OP_COUNTERS = 7, OP_VOTED = 8;
  localparam int OP_CORE_RESET = 9, OP_AXI_RESET = 10, OP_WRITE_LOOSE = 11;
  localparam int OP_RESPONSE_DELAY = 12, OP_READ_LOOSE = 13, OP_WRITE_PAIR = 14;
  localparam int OP_RESET_PULSE = 15, OP_CLEARING_SWEEP = 16;
  localparam int OP_AIM_WRITE = 17, OP_AIM_READ = 18, OP_BEAT_RESET = 19;
  localparam int MODE_RANGE = 0, MODE_SKIP = 1, MODE_RECEIVED = 2;
  localparam logic [1:0] ANY_RESPONSE = 2'b01;

  // clocks and resets
  real period_ns = 0.9825;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // ports
  logic        hit0_valid = 1'b0, hit1_valid = 1'b0;
  logic        hit0_ready, hit1_ready;
  logic [31:0] hit0_data = '0, hit1_data = '0;
  logic        win_start = 1'b0;
  logic [2:0]  win_tag = '0;
  logic        trk_valid;
  logic        trk_ready = 1'b1;
  logic [63:0] trk_data;
  logic        s_axi_awvalid = 1'b0, s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0, s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid, s_axi_bready = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0, s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid, s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  htf_top dut (
    .clk(clk), .axi_clk(axi_clk), .rst_n(rst_n), .axi_rst_n(axi_rst_n),
    .hit0_valid(hit0_valid), .hit0_ready(hit0_ready), .hit0_data(hit0_data),
    .hit1_valid(hit1_valid), .hit1_ready(hit1_ready), .hit1_data(hit1_data),
    .win_start(win_start), .win_tag(win_tag),
    .trk_valid(trk_valid), .trk_ready(trk_ready), .trk_data(trk_data),
    .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready), .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(s_axi_wready), .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(s_axi_bready), .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(s_axi_arready), .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready), .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // vectors
  string       tests [$];
  string       test = "";
  logic [31:0]  sizes      [0:7];
  logic [103:0] hits0      [0:MAX_HITS-1];
  logic [103:0] hits1      [0:MAX_HITS-1];
  logic [47:0]  pulses     [0:255];
  logic [47:0]  ready_plan [0:1023];
  logic [63:0]  tracks     [0:MAX_TRACKS-1];
  logic [7:0]   skipped    [0:63];
  logic [71:0]  counts     [0:4*COUNTERS-1];
  logic [175:0] script     [0:MAX_OPS-1];

  // run state
  int unsigned cycle = 0;
  int unsigned case_start = 0;
  int          segment = -1;
  int unsigned segment_base [0:7];
  int          errors = 0;
  int          errors_before = 0;
  int          tracks_seen = 0;
  int          tracks_segment = 0;
  int          tracks_expected = 0;
  int          tracks_checked = 0;
  logic [7:0]  last_window = '0;
  int          last_index = -1;
  bit          loose_busy = 1'b0;
  int          response_delay = 0;
  logic [7:0]  threshold_now = 8'd16;
  int          fewest_voted = -1;
  logic [31:0] voted_before [0:7];
  int unsigned read_taken_cycle = 0;

  // driver positions in the vectors, set back for every case
  int          stream_next [0:1];
  bit          stream_offered [0:1];
  int          pulse_next = 0;
  int          ready_next = 0;
  bit          ready_level = 1'b1;

  function automatic int unsigned now();
    return (segment < 0) ? 0 : cycle - segment_base[segment];
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("[%0t] mismatch: %s", $time, message);
  endtask

  // clk with the period from +period_ns; axi_clk rises with every other clk rise
  initial begin
    static bit phase = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      if (!phase) axi_clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      if (phase) axi_clk = 1'b0;
      phase = !phase;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk)
    if (cycle - case_start > WATCHDOG) begin
      $display("watchdog: case %s did not finish within %0d cycles", test, WATCHDOG);
      $display("BENCH FAIL");
      $finish;
    end

  // vector loading
  function automatic string path(input string name);
    return $sformatf("tests/cases/%s/%s", test, name);
  endfunction

  task automatic load_vectors();
    $readmemh(path("sizes.hex"), sizes);
    if (sizes[0] > 0) $readmemh(path("hits0.hex"), hits0);
    if (sizes[1] > 0) $readmemh(path("hits1.hex"), hits1);
    if (sizes[2] > 0) $readmemh(path("pulses.hex"), pulses);
    if (sizes[3] > 0) $readmemh(path("ready.hex"), ready_plan);
    if (sizes[4] > 0) $readmemh(path("tracks.hex"), tracks);
    if (sizes[5] > 0) $readmemh(path("skip.hex"), skipped);
    if (sizes[6] > 0) $readmemh(path("counts.hex"), counts);
    $readmemh(path("axi.hex"), script);
    tracks_expected = sizes[4];
  endtask

  // Inputs of the clk domain change on the falling edge. Verilator lets the
  // flops of the design see a non-blocking write made by a testbench task on
  // the same rising edge, so nothing is driven on that edge.

  // hit streams: entry {segment, take cycle, offer cycle, word}
  task automatic drive_stream(input int stream);
    logic [103:0] entry;
    int total;
    bit taken;
    forever begin
      @(posedge clk);
      total = (stream == 0) ? sizes[0] : sizes[1];
      taken = (stream == 0) ? (hit0_valid && hit0_ready) : (hit1_valid && hit1_ready);
      entry = (stream == 0) ? hits0[stream_next[stream]] : hits1[stream_next[stream]];
      if (stream_offered[stream] && taken) begin
        if (!rst_n)
          fail($sformatf("stream %0d: hit taken during core reset", stream));
        else if (entry[95:64] == NEVER)
          fail($sformatf("stream %0d: hit %0d taken, expected never", stream, stream_next[stream]));
        else if (now() != entry[95:64])
          fail($sformatf("stream %0d: hit %0d (%08h) taken in cycle %0d, expected %0d",
                         stream, stream_next[stream], entry[31:0], now(), entry[95:64]));
        stream_next[stream]++;
        stream_offered[stream] = 1'b0;
      end
      while (stream_next[stream] < total
             && int'(stream == 0 ? hits0[stream_next[stream]][103:96] : hits1[stream_next[stream]][103:96]) < segment) begin
        stream_next[stream]++;
        stream_offered[stream] = 1'b0;
      end
      entry = (stream == 0) ? hits0[stream_next[stream]] : hits1[stream_next[stream]];
      if (stream_next[stream] < total && int'(entry[103:96]) == segment && now() + 1 >= entry[63:32])
        stream_offered[stream] = 1'b1;
      @(negedge clk);
      if (stream == 0) begin
        hit0_valid = stream_offered[0];
        if (stream_offered[0]) hit0_data = entry[31:0];
      end else begin
        hit1_valid = stream_offered[1];
        if (stream_offered[1]) hit1_data = entry[31:0];
      end
    end
  endtask

  // win_start pulses and trk_ready plan: entry {segment, cycle, value}
  task automatic drive_pulses();
    bit pulse;
    logic [2:0] tag;
    forever begin
      @(posedge clk);
      pulse = 1'b0;
      while (pulse_next < sizes[2] && int'(pulses[pulse_next][47:40]) < segment) pulse_next++;
      if (pulse_next < sizes[2] && int'(pulses[pulse_next][47:40]) == segment
          && now() + 1 == pulses[pulse_next][39:8]) begin
        pulse = 1'b1;
        tag = pulses[pulse_next][2:0];
        pulse_next++;
      end
      @(negedge clk);
      win_start = pulse;
      if (pulse) win_tag = tag;
    end
  endtask

  task automatic drive_ready();
    forever begin
      @(posedge clk);
      while (ready_next < sizes[3] && int'(ready_plan[ready_next][47:40]) < segment) ready_next++;
      while (ready_next < sizes[3] && int'(ready_plan[ready_next][47:40]) == segment
             && now() + 1 >= ready_plan[ready_next][39:8]) begin
        ready_level = ready_plan[ready_next][0];
        ready_next++;
      end
      @(negedge clk);
      trk_ready = ready_level;
    end
  endtask

  // track stream
  function automatic bit window_skipped(input logic [7:0] window);
    for (int i = 0; i < sizes[5]; i++)
      if (skipped[i] == window) return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_track(input logic [63:0] word);
    logic [7:0] window = word[63:56];
    int index = word[55:53];
    if (tracks_seen > 0 && window == last_window) begin
      if (index != last_index + 1)
        fail($sformatf("track %016h: index %0d after %0d", word, index, last_index));
    end else if (index != 0) begin
      fail($sformatf("track %016h: first track of window %0d has index %0d", word, window, index));
    end
    if (index > 5) fail($sformatf("track %016h: index above 5", word));
    if (word[49:47] != word[52:50]) fail($sformatf("track %016h: phi outside its sector", word));
    if (word[34:27] < threshold_now) fail($sformatf("track %016h: score below THRESHOLD", word));
    if (!word[26] && word[25:0] != '0) fail($sformatf("track %016h: merged fields without merge", word));
    if (word[26] && word[22:20] != word[25:23]) fail($sformatf("track %016h: merged phi outside its sector", word));
    last_window = window;
    last_index = index;
    tracks_seen++;
    tracks_segment++;
    if (window_skipped(window)) return;
    if (tracks_checked >= tracks_expected)
      fail($sformatf("track %016h: more tracks than expected", word));
    else if (word != tracks[tracks_checked])
      fail($sformatf("track %0d: got %016h, expected %016h", tracks_checked, word, tracks[tracks_checked]));
    tracks_checked++;
  endtask

  // core reset as the AXI slave sees it
  // The top's own logic leaves reset at the eighth clk edge after rst_n
  // rises. The AXI readies follow it in the axi_clk domain and must be low
  // from the second axi_clk edge after it is asserted until the second one
  // after it is released, but need not rise at that edge. The third edge
  // that a fall within a setup time allows cannot occur in simulation.
  localparam int RELEASE_EDGES = 8;
  int unsigned release_edges = 0;
  bit [1:0]    axi_core_reset = 2'b11;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) release_edges <= 0;
    else if (release_edges < RELEASE_EDGES) release_edges <= release_edges + 1;

  always @(posedge axi_clk) axi_core_reset <= {axi_core_reset[0], release_edges < RELEASE_EDGES};

  task automatic monitor();
    bit held_valid = 1'b0;
    logic [63:0] held_data;
    // A netlist that starts from random values holds them until the resets
    // have acted at a first clock edge, so nothing is judged before that.
    repeat (2) @(posedge clk);
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        if (trk_valid) fail("trk_valid high during core reset");
        held_valid = 1'b0;
      end else begin
        if (held_valid && (!trk_valid || trk_data != held_data))
          fail("trk_valid or trk_data changed before the transfer");
        held_valid = trk_valid && !trk_ready;
        held_data = trk_data;
        if (trk_valid && trk_ready) check_track(trk_data);
      end
      if (axi_core_reset[1] && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail("AXI ready high during core reset");
      if (!axi_rst_n && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                         s_axi_rvalid, s_axi_rresp, s_axi_rdata} != '0)
        fail("AXI output not low during AXI reset");
    end
  endtask

  // AXI accesses across a core reset
  // Each beat and access is queued with a flag that it was taken while the
  // top was in reset. Such an access waits in the slave and must be answered
  // after the release. Responses come in order, and an AXI reset abandons
  // every open access.
  bit address_beats[$], data_beats[$], open_writes[$], open_reads[$];

  always @(posedge axi_clk or negedge axi_rst_n) begin
    static bit in_reset;
    in_reset = release_edges < RELEASE_EDGES;
    if (!axi_rst_n) begin
      address_beats.delete();
      data_beats.delete();
      open_writes.delete();
      open_reads.delete();
    end else begin
      if (s_axi_bvalid && s_axi_bready) begin
        if (open_writes.size() == 0) fail("write response without an open write");
        else if (open_writes.pop_front() && in_reset)
          fail("write taken during core reset answered before the release");
      end
      if (s_axi_rvalid && s_axi_rready) begin
        if (open_reads.size() == 0) fail("read response without an open read");
        else if (open_reads.pop_front() && in_reset)
          fail("read taken during core reset answered before the release");
      end
      if (s_axi_awvalid && s_axi_awready) address_beats.push_back(in_reset);
      if (s_axi_wvalid && s_axi_wready) data_beats.push_back(in_reset);
      if (s_axi_arvalid && s_axi_arready) open_reads.push_back(in_reset);
      while (address_beats.size() > 0 && data_beats.size() > 0)
        open_writes.push_back(address_beats.pop_front() | data_beats.pop_front());
    end
  end

  // No access is taken at the first two axi_clk edges after the AXI reset ends.
  always @(posedge axi_clk) begin
    static int since_release = 0;
    if (!axi_rst_n) begin
      since_release = 0;
    end else if (since_release < 2) begin
      since_release++;
      if (s_axi_awready || s_axi_wready || s_axi_arready)
        fail("AXI ready high within two axi_clk edges of the AXI reset's end");
    end
  end

  // AXI master. Inputs change on the clk falling edge inside the low phase of
  // axi_clk, away from every clock edge, and outputs are sampled on the rise.
  task automatic axi_settle();
    do @(negedge clk); while (axi_clk);
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input logic [7:0] skew, output logic [1:0] resp, output bit ok);
    bit aw_done = 1'b0, w_done = 1'b0, aw_taken, w_taken;
    bit aw_up = !skew[7] || skew[6:0] == 0;
    bit w_up = skew[7] || skew == 0;
    int delay = int'(skew[6:0]);
    int waited = 0;
    ok = 1'b0;
    resp = 2'b00;
    axi_settle();
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_awvalid = aw_up;
    s_axi_wvalid = w_up;
    while (!(aw_done && w_done)) begin
      @(posedge axi_clk);
      waited++;
      aw_taken = s_axi_awvalid && s_axi_awready;
      w_taken = s_axi_wvalid && s_axi_wready;
      axi_settle();
      if (!axi_rst_n) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
      if (aw_taken) begin
        aw_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (w_taken) begin
        w_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (!aw_up && waited >= delay) begin
        aw_up = 1'b1;
        s_axi_awvalid = 1'b1;
      end
      if (!w_up && waited >= delay) begin
        w_up = 1'b1;
        s_axi_wvalid = 1'b1;
      end
      if (waited > AXI_WAIT) begin
        fail($sformatf("AXI write to %03h not accepted", addr));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end
    waited = 0;
    do begin
      @(posedge axi_clk);
      if (!axi_rst_n) return;
      if (++waited > AXI_WAIT) begin
        fail($sformatf("AXI write to %03h: no response", addr));
        return;
      end
    end while (!(s_axi_bvalid && s_axi_bready));
    resp = s_axi_bresp;
    ok = 1'b1;
  endtask

  // With response_delay set, the master holds bready or rready low for that
  // many axi_clk cycles after the response is valid, and the response must hold.
  always @(posedge axi_clk) begin
    static int held = 0;
    static logic [1:0] held_bresp;
    if (!axi_rst_n || response_delay == 0) begin
      held = 0;
    end else if (s_axi_bvalid && !s_axi_bready) begin
      if (held > 0 && s_axi_bresp != held_bresp) fail("bresp changed before the transfer");
      held_bresp = s_axi_bresp;
      held++;
    end else begin
      held = 0;
    end
  end

  always @(posedge axi_clk) begin
    static int held = 0;
    static logic [33:0] held_read;
    if (!axi_rst_n || response_delay == 0) begin
      held = 0;
    end else if (s_axi_rvalid && !s_axi_rready) begin
      if (held > 0 && {s_axi_rresp, s_axi_rdata} != held_read) fail("read data changed before the transfer");
      held_read = {s_axi_rresp, s_axi_rdata};
      held++;
    end else begin
      held = 0;
    end
  end

  always @(negedge clk) begin
    static int waited_b = 0, waited_r = 0;
    if (!axi_clk) begin
      waited_b = (s_axi_bvalid && !s_axi_bready) ? waited_b + 1 : 0;
      waited_r = (s_axi_rvalid && !s_axi_rready) ? waited_r + 1 : 0;
      if (response_delay == 0) begin
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
      end else begin
        s_axi_bready = waited_b > response_delay;
        s_axi_rready = waited_r > response_delay;
      end
    end
  end

  // Two writes whose data beats go ahead of their addresses. The addresses
  // follow once both beats are taken, or once the second beat has waited
  // four cycles, since a slave need not take data ahead of its address.
  task automatic axi_write_pair(input logic [11:0] first_addr, input logic [31:0] first_data,
                                input logic [11:0] second_addr, input logic [31:0] second_data);
    int beats = 0, addresses = 0, responses = 0, waited = 0, stalled = 0;
    axi_settle();
    s_axi_wdata = first_data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    while (responses < 2) begin
      @(posedge axi_clk);
      if (s_axi_wvalid && s_axi_wready) beats++;
      else if (s_axi_wvalid) stalled++;
      if (s_axi_awvalid && s_axi_awready) addresses++;
      if (s_axi_bvalid && s_axi_bready) begin
        responses++;
        if (s_axi_bresp != 2'b00) fail($sformatf("write pair: response %0d", s_axi_bresp));
      end
      axi_settle();
      s_axi_wdata = (beats == 0) ? first_data : second_data;
      s_axi_wvalid = beats < 2;
      s_axi_awaddr = (addresses == 0) ? first_addr : second_addr;
      s_axi_awvalid = (beats == 2 || stalled >= 4) && addresses < 2;
      if (++waited > AXI_WAIT) begin
        fail("write pair not finished");
        s_axi_wvalid = 1'b0;
        s_axi_awvalid = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit ok);
    bit taken;
    int waited = 0;
    ok = 1'b0;
    data = '0;
    resp = 2'b00;
    axi_settle();
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    do begin
      @(posedge axi_clk);
      taken = s_axi_arready;
      if (taken) read_taken_cycle = cycle;
      axi_settle();
      if (!axi_rst_n) begin
        s_axi_arvalid = 1'b0;
        return;
      end
      if (++waited > AXI_WAIT) begin
        fail($sformatf("AXI read of %03h not accepted", addr));
        s_axi_arvalid = 1'b0;
        return;
      end
    end while (!taken);
    s_axi_arvalid = 1'b0;
    waited = 0;
    do begin
      @(posedge axi_clk);
      if (!axi_rst_n) return;
      if (++waited > AXI_WAIT) begin
        fail($sformatf("AXI read of %03h: no data", addr));
        return;
      end
    end while (!(s_axi_rvalid && s_axi_rready));
    data = s_axi_rdata;
    resp = s_axi_rresp;
    ok = 1'b1;
  endtask

  task automatic check_response(input string what, input logic [11:0] addr, input logic [1:0] got,
                                input logic [1:0] expected);
    if (expected != ANY_RESPONSE && got != expected)
      fail($sformatf("%s %03h: response %0d, expected %0d", what, addr, got, expected));
  endtask

  task automatic checked_read(input logic [11:0] addr, input logic [31:0] expected,
                              input logic [31:0] mask, input logic [1:0] rresp);
    logic [31:0] data;
    logic [1:0] resp;
    bit ok;
    while (loose_busy) @(posedge axi_clk);
    axi_read(addr, data, resp, ok);
    if (!ok) return;
    check_response("read", addr, resp, rresp);
    if (((data ^ expected) & mask) != 0)
      fail($sformatf("read %03h: %08h, expected %08h (mask %08h)", addr, data, expected, mask));
  endtask

  task automatic checked_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                               input logic [7:0] skew, input logic [1:0] bresp);
    logic [1:0] resp;
    bit ok;
    while (loose_busy) @(posedge axi_clk);
    axi_write(addr, data, strb, skew, resp, ok);
    if (ok) check_response("write", addr, resp, bresp);
    if (ok && resp == 2'b00 && addr == 12'h008 && strb == 4'hF) threshold_now = data[7:0];
  endtask

  // The read is issued with the write address; skew delays the write data.
  task automatic read_write_same_cycle(input logic [11:0] waddr, input logic [31:0] wdata,
                                       input logic [7:0] skew,
                                       input logic [11:0] raddr, input logic [31:0] expected,
                                       input logic [31:0] mask, input logic [1:0] bresp,
                                       input logic [1:0] rresp);
    logic [31:0] data;
    logic [1:0] wr_resp, rd_resp;
    bit wr_ok, rd_ok;
    while (loose_busy) @(posedge axi_clk);
    fork
      axi_write(waddr, wdata, 4'hF, skew, wr_resp, wr_ok);
      axi_read(raddr, data, rd_resp, rd_ok);
    join
    if (wr_ok) check_response("write", waddr, wr_resp, bresp);
    if (rd_ok) begin
      check_response("read", raddr, rd_resp, rresp);
      if (((data ^ expected) & mask) != 0)
        fail($sformatf("read %03h beside a write: %08h, expected %08h", raddr, data, expected));
    end
    if (wr_ok && wr_resp == 2'b00 && waddr == 12'h008) threshold_now = wdata[7:0];
  endtask

  task automatic loose_write(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    bit ok;
    loose_busy = 1'b1;
    axi_write(addr, data, 4'hF, 8'd0, resp, ok);
    loose_busy = 1'b0;
  endtask

  task automatic loose_read(input logic [11:0] addr);
    logic [31:0] data;
    logic [1:0] resp;
    bit ok;
    loose_busy = 1'b1;
    axi_read(addr, data, resp, ok);
    loose_busy = 1'b0;
  endtask

  task automatic wait_idle();
    logic [31:0] data;
    logic [1:0] resp;
    bit ok;
    int unsigned start = cycle;
    do begin
      axi_read(12'h004, data, resp, ok);
      if (cycle - start > 8000) begin
        fail("block did not become idle");
        return;
      end
    end while (!ok || !data[0]);
  endtask

  function automatic logic [11:0] counter_address(input int i);
    if (i < 6) return 12'h020 + 12'(4 * i);
    return 12'h100 + 12'(32 * ((i - 6) / 4)) + 12'(4 * ((i - 6) % 4));
  endfunction

  task automatic check_counters(input int block);
    logic [31:0] value [0:COUNTERS-1];
    logic [71:0] entry;
    logic [1:0] resp;
    bit ok;
    for (int i = 0; i < COUNTERS; i++) begin
      entry = counts[block * COUNTERS + i];
      axi_read(counter_address(i), value[i], resp, ok);
      if (!ok) return;
      check_response("counter read", counter_address(i), resp, 2'b00);
      case (int'(entry[71:64]))
        MODE_RANGE:
          if (value[i] < entry[63:32] || value[i] > entry[31:0])
            fail($sformatf("counter %03h = %0d, expected %0d to %0d", counter_address(i), value[i],
                           entry[63:32], entry[31:0]));
        MODE_RECEIVED:
          if (value[i] != tracks_segment)
            fail($sformatf("counter %03h = %0d, tracks received %0d", counter_address(i), value[i],
                           tracks_segment));
        default: ;
      endcase
    end
    for (int s = 0; s < 8; s++)
      if (value[6 + 4 * s + 2] + value[6 + 4 * s + 3] != value[6 + 4 * s])
        fail($sformatf("sector %0d: VOTED %0d + DROPPED_DEADLINE %0d != KEPT %0d", s,
                       value[6 + 4 * s + 2], value[6 + 4 * s + 3], value[6 + 4 * s]));
  endtask

  task automatic read_voted(input logic [7:0] arg, input logic [31:0] expected,
                            input int unsigned quiet_end);
    int sector = int'(arg[2:0]);
    logic [31:0] value;
    logic [1:0] resp;
    bit ok;
    int voted;
    axi_read(12'h108 + 12'(32 * sector), value, resp, ok);
    if (!ok) return;
    voted = value - voted_before[sector];
    voted_before[sector] = value;
    if (voted != expected)
      fail($sformatf("sector %0d voted %0d hits in the window, expected %0d", sector, voted, expected));
    if (now() > quiet_end)
      fail($sformatf("VOTED[%0d] read ended in cycle %0d, after the quiet time (%0d)", sector, now(),
                     quiet_end));
    if (arg[3] && (fewest_voted < 0 || voted < fewest_voted)) fewest_voted = voted;
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(input int length);
    @(negedge clk);
    axi_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    repeat (length) @(posedge clk);
    @(negedge axi_clk);
    axi_rst_n = 1'b1;
  endtask

  // The pulse falls and rises a quarter period after a rising edge of clk,
  // away from both edges, and is low across exactly that many rising edges.
  task automatic reset_pulse(input int edges);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  // accesses across the fall of rst_n
  // OP_AIM_WRITE and OP_AIM_READ hold an access back until OP_BEAT_RESET,
  // which drops rst_n and issues the held accesses so that each beat is taken
  // at the axi_clk edge after the fall that its operation names (1 or 2, where
  // the readies may still be high). A beat taken at any other edge fails, so
  // that a change of the bench's timing cannot move an access out of the
  // reset unnoticed.
  logic [175:0] aimed_write = '0, aimed_read = '0;

  task automatic aimed_access(input logic [175:0] op, input bit settle);
    bit          write = int'(op[143:136]) == OP_AIM_WRITE;
    int          address_edge = int'(op[131:128]);
    int          data_edge = int'(op[135:132]);
    logic [3:0]  strb = op[127:124];
    logic [1:0]  expected_resp = write ? op[123:122] : op[121:120];
    logic [11:0] addr = op[119:108];
    logic [31:0] wdata = op[95:64];
    logic [31:0] expected = op[63:32];
    logic [31:0] mask = op[31:0];
    string       what = write ? "write" : "read";
    bit address_done = 1'b0;
    bit data_done = !write;
    bit address_taken, data_taken;
    int waited = 0;
    if (settle) axi_settle();
    for (int edge_number = 1; !(address_done && data_done); edge_number++) begin
      if (!address_done && edge_number >= address_edge) begin
        if (write) begin
          s_axi_awaddr = addr;
          s_axi_awvalid = 1'b1;
        end else begin
          s_axi_araddr = addr;
          s_axi_arvalid = 1'b1;
        end
      end
      if (!data_done && edge_number >= data_edge) begin
        s_axi_wdata = wdata;
        s_axi_wstrb = strb;
        s_axi_wvalid = 1'b1;
      end
      @(posedge axi_clk);
      address_taken = write ? s_axi_awvalid && s_axi_awready : s_axi_arvalid && s_axi_arready;
      data_taken = s_axi_wvalid && s_axi_wready;
      if (!address_done && address_taken != (edge_number == address_edge))
        fail($sformatf("%s %03h: address beat %s at axi_clk edge %0d after the fall of rst_n, aimed at %0d",
                       what, addr, address_taken ? "taken" : "not taken", edge_number, address_edge));
      if (!data_done && data_taken != (edge_number == data_edge))
        fail($sformatf("%s %03h: data beat %s at axi_clk edge %0d after the fall of rst_n, aimed at %0d",
                       what, addr, data_taken ? "taken" : "not taken", edge_number, data_edge));
      axi_settle();
      if (address_taken) begin
        address_done = 1'b1;
        if (write) s_axi_awvalid = 1'b0;
        else s_axi_arvalid = 1'b0;
      end
      if (data_taken) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (edge_number > AXI_WAIT) begin
        fail($sformatf("%s %03h across the core reset not accepted", what, addr));
        if (write) {s_axi_awvalid, s_axi_wvalid} = '0;
        else s_axi_arvalid = 1'b0;
        return;
      end
    end
    do begin
      @(posedge axi_clk);
      if (++waited > AXI_WAIT) begin
        fail($sformatf("%s %03h across the core reset: no response", what, addr));
        return;
      end
    end while (write ? !(s_axi_bvalid && s_axi_bready) : !(s_axi_rvalid && s_axi_rready));
    check_response($sformatf("%s across the core reset", what), addr, write ? s_axi_bresp : s_axi_rresp,
                   expected_resp);
    if (!write && ((s_axi_rdata ^ expected) & mask) != 0)
      fail($sformatf("read %03h across the core reset: %08h, expected %08h", addr, s_axi_rdata, expected));
  endtask

  // With high_phase set, rst_n falls in the high phase of axi_clk, 1.5 clk
  // periods before the first edge, else half a period before it.
  task automatic beat_reset(input int length, input bit high_phase);
    while (loose_busy) @(posedge axi_clk);
    axi_settle();
    if (high_phase) begin
      @(posedge axi_clk);
      @(negedge clk);
    end
    fork
      begin
        rst_n = 1'b0;
        repeat (length) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      if (aimed_write != '0) aimed_access(aimed_write, high_phase);
      if (aimed_read != '0) aimed_access(aimed_read, high_phase);
    join
    aimed_write = '0;
    aimed_read = '0;
    threshold_now = 8'd16;
  endtask

  task automatic wait_cycle(input int unsigned target);
    while (now() < target) @(posedge clk);
  endtask

  // STATUS sweep after core resets
  // Every read must give 4 or 1, and no 4 may follow a 1 after the same reset.
  // The reset is repeated until read addresses have been taken in every clk
  // cycle from first to last after the release. Each round aims its first
  // read at the earliest cycle still missing, and a round that misses its aim
  // changes the reset's length, which moves axi_clk's phase against the release.
  task automatic clearing_sweep(input int first, input int last);
    bit covered [0:1023];
    int target, step, missing = 0, rounds = 0, reads = 0, flip = 0;
    int last_clearing = -1, first_idle = -1, idle_at;
    int unsigned released;
    logic [31:0] data;
    logic [1:0] resp;
    bit ok;
    if (first < 1 || last > 1023 || last < first) begin
      fail($sformatf("clearing sweep: cycles %0d to %0d out of range", first, last));
      return;
    end
    foreach (covered[i]) covered[i] = i < first || i > last;
    while (rounds < SWEEP_RESETS) begin
      target = first;
      while (target <= last && covered[target]) target++;
      if (target > last) break;
      rounds++;
      @(posedge axi_clk);
      core_reset(2 + (target + flip) % 2);
      threshold_now = 8'd16;
      released = cycle;
      while (cycle - released + 1 < target - 1) @(posedge clk);
      idle_at = -1;
      step = 0;
      do begin
        axi_read(12'h004, data, resp, ok);
        if (!ok) return;
        if (step == 0 && read_taken_cycle - released + 1 != target) flip++;
        step = read_taken_cycle - released + 1;
        reads++;
        if (step <= last) covered[step] = 1'b1;
        check_response("STATUS read in the sweep", 12'h004, resp, 2'b00);
        if (data == 32'h4) begin
          if (idle_at >= 0)
            fail($sformatf("STATUS 4 in cycle %0d after the release, after 1 in cycle %0d", step, idle_at));
          if (step > last_clearing) last_clearing = step;
        end else if (data == 32'h1) begin
          if (idle_at < 0) idle_at = step;
          if (first_idle < 0 || step < first_idle) first_idle = step;
        end else begin
          fail($sformatf("STATUS %08h in cycle %0d after the release, expected 4 or 1", data, step));
        end
      end while (step < last);
    end
    for (int i = first; i <= last; i++)
      if (!covered[i]) begin
        if (missing < 8) fail($sformatf("clearing sweep: no STATUS read taken in cycle %0d", i));
        missing++;
      end
    if (last_clearing < 0) fail("clearing sweep: STATUS never read 4");
    if (first_idle < 0) fail("clearing sweep: STATUS never read 1");
    $display("clearing sweep: %0d resets, %0d reads, STATUS 4 up to cycle %0d, 1 from cycle %0d",
             rounds, reads, last_clearing, first_idle);
  endtask

  task automatic finish_case();
    repeat (20) @(posedge clk);
    if (tracks_checked != tracks_expected)
      fail($sformatf("%0d tracks received of %0d expected", tracks_checked, tracks_expected));
    if (open_writes.size() + open_reads.size() > 0)
      fail($sformatf("%0d writes and %0d reads without a response", open_writes.size(), open_reads.size()));
    if (fewest_voted >= 0) $display("FIGURE sector_hits_per_window %0d", fewest_voted);
    $display("%s: %0d tracks, %0d checked, %0d mismatches, %0d cycles", test, tracks_seen, tracks_checked,
             errors - errors_before, cycle - case_start);
  endtask

  task automatic run_script();
    logic [175:0] op;
    int unsigned when;
    int kind, arg;
    logic [3:0] strb;
    logic [1:0] bresp, rresp;
    logic [11:0] addr, addr2;
    logic [31:0] wdata, rdata, rmask;
    for (int i = 0; i < sizes[7]; i++) begin
      op = script[i];
      when = op[175:144];
      kind = op[143:136];
      arg = op[135:128];
      strb = op[127:124];
      bresp = op[123:122];
      rresp = op[121:120];
      addr = op[119:108];
      addr2 = op[107:96];
      wdata = op[95:64];
      rdata = op[63:32];
      rmask = op[31:0];
      if (kind != OP_START && kind != OP_IDLE && kind != OP_RESET_PULSE) wait_cycle(when);
      case (kind)
        OP_END: begin
          finish_case();
          return;
        end
        OP_WRITE: checked_write(addr, wdata, strb, 8'(arg), bresp);
        OP_READ: checked_read(addr, rdata, rmask, rresp);
        OP_READ_WRITE: read_write_same_cycle(addr, wdata, 8'(arg), addr2, rdata, rmask, bresp, rresp);
        OP_IDLE: wait_idle();
        OP_START: begin
          @(posedge clk);
          segment_base[arg] = cycle;
          segment = arg;
          tracks_segment = 0;
          for (int s = 0; s < 8; s++) voted_before[s] = '0;
        end
        OP_WAIT: ;
        OP_COUNTERS: check_counters(arg);
        OP_VOTED: read_voted(8'(arg), wdata, rdata);
        OP_CORE_RESET: begin
          core_reset(arg);
          threshold_now = 8'd16;
        end
        OP_AXI_RESET: axi_reset(arg);
        // The forked task starts after the next operation is decoded, so its
        // arguments are copied when the fork is made.
        OP_WRITE_LOOSE: fork
          automatic logic [11:0] loose_addr = addr;
          automatic logic [31:0] loose_data = wdata;
          loose_write(loose_addr, loose_data);
        join_none
        OP_READ_LOOSE: fork
          automatic logic [11:0] loose_addr = addr;
          loose_read(loose_addr);
        join_none
        OP_RESPONSE_DELAY: response_delay = arg;
        OP_WRITE_PAIR: axi_write_pair(addr, wdata, addr2, rdata);
        // A pulse started late would fall in another window cycle.
        OP_RESET_PULSE: begin
          if (now() >= when) fail($sformatf("reset pulse for cycle %0d started in cycle %0d", when, now()));
          wait_cycle(when);
          reset_pulse(arg);
          threshold_now = 8'd16;
        end
        OP_CLEARING_SWEEP: clearing_sweep(int'(wdata), int'(rdata));
        OP_AIM_WRITE: aimed_write = op;
        OP_AIM_READ: aimed_read = op;
        OP_BEAT_RESET: beat_reset(arg, wdata[0]);
        default: fail($sformatf("unknown script operation %0d", kind));
      endcase
    end
    fail("script ended without OP_END");
    finish_case();
  endtask

  // Every case starts as the first does, with both resets held for eight
  // cycles and the bench's own state cleared.
  task automatic start_case(input bit first);
    if (!first) @(negedge clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    segment = -1;
    stream_next = '{0, 0};
    stream_offered = '{1'b0, 1'b0};
    pulse_next = 0;
    ready_next = 0;
    ready_level = 1'b1;
    tracks_seen = 0;
    tracks_segment = 0;
    tracks_checked = 0;
    last_window = '0;
    last_index = -1;
    loose_busy = 1'b0;
    response_delay = 0;
    aimed_write = '0;
    aimed_read = '0;
    threshold_now = 8'd16;
    fewest_voted = -1;
    errors_before = errors;
    case_start = cycle;
    foreach (sizes[i]) sizes[i] = '0;
    load_vectors();
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    if (first) $asserton(0, dut);
    repeat (4) @(posedge clk);
  endtask

  initial begin
    string list;
    int from;
    if (!$value$plusargs("test=%s", list)) begin
      $display("no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i > from) tests.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    // The design's assertions wait for the first reset. Gate-level runs
    // start every flop at random, and the partitions take the core reset
    // through registered stages, so their state means nothing before it.
    $assertoff(0, dut);
    fork
      drive_stream(0);
      drive_stream(1);
      drive_pulses();
      drive_ready();
      monitor();
    join_none
    foreach (tests[i]) begin
      test = tests[i];
      if (tests.size() > 1) $display("case %s", test);
      start_case(i == 0);
      if (sizes[7] == 0) fail($sformatf("no script for test %s", test));
      else run_script();
    end
    if (tests.size() == 0) fail("no test named in +test");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
