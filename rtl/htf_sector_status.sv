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

  logic                      addressed;
  logic                      write_here;
  logic [VOTED_WIDTH-1:0]    voted_sum;
  logic [DEADLINE_WIDTH-1:0] deadline_sum;
  logic [31:0]               kept_count;
  logic [31:0]               full_count;
  logic [31:0]               voted_count;
  logic [31:0]               deadline_count;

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
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      kept_count <= '0;
      full_count <= '0;
      voted_count <= '0;
      deadline_count <= '0;
    end else begin
      kept_count <= kept_count + 32'(kept_increment);
      full_count <= full_count + 32'(full_increment);
      voted_count <= voted_count + 32'(voted_sum);
      deadline_count <= deadline_count + 32'(deadline_sum);
    end
  end

  // counter read
  assign read_valid = config_valid && !config_write && addressed;

  always_comb begin
    case (config_address[1:0])
      2'd0: read_data = kept_count;
      2'd1: read_data = full_count;
      2'd2: read_data = voted_count;
      default: read_data = deadline_count;
    endcase
  end

endmodule
