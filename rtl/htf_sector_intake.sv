// Hit intake of the sector. The first 16 * N_LANES hits of each half are kept and dealt
// round-robin to the lanes, slot 0 before slot 1. A short write queue per lane takes the two
// hits of one cycle that meet on one lane (one of each open window) and writes them into the
// lane's hit buffer one per cycle, in slot order.
module htf_sector_intake #(
  parameter int N_LANES = 4
) (
  input  logic                     clk,
  input  logic                     reset_n,

  input  logic [1:0]               hit_valid,
  input  logic [1:0]               hit_parity,
  input  logic [1:0][3:0]          hit_superlayer,
  input  logic [1:0][7:0]          hit_phi,
  input  logic [1:0]               intake_open,
  input  logic [1:0]               release_half,

  output logic [N_LANES-1:0]       write_valid,
  output logic [N_LANES-1:0]       write_half,
  output logic [N_LANES-1:0][3:0]  write_superlayer,
  output logic [N_LANES-1:0][7:0]  write_phi,

  output logic [1:0]               kept_increment,
  output logic [1:0]               full_increment
);

  localparam int CAPACITY = 16 * N_LANES;
  localparam int COUNT_WIDTH = $clog2(CAPACITY + 1);
  localparam int LANE_WIDTH = $clog2(N_LANES);
  localparam int QUEUE_DEPTH = 2;

  typedef struct packed {
    logic       half;
    logic [3:0] superlayer;
    logic [7:0] phi;
  } queued_hit_t;

  logic [1:0][COUNT_WIDTH-1:0]     kept_count;
  logic [1:0]                      room;
  logic [1:0]                      room_behind;
  logic [1:0][LANE_WIDTH-1:0]      next_lane;
  logic [1:0][LANE_WIDTH-1:0]      behind_lane;
  logic [1:0]                      slot_open;
  logic                            first_keep;
  logic                            second_keep;
  logic                            second_behind;
  logic [1:0]                      slot_keep;
  logic [1:0]                      slot_full;
  logic [1:0][LANE_WIDTH-1:0]      slot_lane;
  queued_hit_t [1:0]               slot_hit;

  // keep decision, slot 0 first
  // Room and lane are decoded for both halves from the counts alone, so that the slot parities
  // and slot 0's decision only select among them.
  for (genvar half = 0; half < 2; half++) begin : g_room
    logic [COUNT_WIDTH-1:0] count_behind;

    assign count_behind = kept_count[half] + COUNT_WIDTH'(1);
    assign room[half] = kept_count[half] < COUNT_WIDTH'(CAPACITY);
    assign room_behind[half] = count_behind < COUNT_WIDTH'(CAPACITY);
    assign next_lane[half] = LANE_WIDTH'(kept_count[half] % COUNT_WIDTH'(N_LANES));
    assign behind_lane[half] = LANE_WIDTH'(count_behind % COUNT_WIDTH'(N_LANES));
  end

  assign slot_open[0] = hit_valid[0] && intake_open[hit_parity[0]];
  assign slot_open[1] = hit_valid[1] && intake_open[hit_parity[1]];
  assign first_keep = slot_open[0] && room[hit_parity[0]];
  assign second_behind = first_keep && (hit_parity[0] == hit_parity[1]);
  assign second_keep = slot_open[1] && (second_behind ? room_behind[hit_parity[1]] : room[hit_parity[1]]);

  assign slot_keep = {second_keep, first_keep};
  assign slot_full[0] = slot_open[0] && !first_keep;
  assign slot_full[1] = slot_open[1] && !second_keep;
  assign slot_lane[0] = next_lane[hit_parity[0]];
  assign slot_lane[1] = second_behind ? behind_lane[hit_parity[1]] : next_lane[hit_parity[1]];

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    assign slot_hit[slot] = '{half: hit_parity[slot],
                              superlayer: hit_superlayer[slot],
                              phi: hit_phi[slot]};
  end

  // kept counts per half
  for (genvar half = 0; half < 2; half++) begin : g_half
    always_ff @(posedge clk) begin
      if (!reset_n || release_half[half]) begin
        kept_count[half] <= '0;
      end else begin
        kept_count[half] <= kept_count[half]
                            + COUNT_WIDTH'(slot_keep[0] && (hit_parity[0] == 1'(half)))
                            + COUNT_WIDTH'(slot_keep[1] && (hit_parity[1] == 1'(half)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      kept_increment <= '0;
      full_increment <= '0;
    end else begin
      kept_increment <= 2'(slot_keep[0]) + 2'(slot_keep[1]);
      full_increment <= 2'(slot_full[0]) + 2'(slot_full[1]);
    end
  end

  // write queue per lane
  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane
    queued_hit_t [QUEUE_DEPTH-1:0] queue;
    queued_hit_t [QUEUE_DEPTH-1:0] queue_next;
    logic [1:0]                    occupancy;
    logic [1:0]                    occupancy_next;
    logic [1:0]                    push;

    assign push[0] = slot_keep[0] && (slot_lane[0] == LANE_WIDTH'(lane));
    assign push[1] = slot_keep[1] && (slot_lane[1] == LANE_WIDTH'(lane));

    // The head is written every cycle, so at most one entry waits behind it.
    always_comb begin
      queue_next = queue;
      occupancy_next = occupancy;

      if (occupancy != 2'd0) begin
        queue_next[0] = queue[1];
        occupancy_next = occupancy - 2'd1;
      end

      for (int slot = 0; slot < 2; slot++) begin
        if (push[slot]) begin
          queue_next[occupancy_next[0]] = slot_hit[slot];
          occupancy_next = occupancy_next + 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        occupancy <= 2'd0;
      end else begin
        occupancy <= occupancy_next;
      end
    end

    always_ff @(posedge clk) begin
      queue <= queue_next;
    end

    assign write_valid[lane] = occupancy != 2'd0;
    assign write_half[lane] = queue[0].half;
    assign write_superlayer[lane] = queue[0].superlayer;
    assign write_phi[lane] = queue[0].phi;

    always_ff @(posedge clk) begin
      if (reset_n) begin
        assert (occupancy_next <= 2'(QUEUE_DEPTH))
          else $error("write queue of lane %0d overflows", lane);
      end
    end
  end

  // hits reach only open halves, and a half never holds more than its capacity
  always_ff @(posedge clk) begin
    if (reset_n) begin
      for (int slot = 0; slot < 2; slot++) begin
        assert (!(hit_valid[slot] && !intake_open[hit_parity[slot]]))
          else $error("hit in slot %0d for closed half %0d", slot, hit_parity[slot]);
      end

      for (int half = 0; half < 2; half++) begin
        assert (kept_count[half] <= COUNT_WIDTH'(CAPACITY))
          else $error("half %0d kept more than %0d hits", half, CAPACITY);
      end
    end
  end

endmodule
