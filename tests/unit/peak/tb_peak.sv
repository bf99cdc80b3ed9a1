// Unit testbench of htf_peak_finder and htf_rescore against reference code written into the bench

module tb_peak;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic [7:0]          threshold = 8'd16;
  logic                scan_valid = 1'b0;
  logic [6:0]          scan_addr = '0;
  logic [3:0][63:0]    scan_data = '0;
  logic                cand_valid;
  logic [3:0]          cand_found;
  logic [3:0][7:0]     cand_score;
  logic [3:0][3:0]     cand_curvature;
  logic [3:0][4:0]     cand_phi;
  logic [3:0][2:0]     cand_dip;

  logic [2:0]          sector_id = 3'd0;
  logic                cand_parity = 1'b0;
  logic                bc_valid = 1'b0;
  logic [3:0]          bc_curvature = '0;
  logic [7:0]          bc_phi = '0;
  logic [2:0]          bc_dip = '0;
  logic                bc_merged = 1'b0;
  logic [3:0]          bc_m_curvature = '0;
  logic [7:0]          bc_m_phi = '0;
  logic [2:0]          bc_m_dip = '0;
  logic [3:0]          hbr_read;
  logic [3:0][4:0]     hbr_addr;
  logic [3:0][11:0]    hbr_data = '0;
  logic [3:0][15:0]    hit_voted = '0;
  logic [3:0]          col_curvature;
  logic [8:0][27:0]    col_entry;
  logic                cd_valid;
  logic [1:0]          cd_index;
  logic                cd_found;
  logic [7:0]          cd_score;
  logic [3:0]          cd_curvature;
  logic [4:0]          cd_phi;
  logic [2:0]          cd_dip;
  logic                busy;

  always #0.5 clk = ~clk;

  htf_peak_finder u_peak (
    .clk            (clk),
    .rst_n          (rst_n),
    .threshold      (threshold),
    .scan_valid     (scan_valid),
    .scan_addr      (scan_addr),
    .scan_data      (scan_data),
    .cand_valid     (cand_valid),
    .cand_found     (cand_found),
    .cand_score     (cand_score),
    .cand_curvature (cand_curvature),
    .cand_phi       (cand_phi),
    .cand_dip       (cand_dip)
  );

  htf_rescore u_rescore (
    .clk            (clk),
    .rst_n          (rst_n),
    .sector_id      (sector_id),
    .cand_valid     (cand_valid),
    .cand_parity    (cand_parity),
    .cand_found     (cand_found),
    .cand_score     (cand_score),
    .cand_curvature (cand_curvature),
    .cand_phi       (cand_phi),
    .cand_dip       (cand_dip),
    .bc_valid       (bc_valid),
    .bc_curvature   (bc_curvature),
    .bc_phi         (bc_phi),
    .bc_dip         (bc_dip),
    .bc_merged      (bc_merged),
    .bc_m_curvature (bc_m_curvature),
    .bc_m_phi       (bc_m_phi),
    .bc_m_dip       (bc_m_dip),
    .hbr_read       (hbr_read),
    .hbr_addr       (hbr_addr),
    .hbr_data       (hbr_data),
    .hit_voted      (hit_voted),
    .col_curvature  (col_curvature),
    .col_entry      (col_entry),
    .cd_valid       (cd_valid),
    .cd_index       (cd_index),
    .cd_found       (cd_found),
    .cd_score       (cd_score),
    .cd_curvature   (cd_curvature),
    .cd_phi         (cd_phi),
    .cd_dip         (cd_dip),
    .busy           (busy)
  );

  // accumulator bank, table and hit buffers
  logic [7:0]          bank [16][32][8];
  logic [27:0]         table_entry [9][16];
  logic [11:0]         hit_buffer [4][32];
  logic                flag_model [4][16];

  always_comb begin
    for (int l = 0; l < 9; l++) begin
      col_entry[l] = table_entry[l][col_curvature];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (hbr_read[lane]) begin
        hbr_data[lane] <= hit_buffer[lane][hbr_addr[lane]];
      end
    end
  end

  int                  cycle = 0;
  int                  errors = 0;
  int                  checks = 0;
  int                  scan_end_cycle;
  int                  cand_cycle;
  int                  worst_scan_latency = 0;
  int                  worst_pass_latency = 0;
  int                  passes = 0;
  int                  reducing_passes = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // expected candidates
  logic                expect_found [4];
  logic [7:0]          expect_score [4];
  logic [3:0]          expect_curvature [4];
  logic [4:0]          expect_phi [4];
  logic [2:0]          expect_dip [4];

  function automatic logic is_maximum(int c, int p, int d);
    logic [7:0] value;
    logic [7:0] other;
    logic earlier;
    value = bank[c][p][d];
    if (value < threshold) begin
      return 1'b0;
    end
    for (int dc = -1; dc <= 1; dc++) begin
      for (int dp = -1; dp <= 1; dp++) begin
        for (int dd = -1; dd <= 1; dd++) begin
          if ((dc != 0 || dp != 0 || dd != 0) && c + dc >= 0 && c + dc < 16 && p + dp >= 0 && p + dp < 32 && d + dd >= 0 && d + dd < 8) begin
            other = bank[c + dc][p + dp][d + dd];
            earlier = dc < 0 || (dc == 0 && dp < 0) || (dc == 0 && dp == 0 && dd < 0);
            if (earlier && !(value > other)) begin
              return 1'b0;
            end
            if (!earlier && value < other) begin
              return 1'b0;
            end
          end
        end
      end
    end
    return 1'b1;
  endfunction

  // Reference peak finder: brute force over all 26 neighbours, best dip per (c, phi), then the four best.
  task automatic reference_peaks(output int maxima);
    int best_score [16][32];
    int best_dip [16][32];
    int chosen;
    int pick_c;
    int pick_p;
    logic taken [16][32];
    maxima = 0;
    for (int c = 0; c < 16; c++) begin
      for (int p = 0; p < 32; p++) begin
        best_score[c][p] = -1;
        best_dip[c][p] = 0;
        taken[c][p] = 1'b0;
        for (int d = 0; d < 8; d++) begin
          if (is_maximum(c, p, d)) begin
            maxima++;
            if (int'(bank[c][p][d]) > best_score[c][p]) begin
              best_score[c][p] = int'(bank[c][p][d]);
              best_dip[c][p] = d;
            end
          end
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      chosen = -1;
      pick_c = 0;
      pick_p = 0;
      for (int c = 0; c < 16; c++) begin
        for (int p = 0; p < 32; p++) begin
          if (!taken[c][p] && best_score[c][p] > chosen) begin
            chosen = best_score[c][p];
            pick_c = c;
            pick_p = p;
          end
        end
      end
      if (chosen >= 0) begin
        taken[pick_c][pick_p] = 1'b1;
        expect_found[i] = 1'b1;
        expect_score[i] = 8'(chosen);
        expect_curvature[i] = 4'(pick_c);
        expect_phi[i] = 5'(pick_p);
        expect_dip[i] = 3'(best_dip[pick_c][pick_p]);
      end else begin
        expect_found[i] = 1'b0;
        expect_score[i] = 8'd0;
        expect_curvature[i] = 4'd0;
        expect_phi[i] = 5'd0;
        expect_dip[i] = 3'd0;
      end
    end
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // cd sends of the rescore, collected as they come
  logic                sent_found [4];
  logic [7:0]          sent_score [4];
  logic [3:0]          sent_curvature [4];
  logic [4:0]          sent_phi [4];
  logic [2:0]          sent_dip [4];
  int                  send_total = 0;
  int                  last_send_cycle = 0;
  logic [1:0]          next_index = 2'd0;

  always_ff @(posedge clk) begin
    if (cd_valid) begin
      if (cd_index != next_index) begin
        fail($sformatf("cd_index %0d, expected %0d", cd_index, next_index));
      end
      next_index <= cd_index + 2'd1;
      sent_found[cd_index] <= cd_found;
      sent_score[cd_index] <= cd_score;
      sent_curvature[cd_index] <= cd_curvature;
      sent_phi[cd_index] <= cd_phi;
      sent_dip[cd_index] <= cd_dip;
      send_total <= send_total + 1;
      last_send_cycle <= cycle;
    end
  end

  task automatic compare_sent(input string label);
    for (int i = 0; i < 4; i++) begin
      checks++;
      if (sent_found[i] != expect_found[i] || sent_score[i] != expect_score[i] || sent_curvature[i] != expect_curvature[i] || sent_phi[i] != expect_phi[i] || sent_dip[i] != expect_dip[i]) begin
        fail($sformatf("%s cd %0d: found %0d score %0d c %0d phi %0d d %0d, expected %0d %0d %0d %0d %0d", label, i,
                       sent_found[i], sent_score[i], sent_curvature[i], sent_phi[i], sent_dip[i],
                       expect_found[i], expect_score[i], expect_curvature[i], expect_phi[i], expect_dip[i]));
      end
    end
  endtask

  // scan of the bank, then candidates against the reference and the four sends after cand_valid
  task automatic scan_and_check(input string label, input int gap, input logic early = 1'b0);
    int maxima;
    int sends;
    reference_peaks(maxima);
    repeat (gap) @(negedge clk);
    for (int a = 0; a < 128; a++) begin
      @(negedge clk);
      scan_valid = 1'b1;
      scan_addr = 7'(a);
      for (int m = 0; m < 4; m++) begin
        for (int d = 0; d < 8; d++) begin
          scan_data[m][8 * d +: 8] = bank[4 * (a / 32) + m][a % 32][d];
        end
      end
    end
    scan_end_cycle = cycle;
    @(negedge clk);
    scan_valid = 1'b0;
    scan_addr = '0;
    scan_data = '0;
    cand_cycle = -1;
    for (int t = 0; t < 40 && cand_cycle < 0; t++) begin
      if (cand_valid) begin
        cand_cycle = cycle;
      end else begin
        @(negedge clk);
      end
    end
    checks++;
    if (cand_cycle < 0) begin
      fail({label, ": no cand_valid"});
      return;
    end
    if (cand_cycle - scan_end_cycle > worst_scan_latency) begin
      worst_scan_latency = cand_cycle - scan_end_cycle;
    end
    if (cand_cycle - scan_end_cycle > 24) begin
      fail($sformatf("%s: cand_valid %0d cycles after the last word", label, cand_cycle - scan_end_cycle));
    end
    for (int i = 0; i < 4; i++) begin
      checks++;
      if (cand_found[i] != expect_found[i] || cand_score[i] != expect_score[i] || cand_curvature[i] != expect_curvature[i] || cand_phi[i] != expect_phi[i] || cand_dip[i] != expect_dip[i]) begin
        fail($sformatf("%s candidate %0d: found %0d score %0d c %0d phi %0d d %0d, expected %0d %0d %0d %0d %0d (%0d maxima)", label, i,
                       cand_found[i], cand_score[i], cand_curvature[i], cand_phi[i], cand_dip[i],
                       expect_found[i], expect_score[i], expect_curvature[i], expect_phi[i], expect_dip[i], maxima));
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int e = 0; e < 16; e++) begin
        flag_model[lane][e] = 1'b0;
      end
    end
    if (early) begin
      return;
    end
    sends = send_total;
    repeat (6) @(negedge clk);
    checks++;
    if (send_total - sends != 4) begin
      fail($sformatf("%s: %0d sends after cand_valid", label, send_total - sends));
    end
    compare_sent({label, " first sends"});
  endtask

  // reference rescore pass on the expected candidates
  function automatic logic on_road(logic [3:0] superlayer, logic [7:0] hit, logic [3:0] c, logic [7:0] p, logic [2:0] d);
    logic [27:0] entry;
    logic [7:0] offset;
    logic [2:0] weight;
    logic [2:0] dip;
    logic [7:0] distance;
    entry = table_entry[superlayer][c];
    for (int b = 0; b < 2; b++) begin
      offset = entry[14 * b +: 8];
      weight = entry[14 * b + 8 +: 3];
      dip = entry[14 * b + 11 +: 3];
      distance = hit + offset - p;
      if (weight != 3'd0 && (distance == 8'd0 || distance == 8'd1 || distance == 8'd255)) begin
        if (superlayer[0] == 1'b0 || (int'(dip) - int'(d) <= 1 && int'(d) - int'(dip) <= 1)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic int vote_weight(logic [3:0] superlayer, logic [7:0] hit, int i);
    logic [27:0] entry;
    logic [7:0] offset;
    logic [2:0] weight;
    logic [2:0] dip;
    int total;
    entry = table_entry[superlayer][expect_curvature[i]];
    total = 0;
    for (int b = 0; b < 2; b++) begin
      offset = entry[14 * b +: 8];
      weight = entry[14 * b + 8 +: 3];
      dip = entry[14 * b + 11 +: 3];
      if (weight != 3'd0 && 8'(hit + offset) == {sector_id, expect_phi[i]} && (superlayer[0] == 1'b0 || dip == expect_dip[i])) begin
        total += int'(weight);
      end
    end
    return total;
  endfunction

  task automatic reference_pass();
    int taken [4];
    logic [11:0] hit;
    for (int i = 0; i < 4; i++) begin
      taken[i] = 0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int e = 0; e < 16; e++) begin
        hit = hit_buffer[lane][{cand_parity, 4'(e)}];
        if (hit_voted[lane][e] && !flag_model[lane][e]) begin
          if (on_road(hit[11:8], hit[7:0], bc_curvature, bc_phi, bc_dip) || (bc_merged && on_road(hit[11:8], hit[7:0], bc_m_curvature, bc_m_phi, bc_m_dip))) begin
            flag_model[lane][e] = 1'b1;
            for (int i = 0; i < 4; i++) begin
              taken[i] += vote_weight(hit[11:8], hit[7:0], i);
            end
          end
        end
      end
    end
    passes++;
    if (taken[0] + taken[1] + taken[2] + taken[3] > 0) begin
      reducing_passes++;
    end
    for (int i = 0; i < 4; i++) begin
      if (int'(expect_score[i]) > taken[i]) begin
        expect_score[i] = expect_score[i] - 8'(taken[i]);
      end else begin
        expect_score[i] = 8'd0;
      end
    end
  endtask

  // one broadcast and its four sends
  task automatic broadcast(input string label, input logic [3:0] c, input logic [7:0] p, input logic [2:0] d,
                           input logic merged, input logic [3:0] m_c, input logic [7:0] m_p, input logic [2:0] m_d,
                           input int pending = 0);
    int start;
    int sends;
    @(negedge clk);
    bc_valid = 1'b1;
    bc_curvature = c;
    bc_phi = p;
    bc_dip = d;
    bc_merged = merged;
    bc_m_curvature = m_c;
    bc_m_phi = m_p;
    bc_m_dip = m_d;
    reference_pass();
    start = cycle;
    sends = send_total;
    @(negedge clk);
    bc_valid = 1'b0;
    for (int t = 0; t < 40 && send_total - sends < 4 + pending; t++) begin
      @(negedge clk);
    end
    checks++;
    if (send_total - sends != 4 + pending) begin
      fail($sformatf("%s: %0d sends after the broadcast", label, send_total - sends - pending));
    end
    if (last_send_cycle - start > worst_pass_latency) begin
      worst_pass_latency = last_send_cycle - start;
    end
    if (last_send_cycle - start > 32) begin
      fail($sformatf("%s: last send %0d cycles after bc_valid", label, last_send_cycle - start));
    end
    repeat (2) @(negedge clk);
    checks++;
    if (busy) begin
      fail({label, ": busy after the last send"});
    end
    compare_sent(label);
  endtask

  function automatic logic [7:0] random_byte(int low, int high);
    return 8'($urandom_range(high, low));
  endfunction

  task automatic clear_bank();
    for (int c = 0; c < 16; c++) begin
      for (int p = 0; p < 32; p++) begin
        for (int d = 0; d < 8; d++) begin
          bank[c][p][d] = 8'd0;
        end
      end
    end
  endtask

  // a track: a peak with a slope around it
  task automatic add_track(int c, int p, int d, int height, int axial);
    int value;
    int distance;
    for (int dc = -2; dc <= 2; dc++) begin
      for (int dp = -2; dp <= 2; dp++) begin
        for (int dd = -7; dd <= 7; dd++) begin
          if (c + dc >= 0 && c + dc < 16 && p + dp >= 0 && p + dp < 32 && d + dd >= 0 && d + dd < 8) begin
            distance = (dc < 0 ? -dc : dc) + (dp < 0 ? -dp : dp);
            if (axial == 0) begin
              distance += dd < 0 ? -dd : dd;
            end
            value = height - 12 * distance;
            if (value > int'(bank[c + dc][p + dp][d + dd])) begin
              bank[c + dc][p + dp][d + dd] = 8'(value > 255 ? 255 : value);
            end
          end
        end
      end
    end
  endtask

  task automatic random_bank(int density, int low, int high);
    for (int c = 0; c < 16; c++) begin
      for (int p = 0; p < 32; p++) begin
        for (int d = 0; d < 8; d++) begin
          if ($urandom_range(99, 0) < density) begin
            bank[c][p][d] = random_byte(low, high);
          end else begin
            bank[c][p][d] = 8'd0;
          end
        end
      end
    end
  endtask

  // a few cells around one place, often on a group boundary or a sector edge, so that every maximum is listed
  task automatic random_cluster();
    int centre_c;
    int centre_p;
    int centre_d;
    int c;
    int p;
    int d;
    int edges_c [8] = '{0, 3, 4, 7, 8, 11, 12, 15};
    int edges_p [4] = '{0, 1, 30, 31};
    clear_bank();
    centre_c = $urandom_range(1, 0) == 1 ? edges_c[$urandom_range(7, 0)] : $urandom_range(15, 0);
    centre_p = $urandom_range(1, 0) == 1 ? edges_p[$urandom_range(3, 0)] : $urandom_range(31, 0);
    centre_d = $urandom_range(7, 0);
    for (int n = $urandom_range(8, 2); n > 0; n--) begin
      c = centre_c + $urandom_range(2, 0) - 1;
      p = centre_p + $urandom_range(2, 0) - 1;
      d = centre_d + $urandom_range(2, 0) - 1;
      if (c >= 0 && c < 16 && p >= 0 && p < 32 && d >= 0 && d < 8) begin
        bank[c][p][d] = 8'(50 + 10 * $urandom_range(3, 0));
      end
    end
  endtask

  task automatic check_found_count(string label, int wanted);
    int count;
    count = 0;
    for (int i = 0; i < 4; i++) begin
      count += int'(cand_found[i]);
    end
    checks++;
    if (count != wanted) begin
      fail($sformatf("%s: %0d candidates, expected %0d", label, count, wanted));
    end
  endtask

  // random table, with the bits above w_0 zero on axial superlayers
  task automatic random_table();
    for (int l = 0; l < 9; l++) begin
      for (int c = 0; c < 16; c++) begin
        table_entry[l][c] = 28'($urandom);
        table_entry[l][c][7:0] = 8'($urandom_range(6, 0) - 3);
        table_entry[l][c][21:14] = 8'($urandom_range(6, 0) - 3);
        if (l % 2 == 0) begin
          table_entry[l][c][27:11] = '0;
        end
      end
    end
  endtask

  // hits aimed at the candidates and at roads through them
  task automatic random_hits();
    int i;
    int b;
    logic [3:0] superlayer;
    logic [27:0] entry;
    for (int lane = 0; lane < 4; lane++) begin
      for (int e = 0; e < 32; e++) begin
        superlayer = 4'($urandom_range(8, 0));
        i = $urandom_range(3, 0);
        b = superlayer[0] ? $urandom_range(1, 0) : 0;
        entry = table_entry[superlayer][expect_curvature[i]];
        hit_buffer[lane][e] = {superlayer, 8'({sector_id, expect_phi[i]} - entry[14 * b +: 8] + 8'($urandom_range(2, 0)) - 8'd1)};
        if ($urandom_range(3, 0) == 0) begin
          hit_buffer[lane][e][7:0] = 8'($urandom);
        end
      end
      hit_voted[lane] = 16'($urandom);
    end
  endtask

  // hand-made rescore case
  task automatic handmade_rescore();
    clear_bank();
    threshold = 8'd4;
    sector_id = 3'd2;
    cand_parity = 1'b1;
    bank[5][10][3] = 8'd60;
    bank[9][20][0] = 8'd30;
    bank[12][3][7] = 8'd5;
    for (int l = 0; l < 9; l++) begin
      for (int c = 0; c < 16; c++) begin
        table_entry[l][c] = '0;
      end
    end
    table_entry[0][5] = {17'd0, 3'd3, 8'd2};
    table_entry[1][5] = {3'd4, 3'd1, 8'd1, 3'd3, 3'd2, 8'hff};
    table_entry[2][9] = {17'd0, 3'd5, 8'hfd};
    table_entry[2][5] = {17'd0, 3'd4, 8'd0};
    table_entry[0][12] = {17'd0, 3'd7, 8'd0};
    table_entry[3][5] = {14'd0, 3'd5, 3'd1, 8'd0};
    for (int lane = 0; lane < 4; lane++) begin
      for (int e = 0; e < 32; e++) begin
        hit_buffer[lane][e] = {4'd0, 8'd72};
      end
    end
    hit_voted = '0;
    hit_buffer[0][16] = {4'd0, 8'd72};
    hit_buffer[1][16] = {4'd1, 8'd75};
    hit_buffer[2][16] = {4'd2, 8'd73};
    hit_buffer[3][16] = {4'd0, 8'd72};
    hit_buffer[0][17] = {4'd2, 8'd87};
    hit_buffer[1][17] = {4'd0, 8'd72};
    hit_buffer[2][17] = {4'd0, 8'd66};
    hit_buffer[3][17] = {4'd0, 8'd67};
    hit_buffer[2][18] = {4'd3, 8'd74};
    hit_voted[0][0] = 1'b1;
    hit_voted[1][0] = 1'b1;
    hit_voted[2][0] = 1'b1;
    hit_voted[0][1] = 1'b1;
    hit_voted[1][1] = 1'b1;
    hit_voted[2][1] = 1'b1;
    hit_voted[3][1] = 1'b1;
    hit_voted[2][2] = 1'b1;
    scan_and_check("handmade", 20);
    broadcast("handmade pass 1", 4'd5, 8'd74, 3'd3, 1'b0, 4'd12, 8'd67, 3'd7);
    checks++;
    if (sent_score[0] != 8'd52 || sent_score[1] != 8'd30 || sent_score[2] != 8'd5 || sent_found[3] != 1'b0) begin
      fail($sformatf("handmade pass 1 scores %0d %0d %0d", sent_score[0], sent_score[1], sent_score[2]));
    end
    broadcast("handmade pass 2", 4'd9, 8'd84, 3'd0, 1'b1, 4'd12, 8'd67, 3'd7);
    checks++;
    if (sent_score[0] != 8'd52 || sent_score[1] != 8'd25 || sent_score[2] != 8'd0 || sent_found[2] != 1'b1) begin
      fail($sformatf("handmade pass 2 scores %0d %0d %0d", sent_score[0], sent_score[1], sent_score[2]));
    end
    broadcast("handmade pass 3", 4'd5, 8'd74, 3'd3, 1'b0, 4'd0, 8'd0, 3'd0);
    checks++;
    if (sent_score[0] != 8'd52 || sent_score[1] != 8'd25) begin
      fail($sformatf("handmade pass 3 scores %0d %0d", sent_score[0], sent_score[1]));
    end
  endtask

  initial begin
    int seed;
    int runs;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("runs=%d", runs)) begin
      runs = 1000;
    end
    void'($urandom(seed));
    for (int l = 0; l < 9; l++) begin
      for (int c = 0; c < 16; c++) begin
        table_entry[l][c] = '0;
      end
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // empty bank
    clear_bank();
    scan_and_check("empty", 0);
    check_found_count("empty", 0);

    // axial plateau over all eight dips: one maximum, at dip 0
    clear_bank();
    add_track(6, 12, 0, 90, 1);
    scan_and_check("axial plateau", 12);
    check_found_count("axial plateau", 1);
    checks++;
    if (cand_dip[0] != 3'd0 || cand_curvature[0] != 4'd6 || cand_phi[0] != 5'd12) begin
      fail("axial plateau not at its first dip");
    end

    // saturated run across curvature, phi and dip: one maximum, the first cell in order
    clear_bank();
    for (int c = 3; c <= 8; c++) begin
      for (int p = 20; p <= 23; p++) begin
        for (int d = 2; d <= 5; d++) begin
          bank[c][p][d] = 8'd255;
        end
      end
    end
    scan_and_check("saturated run", 12);
    check_found_count("saturated run", 1);
    checks++;
    if (cand_score[0] != 8'd255 || cand_curvature[0] != 4'd3 || cand_phi[0] != 5'd20 || cand_dip[0] != 3'd2) begin
      fail("saturated run not at its first cell");
    end

    // two tracks of different score, on a group boundary and on the sector edges
    clear_bank();
    add_track(3, 0, 2, 120, 0);
    add_track(12, 31, 7, 70, 1);
    scan_and_check("two tracks", 12);
    check_found_count("two tracks", 2);
    checks++;
    if (cand_score[0] != 8'd120 || cand_score[1] != 8'd70) begin
      fail("two tracks not both kept in order");
    end

    // peaks in the held rows 3, 7 and 11 and in row 15
    clear_bank();
    add_track(3, 5, 4, 100, 0);
    add_track(7, 9, 1, 110, 0);
    add_track(11, 16, 6, 80, 1);
    add_track(15, 30, 3, 60, 0);
    add_track(4, 20, 3, 40, 0);
    scan_and_check("held rows", 12);
    check_found_count("held rows", 4);

    handmade_rescore();

    // random banks and random rescore passes
    for (int run = 0; run < runs; run++) begin
      sector_id = 3'($urandom);
      cand_parity = ~cand_parity;
      threshold = random_byte(0, 40);
      case (run % 8)
        0: random_bank(100, 0, 255);
        1: random_bank(100, 0, 3);
        2: random_bank(10, 1, 255);
        3: random_bank(60, 250, 255);
        4, 5, 6: random_cluster();
        default: begin
          clear_bank();
          for (int t = 0; t < 8; t++) begin
            add_track($urandom_range(15, 0), $urandom_range(31, 0), $urandom_range(7, 0), $urandom_range(255, 20), $urandom_range(1, 0));
          end
        end
      endcase
      random_table();
      // every tenth run broadcasts in the cycle after cand_valid, while the first sends are still due
      scan_and_check($sformatf("random %0d", run), $urandom_range(30, 9), run % 10 == 9);
      random_hits();
      for (int pass = 0; pass < 3; pass++) begin
        int i;
        int j;
        i = $urandom_range(3, 0);
        j = $urandom_range(3, 0);
        broadcast($sformatf("random %0d pass %0d", run, pass), expect_curvature[i], {sector_id, expect_phi[i]}, expect_dip[i],
                  1'($urandom), expect_curvature[j], {sector_id, expect_phi[j]} + 8'($urandom_range(2, 0)) - 8'd1, 3'($urandom),
                  (pass == 0 && run % 10 == 9) ? 4 : 0);
      end
    end

    $display("scan latency %0d cycles after the last word, pass latency %0d cycles after bc_valid", worst_scan_latency, worst_pass_latency);
    $display("%0d of %0d rescore passes took weight back", reducing_passes, passes);
    if (errors == 0) begin
      $display("%0d passed, 0 failed", checks);
    end else begin
      $display("%0d passed, %0d failed", checks - errors, errors);
      $fatal(1, "unit test failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "watchdog expired");
  end

endmodule
