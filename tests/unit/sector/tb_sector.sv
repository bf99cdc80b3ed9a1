// Unit test of the sector's vote path. Three windows of traffic (saturating votes, a full
// window, deadline drops and hits of two windows interleaved on one lane) are voted, and
// every macro access is checked against the rotation rule: in cycle t (counted from the
// release of reset) lane L uses macro m = (L + t) mod 4, and its slot j votes curvature
// 4 * (j div 4 mod 4) + m. Each scan is compared with a histogram built from the hits that
// the lanes report as voted, and the counters are read back at the end.
module tb_sector;

  localparam int SECTOR = 3;
  localparam int ACCESS_LATENCY = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [1:0]  hb_valid = '0;
  logic [1:0]  hb_parity = '0;
  logic [3:0]  hb_superlayer0 = '0;
  logic [7:0]  hb_phi0 = '0;
  logic [3:0]  hb_superlayer1 = '0;
  logic [7:0]  hb_phi1 = '0;
  logic        hb_open = 1'b0;
  logic        hb_open_parity = 1'b0;
  logic        bc_valid = 1'b0;
  logic [3:0]  bc_curvature = '0;
  logic [7:0]  bc_phi = '0;
  logic [2:0]  bc_dip = '0;
  logic        bc_merged = 1'b0;
  logic [3:0]  bc_m_curvature = '0;
  logic [7:0]  bc_m_phi = '0;
  logic [2:0]  bc_m_dip = '0;
  logic        cd_valid;
  logic [1:0]  cd_index;
  logic        cd_found;
  logic [7:0]  cd_score;
  logic [3:0]  cd_curvature;
  logic [4:0]  cd_phi;
  logic [2:0]  cd_dip;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic        cfg_all = 1'b0;
  logic [2:0]  cfg_sector = '0;
  logic [7:0]  cfg_addr = '0;
  logic [27:0] cfg_data = '0;
  logic        sts_valid;
  logic [31:0] sts_data;
  logic        sts_idle;
  logic [3:0]  scan_out;

  always #5 clk = ~clk;

  htf_sector dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sector_id      (3'(SECTOR)),
    .hb_valid       (hb_valid),
    .hb_parity      (hb_parity),
    .hb_superlayer0 (hb_superlayer0),
    .hb_phi0        (hb_phi0),
    .hb_superlayer1 (hb_superlayer1),
    .hb_phi1        (hb_phi1),
    .hb_open        (hb_open),
    .hb_open_parity (hb_open_parity),
    .bc_valid       (bc_valid),
    .bc_curvature   (bc_curvature),
    .bc_phi         (bc_phi),
    .bc_dip         (bc_dip),
    .bc_merged      (bc_merged),
    .bc_m_curvature (bc_m_curvature),
    .bc_m_phi       (bc_m_phi),
    .bc_m_dip       (bc_m_dip),
    .cd_valid       (cd_valid),
    .cd_index       (cd_index),
    .cd_found       (cd_found),
    .cd_score       (cd_score),
    .cd_curvature   (cd_curvature),
    .cd_phi         (cd_phi),
    .cd_dip         (cd_dip),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_all        (cfg_all),
    .cfg_sector     (cfg_sector),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .sts_valid      (sts_valid),
    .sts_data       (sts_data),
    .sts_idle       (sts_idle),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // probes
  logic [1:0][3:0]       access_vote;
  logic [1:0][3:0][6:0]  access_address;
  logic [1:0][3:0][7:0]  access_mask;
  logic [1:0][3:0][2:0]  access_weight;
  logic [1:0][3:0]       use_forward;
  logic [3:0][1:0][15:0] lane_voted;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_probe
    for (genvar macro = 0; macro < 4; macro++) begin : g_macro_probe
      assign access_vote[bank][macro] = dut.g_bank[bank].g_macro[macro].u_accumulator.access_vote;
      assign access_address[bank][macro] = dut.g_bank[bank].g_macro[macro].u_accumulator.access_address;
      assign access_mask[bank][macro] = dut.g_bank[bank].g_macro[macro].u_accumulator.access_mask;
      assign access_weight[bank][macro] = dut.g_bank[bank].g_macro[macro].u_accumulator.access_weight;
      assign use_forward[bank][macro] = dut.g_bank[bank].g_macro[macro].u_accumulator.use_forward;
    end
  end

  logic [3:0]            lane_drop;
  logic [3:0]            lane_purging;
  logic [3:0][4:0]       lane_purge_count;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_probe
    assign lane_voted[lane] = dut.g_lane[lane].voted;
    assign lane_drop[lane] = dut.g_lane[lane].u_lane.drop;
    assign lane_purging[lane] = dut.g_lane[lane].u_lane.purging;
    assign lane_purge_count[lane] = dut.g_lane[lane].u_lane.purge_count;
  end

  // reference state
  typedef struct {
    int superlayer;
    int phi;
  } hit_t;

  typedef struct {
    bit valid;
    int bank;
    int address;
    int mask;
    int weight;
  } access_t;

  logic [27:0] table_entry [9][16];
  hit_t        kept [3][64];
  int          kept_count [3] = '{0, 0, 0};
  int          dropped_full = 0;
  int          voted_total = 0;
  int          errors = 0;
  int          checked_accesses = 0;
  int          forwarded_accesses = 0;
  int          window_of_scan [$];
  int          scans_checked = 0;
  int          bank_of_window [3] = '{0, 1, 0};
  access_t     expected_access [8][4];
  int          cycle = 0;
  bit          reset_seen = 1'b0;
  // Latencies count clock edges from the edge that samples an input to the edge after which
  // the output is high; times are taken at falling edges.
  longint      open_time [3];
  longint      cand_time [$];
  longint      broadcast_time = -1;
  longint      last_cd_time = -1;
  longint      first_cd_time = -1;
  int          prefetch_drops = 0;
  int          purged_hits = 0;

  function automatic int edges_between(input longint driven, input longint seen);
    return int'((seen - driven) / 10) - 1;
  endfunction

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("[%0d] ERROR %s", cycle, message);
    end
    errors++;
  endtask

  function automatic int offset_of(input logic [27:0] entry, input int branch);
    return branch == 0 ? int'($signed(entry[7:0])) : int'($signed(entry[21:14]));
  endfunction

  function automatic int weight_of(input logic [27:0] entry, input int branch);
    return branch == 0 ? int'(entry[10:8]) : int'(entry[24:22]);
  endfunction

  function automatic int dip_of(input logic [27:0] entry, input int branch);
    return branch == 0 ? int'(entry[13:11]) : int'(entry[27:25]);
  endfunction

  // expected vote of one slot
  function automatic access_t slot_access(input int superlayer, input int phi, input int curvature,
                                          input int branch, input int bank);
    access_t     result;
    logic [27:0] entry;
    int          bin;

    entry = table_entry[superlayer][curvature];
    bin = (phi + offset_of(entry, branch)) & 255;
    result.valid = (weight_of(entry, branch) != 0) && ((bin >> 5) == SECTOR);
    result.bank = bank;
    result.address = 32 * (curvature / 4) + (bin & 31);
    result.mask = (superlayer % 2 == 1) ? (1 << dip_of(entry, branch)) : 255;
    result.weight = weight_of(entry, branch);
    return result;
  endfunction

  // rotation and slot check at every cycle
  always @(negedge clk) begin
    cycle++;

    if (reset_seen) begin
      for (int macro = 0; macro < 4; macro++) begin
        access_t expected;
        expected = expected_access[cycle % 8][macro];

        for (int bank = 0; bank < 2; bank++) begin
          bit wanted;
          wanted = expected.valid && (expected.bank == bank);

          if (access_vote[bank][macro] != wanted) begin
            fail($sformatf("macro %0d of bank %0d: access %0d, expected %0d", macro, bank,
                           access_vote[bank][macro], wanted));
          end else if (wanted) begin
            checked_accesses++;

            if ((int'(access_address[bank][macro]) != expected.address)
                || (int'(access_mask[bank][macro]) != expected.mask)
                || (int'(access_weight[bank][macro]) != expected.weight)) begin
              fail($sformatf("macro %0d of bank %0d: vote %0d/%h/%0d, expected %0d/%h/%0d", macro, bank,
                             access_address[bank][macro], access_mask[bank][macro], access_weight[bank][macro],
                             expected.address, expected.mask, expected.weight));
            end
          end

          if (use_forward[bank][macro]) begin
            forwarded_accesses++;
          end
        end

        expected_access[cycle % 8][macro].valid = 1'b0;
      end

      // slots issued now reach their macro ACCESS_LATENCY cycles later
      for (int lane = 0; lane < 4; lane++) begin
        if (dut.slot_valid[lane]) begin
          int      macro;
          int      curvature;
          access_t expected;

          macro = (lane + (cycle - 1) + ACCESS_LATENCY) % 4;
          curvature = 4 * int'(dut.slot_row[lane]) + macro;
          expected = slot_access(int'(dut.slot_superlayer[lane]), int'(dut.slot_phi[lane]), curvature,
                                 int'(dut.slot_branch[lane]), int'(dut.slot_bank[lane]));

          if (expected_access[(cycle + ACCESS_LATENCY) % 8][macro].valid) begin
            fail($sformatf("two lanes on macro %0d", macro));
          end

          if (expected.valid) begin
            expected_access[(cycle + ACCESS_LATENCY) % 8][macro] = expected;
          end
        end
      end
    end

    // The count starts in the first cycle in which the registered reset is released.
    if (!dut.reset_n) begin
      cycle = 0;
      reset_seen = 1'b0;
    end else begin
      reset_seen = 1'b1;
    end
  end

  // scan capture and comparison
  logic [63:0] scanned [128][4];
  int          scan_words = 0;

  always @(negedge clk) begin
    if (dut.scan_valid) begin
      if (int'(dut.scan_address) != scan_words) begin
        fail($sformatf("scan address %0d, expected %0d", dut.scan_address, scan_words));
      end

      for (int macro = 0; macro < 4; macro++) begin
        scanned[dut.scan_address][macro] = dut.scan_data[macro];
      end

      scan_words++;

      if (scan_words == 128) begin
        compare_scan(window_of_scan.pop_front());
        scan_words = 0;
      end
    end

    if (dut.cand_valid) begin
      cand_time.push_back($time);
    end

    if (cd_valid && (first_cd_time < 0)) begin
      first_cd_time = $time;
    end

    for (int lane = 0; lane < 4; lane++) begin
      if (lane_drop[lane]) prefetch_drops++;
      if (lane_purging[lane]) purged_hits += int'(lane_purge_count[lane]);
    end

    if (cd_valid && (cd_index == 2'd3) && (broadcast_time >= 0) && (last_cd_time < broadcast_time)) begin
      last_cd_time = $time;
    end
  end

  task automatic compare_scan(input int window);
    int histogram [16][32][8];
    int half;
    int voted_here = 0;

    foreach (histogram[curvature, bin, dip]) begin
      histogram[curvature][bin][dip] = 0;
    end

    half = bank_of_window[window];

    for (int lane = 0; lane < 4; lane++) begin
      for (int entry = 0; entry < 16; entry++) begin
        if (lane_voted[lane][half][entry]) begin
          hit_t hit;
          hit = kept[window][4 * entry + lane];

          if (4 * entry + lane >= kept_count[window]) begin
            fail($sformatf("lane %0d entry %0d voted but never kept", lane, entry));
          end
          voted_here++;

          for (int curvature = 0; curvature < 16; curvature++) begin
            for (int branch = 0; branch < 1 + hit.superlayer % 2; branch++) begin
              access_t vote;
              vote = slot_access(hit.superlayer, hit.phi, curvature, branch, half);

              if (vote.valid) begin
                for (int dip = 0; dip < 8; dip++) begin
                  if (vote.mask[dip]) begin
                    histogram[curvature][vote.address % 32][dip] =
                      (histogram[curvature][vote.address % 32][dip] + vote.weight > 255) ? 255
                      : histogram[curvature][vote.address % 32][dip] + vote.weight;
                  end
                end
              end
            end
          end
        end
      end
    end

    voted_total += voted_here;

    for (int address = 0; address < 128; address++) begin
      for (int macro = 0; macro < 4; macro++) begin
        for (int dip = 0; dip < 8; dip++) begin
          int curvature;
          curvature = 4 * (address / 32) + macro;

          if (int'(scanned[address][macro][8*dip +: 8]) != histogram[curvature][address % 32][dip]) begin
            fail($sformatf("window %0d cell c=%0d phi=%0d d=%0d: %0d, expected %0d", window, curvature,
                           address % 32, dip, scanned[address][macro][8*dip +: 8],
                           histogram[curvature][address % 32][dip]));
          end
        end
      end
    end

    $display("[%0d] window %0d scanned: %0d of %0d kept hits voted", cycle, window, voted_here,
             kept_count[window]);
    scans_checked++;
  endtask

  // stimulus
  task automatic step();
    @(negedge clk);
    hb_valid = '0;
    hb_open = 1'b0;
    cfg_valid = 1'b0;
    bc_valid = 1'b0;
  endtask

  task automatic send_hit(input int slot, input int window, input int superlayer, input int phi);
    hit_t hit;
    hit.superlayer = superlayer;
    hit.phi = phi & 255;

    if (slot == 0) begin
      hb_superlayer0 = 4'(superlayer);
      hb_phi0 = 8'(phi);
    end else begin
      hb_superlayer1 = 4'(superlayer);
      hb_phi1 = 8'(phi);
    end

    hb_valid[slot] = 1'b1;
    hb_parity[slot] = 1'(bank_of_window[window]);

    if (kept_count[window] < 64) begin
      kept[window][kept_count[window]] = hit;
      kept_count[window]++;
    end else begin
      dropped_full++;
    end
  endtask

  function automatic int random_phi();
    return SECTOR * 32 + $urandom_range(37) - 3;
  endfunction

  task automatic read_counter(input int index, output int value);
    int latency;
    step();
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_sector = 3'(SECTOR);
    cfg_addr = 8'(index);
    latency = 0;

    do begin
      step();
      latency++;
    end while (!sts_valid && latency < 10);

    if (latency != 2) begin
      fail($sformatf("counter read took %0d cycles", latency));
    end

    value = int'(sts_data);
  endtask

  initial begin
    int counter [4];
    int timeout;

    // reset and bank clear
    repeat (4) step();
    rst_n = 1'b1;
    timeout = 0;

    while (!sts_idle && timeout < 400) begin
      step();
      timeout++;
    end

    if (!sts_idle) begin
      fail("sector not idle after the bank clear");
    end

    // table, one write per cycle to every sector; superlayer 0 votes weight 7 in place
    for (int superlayer = 0; superlayer < 9; superlayer++) begin
      for (int curvature = 0; curvature < 16; curvature++) begin
        logic [27:0] value;
        value = 28'($urandom);
        value[7:0] = 8'($signed($urandom_range(12)) - 6);
        value[21:14] = 8'($signed($urandom_range(12)) - 6);

        if (superlayer == 0) begin
          value[10:0] = {3'd7, 8'd0};
        end

        step();
        cfg_valid = 1'b1;
        cfg_write = 1'b1;
        cfg_all = 1'b1;
        cfg_sector = 3'(SECTOR + 1);
        cfg_addr = 8'(16 * superlayer + curvature);
        cfg_data = value;
        table_entry[superlayer][curvature] = (superlayer % 2 == 0) ? {17'd0, value[10:0]} : value;
      end
    end

    step();
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_all = 1'b0;
    cfg_sector = 3'(SECTOR);
    cfg_addr = 8'd255;
    cfg_data = 28'd40;
    repeat (3) step();

    foreach (table_entry[superlayer, curvature]) begin
      if (dut.u_table.entry[superlayer][curvature] != table_entry[superlayer][curvature]) begin
        fail($sformatf("table entry %0d/%0d holds %h, expected %h", superlayer, curvature,
                       dut.u_table.entry[superlayer][curvature], table_entry[superlayer][curvature]));
      end
    end

    if (dut.threshold != 8'd40) begin
      fail("threshold not written");
    end

    // Window 0 (bank 0): 40 hits on one bin saturate its cells, then 20 random hits.
    // Window 1 (bank 1): 48 stereo hits, then two more hits per lane that start just before
    // the deadline, so votes run up to phase 575; the stereo ones on lanes 2 and 3 no longer fit.
    // Window 2 (bank 0): opens while window 1 still takes hits, so lanes hold both halves
    // interleaved; window 1 overflows to 64 and its late hits miss the deadline.
    for (int time_index = 0; time_index < 2200; time_index++) begin
      step();

      if (time_index % 512 == 0 && time_index / 512 < 3) begin
        hb_open = 1'b1;
        hb_open_parity = 1'(bank_of_window[time_index / 512]);
        open_time[time_index / 512] = $time;
        window_of_scan.push_back(time_index / 512);
      end

      if (time_index < 20) begin
        send_hit(0, 0, 0, SECTOR * 32 + 10);
        send_hit(1, 0, 0, SECTOR * 32 + 10);
      end else if (time_index < 30) begin
        send_hit(0, 0, $urandom_range(8), random_phi());
        send_hit(1, 0, $urandom_range(8), random_phi());
      end

      if (time_index >= 512 + 100 && time_index < 512 + 124) begin
        send_hit(0, 1, 2 * $urandom_range(3) + 1, random_phi());
        send_hit(1, 1, 2 * $urandom_range(3) + 1, random_phi());
      end

      if (time_index >= 1024 + 18 && time_index < 1024 + 21) begin
        send_hit(0, 1, 2 * $urandom_range(4), random_phi());
        send_hit(1, 1, 2 * $urandom_range(4), random_phi());
      end else if (time_index == 1024 + 21) begin
        send_hit(0, 1, 3, random_phi());
        send_hit(1, 1, 5, random_phi());
      end else if (time_index >= 1024 + 22 && time_index < 1024 + 64) begin
        if (time_index >= 1024 + 44 && time_index % 2 == 0) begin
          send_hit(0, 1, $urandom_range(8), random_phi());
        end
        send_hit(1, 2, $urandom_range(8), random_phi());
      end else if (time_index >= 1024 + 64 && time_index < 1024 + 80) begin
        send_hit(0, 2, $urandom_range(8), random_phi());
        send_hit(1, 2, $urandom_range(8), random_phi());
      end

      if (time_index == 800) begin
        bc_valid = 1'b1;
        bc_curvature = 4'd3;
        bc_phi = 8'(SECTOR * 32 + 10);
        bc_dip = 3'd2;
        broadcast_time = $time;
      end
    end

    if (!sts_idle) begin
      fail("sector not idle after the last release");
    end

    for (int index = 0; index < 4; index++) begin
      read_counter(index, counter[index]);
    end

    begin
      int kept_total;
      kept_total = kept_count[0] + kept_count[1] + kept_count[2];

      if (counter[0] != kept_total) fail($sformatf("KEPT %0d, expected %0d", counter[0], kept_total));
      if (counter[1] != dropped_full) fail($sformatf("DROPPED_FULL %0d, expected %0d", counter[1], dropped_full));
      if (counter[2] != voted_total) fail($sformatf("VOTED %0d, expected %0d", counter[2], voted_total));
      if (counter[3] != kept_total - voted_total) begin
        fail($sformatf("DROPPED_DEADLINE %0d, expected %0d", counter[3], kept_total - voted_total));
      end
      if (counter[3] == 0) fail("no hit dropped at the deadline");
      if (scans_checked != 3) fail($sformatf("%0d scans checked", scans_checked));
      if (forwarded_accesses == 0) fail("no forwarded access");
      if (prefetch_drops == 0) fail("no prefetched hit dropped at the deadline");
      if (purged_hits == 0) fail("no unfetched hit purged at the deadline");

      $display("deadline drops: %0d prefetched, %0d purged", prefetch_drops, purged_hits);

      $display("counters: kept %0d, dropped full %0d, voted %0d, dropped at deadline %0d",
               counter[0], counter[1], counter[2], counter[3]);
    end

    $display("%0d accesses checked, %0d forwarded", checked_accesses, forwarded_accesses);

    if (cand_time.size() != 0) begin
      $display("latency hb_open to cand_valid: %0d cycles", edges_between(open_time[0], cand_time[0]));
      $display("latency hb_open to first cd_valid: %0d cycles", edges_between(open_time[0], first_cd_time));
    end

    if (broadcast_time >= 0 && last_cd_time > broadcast_time) begin
      $display("latency bc_valid to last cd_valid: %0d cycles", edges_between(broadcast_time, last_cd_time));
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end

    $display("PASS");
    $finish;
  end

endmodule
