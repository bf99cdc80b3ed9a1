// Window timer
//
// The first win_start seen while run is set and the partitions have cleared
// their banks starts the timer, and from then
// on a window opens every 512 cycles with the next number. Each parity keeps
// its own cycle counter from opening to 1023, which gives its window's intake
// close, scan and iteration limit. Since the strobe passes a pin register
// first, the timer's registers describe the previous port cycle, which is
// the cycle of the hits leaving the input skid buffers.
module htf_window_timer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run,
  input  logic       clearing,
  input  logic       win_start,
  input  logic [2:0] win_tag,
  output logic       running,
  output logic       window_open,
  output logic       window_open_parity,
  output logic [2:0] current_tag,
  output logic       previous_open,
  output logic [7:0] scan_number,
  output logic       iteration_allowed,
  output logic       windows_active,
  output logic       sync_error
);

  localparam logic [9:0] PERIOD_LAST = 10'd511;
  localparam logic [9:0] SKEW_LAST = 10'd63;
  localparam logic [9:0] INTAKE_CLOSE = 10'd576;
  localparam logic [9:0] ITERATION_LAST = 10'd952;
  localparam logic [9:0] WINDOW_LAST = 10'd1023;

  // pin registers
  logic       win_start_q;
  logic [2:0] win_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_start_q <= 1'b0;
    end else begin
      win_start_q <= win_start;
    end
    win_tag_q <= win_tag;
  end

  logic            latest;
  logic            open_q;
  logic [1:0]      active;
  logic [1:0][9:0] counter;
  logic [1:0][7:0] number;
  logic [1:0]      in_scan;
  logic [1:0]      in_iteration;
  logic            start;
  logic            wrap;

  // The timer only starts once the windows of an earlier run have ended,
  // because a new window of a busy parity would overrun its bank, and once
  // the banks are clear after a reset, since the clearing only ends while
  // no window is active.
  assign start = win_start_q && run && !clearing && !running && (active == 2'b00);
  assign wrap = running && run && (counter[latest] == PERIOD_LAST);

  assign window_open = open_q || start;
  assign window_open_parity = start ? win_tag_q[0] : latest;
  assign windows_active = |active;

  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    assign in_scan[parity] = active[parity] && (counter[parity] >= INTAKE_CLOSE);
    assign in_iteration[parity] = in_scan[parity] && (counter[parity] <= ITERATION_LAST);
  end

  // run state and current window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      latest <= 1'b0;
      open_q <= 1'b0;
      current_tag <= 3'd0;
      previous_open <= 1'b0;
      sync_error <= 1'b0;
    end else begin
      open_q <= wrap;
      sync_error <= win_start_q && running && !(open_q && (win_tag_q == current_tag));

      if (start) begin
        running <= 1'b1;
      end else if (!run) begin
        running <= 1'b0;
      end

      if (start) begin
        latest <= win_tag_q[0];
        current_tag <= win_tag_q;
        previous_open <= 1'b0;
      end else if (wrap) begin
        latest <= !latest;
        current_tag <= current_tag + 3'd1;
        previous_open <= 1'b1;
      end else if (counter[latest] == SKEW_LAST) begin
        previous_open <= 1'b0;
      end
    end
  end

  // per-parity schedule
  for (genvar parity = 0; parity < 2; parity++) begin : g_schedule
    localparam logic PARITY = parity;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active[parity] <= 1'b0;
        counter[parity] <= 10'd0;
        number[parity] <= 8'd0;
      end else if (start && (win_tag_q[0] == PARITY)) begin
        active[parity] <= 1'b1;
        counter[parity] <= 10'd1;
        number[parity] <= {5'd0, win_tag_q};
      end else if (wrap && (latest != PARITY)) begin
        active[parity] <= 1'b1;
        counter[parity] <= 10'd0;
        number[parity] <= number[!PARITY] + 8'd1;
      end else if (active[parity]) begin
        active[parity] <= (counter[parity] != WINDOW_LAST);
        counter[parity] <= counter[parity] + 10'd1;
      end
    end
  end

  // selection window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_number <= 8'd0;
      iteration_allowed <= 1'b0;
    end else begin
      scan_number <= in_scan[1] ? number[1] : number[0];
      iteration_allowed <= |in_iteration;
    end
  end

endmodule
