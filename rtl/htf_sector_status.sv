// Configuration and status of the sector: table and threshold writes from the registered
// configuration bus, the four hit counters and their read-out.
module htf_sector_status #(
  parameter int N_LANES = 4
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic [2:0]              sector_id,

  input  logic                    config_valid,
  input  logic                    config_write,
  input  logic                    config_all,
  input  logic [2:0]              config_sector,
  input  logic [7:0]              config_address,
  input  logic [7:0]              config_data,

  input  logic [1:0]              kept_increment,
  input  logic [1:0]              full_increment,
  input  logic [N_LANES-1:0]      voted_increment,
  input  logic [N_LANES-1:0][4:0] deadline_increment,

  output logic                    table_write,
  output logic [7:0]              threshold,

  output logic                    read_valid,
  output logic [31:0]             read_data
);

  localparam logic [7:0] TABLE_ENTRIES = 8'd144;
  localparam logic [7:0] THRESHOLD_ADDRESS = 8'd255;
  localparam int VOTED_WIDTH = $clog2(N_LANES + 1);
  localparam int DEADLINE_WIDTH = $clog2(17 * N_LANES + 1);
  localparam int SEGMENTS = 4;

  logic                      addressed;
  logic                      write_here;
  logic [VOTED_WIDTH-1:0]    voted_sum;
  logic [DEADLINE_WIDTH-1:0] deadline_sum;
  logic [3:0][7:0]           count_increment;
  logic [3:0][31:0]          count;

  // configuration writes
  assign addressed = config_sector == sector_id;
  assign write_here = config_valid && config_write && (config_all || addressed);
  assign table_write = write_here && (config_address < TABLE_ENTRIES);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      threshold <= 8'd16;
    end else if (write_here && (config_address == THRESHOLD_ADDRESS)) begin
      threshold <= config_data[7:0];
    end
  end

  // lane increments, summed one cycle ahead of the counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      voted_sum <= '0;
      deadline_sum <= '0;
    end else begin
      voted_sum <= voted_sum_next(voted_increment);
      deadline_sum <= deadline_sum_next(deadline_increment);
    end
  end

  function automatic logic [VOTED_WIDTH-1:0] voted_sum_next(input logic [N_LANES-1:0] increment);
    voted_sum_next = '0;

    for (int lane = 0; lane < N_LANES; lane++) begin
      voted_sum_next = voted_sum_next + VOTED_WIDTH'(increment[lane]);
    end
  endfunction

  function automatic logic [DEADLINE_WIDTH-1:0] deadline_sum_next(input logic [N_LANES-1:0][4:0] increment);
    deadline_sum_next = '0;

    for (int lane = 0; lane < N_LANES; lane++) begin
      deadline_sum_next = deadline_sum_next + DEADLINE_WIDTH'(increment[lane]);
    end
  endfunction

  // hit counters
  // A counter is four 8-bit segments. The carry out of the lowest segment is registered, and
  // each upper segment keeps a flag that it is all ones, so the carry reaches every segment
  // through a few gates and no adder is wider than 8 bits. A read adds the pending carry, so
  // the value read is exact.
  assign count_increment[0] = 8'(kept_increment);
  assign count_increment[1] = 8'(full_increment);
  assign count_increment[2] = 8'(voted_sum);
  assign count_increment[3] = 8'(deadline_sum);

  for (genvar counter = 0; counter < 4; counter++) begin : g_counter
    logic [SEGMENTS-1:0][7:0] segment;
    logic [SEGMENTS-1:0][7:0] segment_sum;
    logic [SEGMENTS-1:1]      segment_full;
    logic [SEGMENTS-1:1]      segment_carry;
    logic [8:0]               low_sum;
    logic                     carry;

    assign low_sum = {1'b0, segment[0]} + 9'(count_increment[counter]);
    assign segment_sum[0] = low_sum[7:0];
    assign segment_carry[1] = carry;

    for (genvar index = 1; index < SEGMENTS; index++) begin : g_segment
      if (index > 1) begin : g_chain
        assign segment_carry[index] = segment_carry[index - 1] && segment_full[index - 1];
      end

      assign segment_sum[index] = segment[index] + 8'(segment_carry[index]);
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        segment <= '0;
        segment_full <= '0;
        carry <= 1'b0;
      end else begin
        segment <= segment_sum;
        carry <= low_sum[8];

        for (int index = 1; index < SEGMENTS; index++) begin
          segment_full[index] <= segment_sum[index] == 8'hff;
        end
      end
    end

    assign count[counter] = {segment_sum[SEGMENTS-1:1], segment[0]};

    always_ff @(posedge clk) begin
      if (reset_n) begin
        for (int index = 1; index < SEGMENTS; index++) begin
          assert (segment_full[index] == (segment[index] == 8'hff))
            else $error("counter %0d: flag of segment %0d out of step", counter, index);
        end
      end
    end
  end

  // counter read
  assign read_valid = config_valid && !config_write && addressed;

  assign read_data = count[config_address[1:0]];

endmodule
