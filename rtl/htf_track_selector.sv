// Track selector
//
// The selector keeps the four candidates of every sector and, once all 32
// have arrived, accepts the best eligible one, looks for a looper's second
// branch three to five sectors away, pushes the track and broadcasts it.
// It then waits for all 32 rescored candidates and repeats, up to six tracks
// a window. Both 32-way searches are three-stage trees in which the lower
// position (sector, then index) wins a tie.
module htf_track_selector (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      threshold,
  input  logic [3:0]      merge_limit,
  input  logic [7:0]      scan_number,
  input  logic            iteration_allowed,
  input  logic            fifo_has_room,
  input  logic [7:0]      cd_valid,
  input  logic [7:0][1:0] cd_index,
  input  logic [7:0]      cd_found,
  input  logic [7:0][7:0] cd_score,
  input  logic [7:0][3:0] cd_curvature,
  input  logic [7:0][4:0] cd_phi,
  input  logic [7:0][2:0] cd_dip,
  output logic            bc_valid,
  output logic [3:0]      bc_curvature,
  output logic [7:0]      bc_phi,
  output logic [2:0]      bc_dip,
  output logic            bc_merged,
  output logic [3:0]      bc_m_curvature,
  output logic [7:0]      bc_m_phi,
  output logic [2:0]      bc_m_dip,
  output logic            track_valid,
  output logic [63:0]     track_data,
  output logic            window_dropped,
  output logic            busy
);

  typedef struct packed {
    logic       key;
    logic [7:0] score;
    logic [4:0] position;
    logic [3:0] curvature;
    logic [4:0] phi;
    logic [2:0] dip;
    logic       curler;
  } node_t;

  localparam int NODE_WIDTH = 27;

  function automatic node_t better(input node_t left, input node_t right);
    if ({right.key, right.score} > {left.key, left.score}) begin
      return right;
    end
    return left;
  endfunction

  // All six comparisons of a group run in parallel and exactly one pick is
  // set, so a stage costs one comparator and an AND-OR.
  function automatic node_t best_of_four(input node_t first, input node_t second, input node_t third, input node_t fourth);
    logic second_over_first;
    logic third_over_first;
    logic fourth_over_first;
    logic third_over_second;
    logic fourth_over_second;
    logic fourth_over_third;
    logic pick_first;
    logic pick_second;
    logic pick_third;
    logic pick_fourth;
    second_over_first = {second.key, second.score} > {first.key, first.score};
    third_over_first = {third.key, third.score} > {first.key, first.score};
    fourth_over_first = {fourth.key, fourth.score} > {first.key, first.score};
    third_over_second = {third.key, third.score} > {second.key, second.score};
    fourth_over_second = {fourth.key, fourth.score} > {second.key, second.score};
    fourth_over_third = {fourth.key, fourth.score} > {third.key, third.score};
    pick_first = !second_over_first && !third_over_first && !fourth_over_first;
    pick_second = second_over_first && !third_over_second && !fourth_over_second;
    pick_third = third_over_first && third_over_second && !fourth_over_third;
    pick_fourth = fourth_over_first && fourth_over_second && fourth_over_third;
    return (first & {NODE_WIDTH{pick_first}})
         | (second & {NODE_WIDTH{pick_second}})
         | (third & {NODE_WIDTH{pick_third}})
         | (fourth & {NODE_WIDTH{pick_fourth}});
  endfunction

  function automatic logic bin_within_one(input logic [3:0] left, input logic [3:0] right);
    logic [4:0] difference;
    difference = {1'b0, left} - {1'b0, right};
    return (difference == 5'd0) || (difference == 5'd1) || (difference == 5'h1f);
  endfunction

  function automatic logic phi_within_one(input logic [7:0] left, input logic [7:0] right);
    logic [7:0] difference;
    difference = left - right;
    return (difference == 8'd0) || (difference == 8'd1) || (difference == 8'hff);
  endfunction

  // candidate table
  logic [31:0]      found;
  logic [31:0]      eligible;
  logic [31:0]      removed;
  logic [31:0]      received;
  logic [31:0]      curler;
  logic [31:0]      nonzero;
  logic [31:0][7:0] score;
  logic [31:0][3:0] curvature;
  logic [31:0][4:0] phi;
  logic [31:0][2:0] dip;
  logic [7:0]       arrival_eligible;
  logic [7:0]       arrival_curler;

  // control
  logic       collecting;
  logic       first_collection;
  logic [2:0] accepted;
  logic [7:0] window_number;
  logic [2:0] search_token;
  logic [2:0] merge_token;
  logic       issue_valid;
  logic       removal_valid;
  logic       start;
  logic       drop;
  logic       launch;
  logic       finish;

  // search pipeline
  node_t       search_leaf [32];
  node_t       merge_leaf [32];
  node_t       search_one [8];
  node_t       search_two [2];
  node_t       target;
  node_t       merge_one [8];
  node_t       merge_two [2];
  node_t       merge_winner;
  logic [31:0] match;
  logic [31:0] match_q;
  logic [31:0] near_target;
  logic [31:0] near_target_q;
  logic [31:0] near_merge;
  logic [31:0] near_merge_q;

  // merged branch
  logic       merged;
  logic [2:0] merge_sector;
  logic [4:0] merge_phi;
  logic [3:0] merge_curvature;
  logic [2:0] merge_dip;
  logic [7:0] merge_score;

  assign start = collecting && (&received);
  assign drop = start && first_collection && !fifo_has_room;
  assign launch = start && !drop && iteration_allowed && (first_collection || (accepted != 3'd6));
  assign finish = (start && !drop && !launch) || (search_token[2] && !target.key);
  assign busy = !collecting || !first_collection || (|received);

  // candidate arrival
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found <= '0;
      eligible <= '0;
      received <= '0;
      removed <= '0;
      score <= '0;
    end else begin
      if (start) begin
        received <= '0;
      end
      if (drop || finish) begin
        removed <= '0;
      end else if (removal_valid) begin
        removed <= removed | near_target_q | near_merge_q;
      end
      for (int sector = 0; sector < 8; sector++) begin
        for (int index = 0; index < 4; index++) begin
          if (cd_valid[sector] && (cd_index[sector] == index[1:0])) begin
            found[4 * sector + index] <= cd_found[sector];
            eligible[4 * sector + index] <= arrival_eligible[sector];
            received[4 * sector + index] <= 1'b1;
            score[4 * sector + index] <= cd_score[sector];
          end
        end
      end
    end
  end

  for (genvar sector = 0; sector < 8; sector++) begin : g_arrival
    logic [2:0] folded;

    assign folded = cd_curvature[sector][3] ? ~cd_curvature[sector][2:0] : cd_curvature[sector][2:0];
    assign arrival_eligible[sector] = cd_found[sector] && (cd_score[sector] >= threshold);
    assign arrival_curler[sector] = {1'b0, folded} < merge_limit;
  end

  always_ff @(posedge clk) begin
    for (int sector = 0; sector < 8; sector++) begin
      for (int index = 0; index < 4; index++) begin
        if (cd_valid[sector] && (cd_index[sector] == index[1:0])) begin
          curler[4 * sector + index] <= arrival_curler[sector];
          nonzero[4 * sector + index] <= cd_score[sector] != 8'd0;
          curvature[4 * sector + index] <= cd_curvature[sector];
          phi[4 * sector + index] <= cd_phi[sector];
          dip[4 * sector + index] <= cd_dip[sector];
        end
      end
    end
  end

  // window and iteration control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting <= 1'b1;
      first_collection <= 1'b1;
      accepted <= 3'd0;
      window_number <= 8'd0;
      search_token <= 3'd0;
      merge_token <= 3'd0;
      issue_valid <= 1'b0;
      removal_valid <= 1'b0;
      window_dropped <= 1'b0;
    end else begin
      window_dropped <= drop;
      search_token <= {search_token[1:0], launch};
      merge_token <= {merge_token[1:0], search_token[2] && target.key};
      issue_valid <= merge_token[2];
      removal_valid <= issue_valid;

      if (drop || finish || issue_valid) begin
        collecting <= 1'b1;
      end else if (start) begin
        collecting <= 1'b0;
      end

      if (drop || finish) begin
        first_collection <= 1'b1;
      end else if (launch) begin
        first_collection <= 1'b0;
      end

      if (launch && first_collection) begin
        window_number <= scan_number;
        accepted <= 3'd0;
      end else if (issue_valid) begin
        accepted <= accepted + 3'd1;
      end
    end
  end

  // best eligible candidate
  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    localparam logic [4:0] POSITION = entry;

    logic [7:0] global_phi;
    logic [4:0] curvature_sum;
    logic [7:0] phi_distance;

    assign global_phi = {POSITION[4:2], phi[entry]};

    assign search_leaf[entry] = '{
      key: eligible[entry] && !removed[entry],
      score: score[entry],
      position: POSITION,
      curvature: curvature[entry],
      phi: phi[entry],
      dip: dip[entry],
      curler: curler[entry]
    };

    // Other branch of a looper, and the road of the accepted track. A branch
    // within one bin of p + 128 can only lie in sectors s + 3 to s + 5, so the
    // phi window alone also gives the sector rule.
    assign curvature_sum = {1'b0, curvature[entry]} + {1'b0, target.curvature};
    assign phi_distance = global_phi - {target.position[4:2], target.phi};

    assign match[entry] = target.curler
                       && found[entry]
                       && !removed[entry]
                       && nonzero[entry]
                       && curler[entry]
                       && (curvature_sum >= 5'd14)
                       && (curvature_sum <= 5'd16)
                       && (phi_distance >= 8'd127)
                       && (phi_distance <= 8'd129);

    assign near_target[entry] = bin_within_one(curvature[entry], target.curvature)
                             && phi_within_one(global_phi, {target.position[4:2], target.phi})
                             && bin_within_one({1'b0, dip[entry]}, {1'b0, target.dip});

    assign near_merge[entry] = merged
                            && bin_within_one(curvature[entry], merge_curvature)
                            && phi_within_one(global_phi, {merge_sector, merge_phi})
                            && bin_within_one({1'b0, dip[entry]}, {1'b0, merge_dip});

    assign merge_leaf[entry] = '{
      key: match_q[entry],
      score: score[entry],
      position: POSITION,
      curvature: curvature[entry],
      phi: phi[entry],
      dip: dip[entry],
      curler: 1'b0
    };
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      for (int group = 0; group < 8; group++) begin
        search_one[group] <= best_of_four(search_leaf[4 * group], search_leaf[4 * group + 1], search_leaf[4 * group + 2], search_leaf[4 * group + 3]);
      end
    end
    if (search_token[0]) begin
      for (int group = 0; group < 2; group++) begin
        search_two[group] <= best_of_four(search_one[4 * group], search_one[4 * group + 1], search_one[4 * group + 2], search_one[4 * group + 3]);
      end
    end
  end

  // The accepted candidate decides the end of a window, so it is reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target <= '0;
    end else if (search_token[1]) begin
      target <= better(search_two[0], search_two[1]);
    end
  end

  // looper merge
  always_ff @(posedge clk) begin
    if (search_token[2]) begin
      match_q <= match;
      near_target_q <= near_target;
    end
    if (issue_valid) begin
      near_merge_q <= near_merge;
    end
    if (merge_token[0]) begin
      for (int group = 0; group < 8; group++) begin
        merge_one[group] <= best_of_four(merge_leaf[4 * group], merge_leaf[4 * group + 1], merge_leaf[4 * group + 2], merge_leaf[4 * group + 3]);
      end
    end
    if (merge_token[1]) begin
      for (int group = 0; group < 2; group++) begin
        merge_two[group] <= best_of_four(merge_one[4 * group], merge_one[4 * group + 1], merge_one[4 * group + 2], merge_one[4 * group + 3]);
      end
    end
  end

  assign merge_winner = better(merge_two[0], merge_two[1]);

  // Unmerged tracks carry zeros in every merged field, on the bus and in the word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged <= 1'b0;
    end else if (merge_token[2]) begin
      merged <= merge_winner.key;
    end
    if (merge_token[2]) begin
      merge_sector <= merge_winner.key ? merge_winner.position[4:2] : 3'd0;
      merge_phi <= merge_winner.key ? merge_winner.phi : 5'd0;
      merge_curvature <= merge_winner.key ? merge_winner.curvature : 4'd0;
      merge_dip <= merge_winner.key ? merge_winner.dip : 3'd0;
      merge_score <= merge_winner.key ? merge_winner.score : 8'd0;
    end
  end

  // broadcast and track word
  assign bc_valid = issue_valid;
  assign bc_curvature = target.curvature;
  assign bc_phi = {target.position[4:2], target.phi};
  assign bc_dip = target.dip;
  assign bc_merged = merged;
  assign bc_m_curvature = merge_curvature;
  assign bc_m_phi = {merge_sector, merge_phi};
  assign bc_m_dip = merge_dip;

  assign track_valid = issue_valid;
  assign track_data = {
    window_number,
    accepted,
    target.position[4:2],
    target.position[4:2],
    target.phi,
    target.curvature,
    target.dip,
    target.score,
    merged,
    merge_sector,
    merge_sector,
    merge_phi,
    merge_curvature,
    merge_dip,
    merge_score
  };

endmodule
