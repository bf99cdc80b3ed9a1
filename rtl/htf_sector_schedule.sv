// Window schedule of the sector. Each parity has a phase counter that starts at 0 in the
// cycle in which the registered hb_open of that parity is seen and runs until the release of
// the half at phase 1000. The counters drive the intake and vote deadlines, the purge of hits
// that missed the deadline, the scan of the bank and the release. After reset the same address
// sequencer clears both banks before the sector reports idle.
module htf_sector_schedule (
  input  logic       clk,
  input  logic       reset_n,

  input  logic       open,
  input  logic       open_parity,

  output logic [1:0] intake_open,
  output logic [1:0] axial_start_ok,
  output logic [1:0] stereo_start_ok,
  output logic [1:0] purge,
  output logic [1:0] release_half,
  output logic [1:0] locked,
  output logic [1:0] window_active,

  output logic       clearing,
  output logic       clear_busy,
  output logic       scan_active,
  output logic       scan_bank,
  output logic [1:0] scan_read,
  output logic [6:0] sequence_address,

  output logic [1:0] rotation
);

  // Phases of a window. A lane decides on a hit one cycle before its first slot, so the last
  // decision for a hit of 16 (32) slots is at 575 - 16 (575 - 32). The scan starts once the
  // last vote, issued at 575, has been written four cycles later.
  localparam logic [9:0] INTAKE_LAST = 10'd575;
  localparam logic [9:0] AXIAL_LAST = 10'd559;
  localparam logic [9:0] STEREO_LAST = 10'd543;
  localparam logic [9:0] PURGE_PHASE = 10'd580;
  localparam logic [9:0] SCAN_PHASE = 10'd580;
  localparam logic [9:0] RELEASE_PHASE = 10'd1000;

  logic [1:0]      open_event;
  logic [1:0][9:0] phase;
  logic [1:0]      intake_late;
  logic [1:0]      scan_start;
  logic            scan_last;
  logic            clear_last;
  logic [1:0]      clear_tail;

  // phase counters
  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    assign open_event[parity] = open && (open_parity == 1'(parity));
    assign scan_start[parity] = window_active[parity] && (phase[parity] == SCAN_PHASE - 10'd1);
    assign intake_open[parity] = open_event[parity] || intake_late[parity];

    // Purge and release fan out to every lane, so they come straight from flip-flops that
    // decode the phase one cycle ahead.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        purge[parity] <= 1'b0;
        release_half[parity] <= 1'b0;
      end else begin
        purge[parity] <= window_active[parity] && !open_event[parity] && (phase[parity] == PURGE_PHASE - 10'd1);
        release_half[parity] <= window_active[parity] && !open_event[parity] && (phase[parity] == RELEASE_PHASE - 10'd1);
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        window_active[parity] <= 1'b0;
        phase[parity] <= '0;
        intake_late[parity] <= 1'b0;
        axial_start_ok[parity] <= 1'b0;
        stereo_start_ok[parity] <= 1'b0;
        locked[parity] <= 1'b0;
      end else if (open_event[parity]) begin
        window_active[parity] <= 1'b1;
        phase[parity] <= 10'd1;
        intake_late[parity] <= 1'b1;
        axial_start_ok[parity] <= 1'b1;
        stereo_start_ok[parity] <= 1'b1;
        locked[parity] <= 1'b0;
      end else if (window_active[parity]) begin
        phase[parity] <= phase[parity] + 10'd1;

        if (phase[parity] == INTAKE_LAST) begin
          intake_late[parity] <= 1'b0;
        end

        if (phase[parity] == AXIAL_LAST) begin
          axial_start_ok[parity] <= 1'b0;
        end

        if (phase[parity] == STEREO_LAST) begin
          stereo_start_ok[parity] <= 1'b0;
        end

        if (scan_start[parity]) begin
          locked[parity] <= 1'b1;
        end

        if (release_half[parity]) begin
          window_active[parity] <= 1'b0;
          locked[parity] <= 1'b0;
        end
      end
    end
  end

  // bank clear after reset and peak scan
  assign scan_last = scan_active && (sequence_address == 7'd127);
  assign clear_last = clearing && (sequence_address == 7'd127);
  assign clear_busy = clearing || (clear_tail != 2'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing <= 1'b1;
      clear_tail <= 2'd0;
      scan_active <= 1'b0;
      scan_bank <= 1'b0;
      scan_read <= 2'd0;
      sequence_address <= '0;
    end else begin
      clear_tail <= {clear_tail[0], clearing};

      if (clear_last) begin
        clearing <= 1'b0;
      end

      if (scan_start[0] || scan_start[1]) begin
        scan_active <= 1'b1;
        scan_bank <= scan_start[1];
        scan_read <= {scan_start[1], !scan_start[1]};
      end else if (scan_last) begin
        scan_active <= 1'b0;
        scan_read <= 2'd0;
      end

      if (clearing || scan_active) begin
        sequence_address <= sequence_address + 7'd1;
      end
    end
  end

  // lane to macro rotation
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rotation <= 2'd0;
    end else begin
      rotation <= rotation + 2'd1;
    end
  end

  // window protocol checks
  always_ff @(posedge clk) begin
    if (reset_n) begin
      for (int parity = 0; parity < 2; parity++) begin
        assert (!(open_event[parity] && window_active[parity] && !release_half[parity]))
          else $error("window of parity %0d opened before its release", parity);
      end

      assert (!((scan_start[0] || scan_start[1]) && (scan_active || clearing)))
        else $error("scan requested while the sequencer is busy");
    end
  end

endmodule
