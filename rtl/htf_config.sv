// Core-side registers, counters and access sequencer
//
// A request held by the AXI slave is decoded, carried out on the local
// registers or on the partitions' cfg bus (table and threshold writes to all
// sectors, counter reads from one), and acknowledged until the slave drops
// it. A request that drops before it is finished, which only an AXI reset
// causes, is finished without an acknowledge, so a later request never sees
// a stale one.
module htf_config (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            request,
  input  logic            request_write,
  input  logic [11:0]     request_address,
  input  logic [27:0]     request_data,
  input  logic            request_whole,
  output logic            acknowledge,
  output logic [1:0]      acknowledge_response,
  output logic [31:0]     acknowledge_data,
  output logic            run,
  output logic [7:0]      threshold,
  output logic [3:0]      band,
  output logic [3:0]      merge_limit,
  output logic            clearing,
  input  logic            running,
  input  logic            windows_active,
  input  logic            selector_busy,
  input  logic [1:0]      routed_count,
  input  logic [1:0]      late_count,
  input  logic [1:0]      error_count,
  input  logic            window_dropped,
  input  logic            sync_error,
  input  logic            track_pushed,
  output logic            cfg_valid,
  output logic            cfg_write,
  output logic            cfg_all,
  output logic [2:0]      cfg_sector,
  output logic [7:0]      cfg_addr,
  output logic [27:0]     cfg_data,
  input  logic [1:0]      sts_valid,
  input  logic [1:0][31:0] sts_data,
  input  logic [1:0]      sts_idle
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam logic [7:0] THRESHOLD_ADDRESS = 8'd255;
  localparam logic [7:0] TABLE_ENTRIES = 8'd144;

  // The partitions' idle flags come back through two register stages, so
  // they are only trusted once the settle count has covered the round trip.
  // idle follows the next value of clearing, so that STATUS goes from 4
  // straight to 1.
  logic [4:0] settle;
  logic       clearing_next;
  logic       idle;

  assign clearing_next = clearing && !((settle == 5'd31) && (&sts_idle));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 5'd0;
      clearing <= 1'b1;
      idle <= 1'b0;
    end else begin
      if (settle != 5'd31) begin
        settle <= settle + 5'd1;
      end
      clearing <= clearing_next;
      idle <= !run && !running && !windows_active && !selector_busy && (&sts_idle) && !clearing_next;
    end
  end

  // The events come from both columns, so they are registered here before
  // the 32-bit adders.
  logic [1:0] routed_event;
  logic [1:0] late_event;
  logic [1:0] error_event;
  logic       dropped_event;
  logic       sync_event;
  logic       track_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      routed_event <= 2'd0;
      late_event <= 2'd0;
      error_event <= 2'd0;
      dropped_event <= 1'b0;
      sync_event <= 1'b0;
      track_event <= 1'b0;
    end else begin
      routed_event <= routed_count;
      late_event <= late_count;
      error_event <= error_count;
      dropped_event <= window_dropped;
      sync_event <= sync_error;
      track_event <= track_pushed;
    end
  end

  // counters
  logic [31:0] hits;
  logic [31:0] late;
  logic [31:0] errors;
  logic [31:0] windows_dropped;
  logic [31:0] sync_errors;
  logic [31:0] tracks;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hits <= 32'd0;
      late <= 32'd0;
      errors <= 32'd0;
      windows_dropped <= 32'd0;
      sync_errors <= 32'd0;
      tracks <= 32'd0;
    end else begin
      hits <= hits + {30'd0, routed_event};
      late <= late + {30'd0, late_event};
      errors <= errors + {30'd0, error_event};
      windows_dropped <= windows_dropped + {31'd0, dropped_event};
      sync_errors <= sync_errors + {31'd0, sync_event};
      tracks <= tracks + {31'd0, track_event};
    end
  end

  // access sequencer
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    WAIT_STATUS,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        abandoned;
  logic        command_write;
  logic [11:0] command_address;
  logic [27:0] command_data;
  logic        command_whole;
  logic [1:0]  command_response;
  logic        read_local;
  logic        read_sector;
  logic        write_local;
  logic        write_table;

  // address map
  logic aligned;
  logic is_control;
  logic is_status;
  logic is_threshold;
  logic is_band;
  logic is_merge;
  logic is_counter;
  logic is_sector;
  logic is_table;
  logic mapped;
  logic read_only;
  logic idle_only;
  logic [1:0] decoded_response;

  assign aligned = command_address[1:0] == 2'd0;
  assign is_control = command_address == 12'h000;
  assign is_status = command_address == 12'h004;
  assign is_threshold = command_address == 12'h008;
  assign is_band = command_address == 12'h00c;
  assign is_merge = command_address == 12'h010;
  assign is_counter = aligned && (command_address[11:5] == 7'd1) && (command_address[4:2] <= 3'd5);
  assign is_sector = aligned && (command_address[11:8] == 4'h1) && !command_address[4];
  assign is_table = aligned && (command_address[11:10] == 2'b01) && (command_address[9:2] < TABLE_ENTRIES);
  assign mapped = is_control || is_status || is_threshold || is_band || is_merge || is_counter || is_sector || is_table;
  assign read_only = is_status || is_counter || is_sector;
  assign idle_only = is_threshold || is_band || is_merge || is_table;

  always_comb begin
    if (!mapped) begin
      decoded_response = DECERR;
    end else if (command_write && (!command_whole || read_only || (idle_only && !idle))) begin
      decoded_response = SLVERR;
    end else if (!command_write && is_table) begin
      decoded_response = SLVERR;
    end else begin
      decoded_response = OKAY;
    end
  end

  // local read data
  logic [31:0] local_data;

  always_comb begin
    case (command_address[5:2])
      4'd0: local_data = {31'd0, run};
      4'd1: local_data = {29'd0, clearing, running, idle};
      4'd2: local_data = {24'd0, threshold};
      4'd3: local_data = {28'd0, band};
      4'd4: local_data = {28'd0, merge_limit};
      4'd8: local_data = hits;
      4'd9: local_data = late;
      4'd10: local_data = errors;
      4'd11: local_data = windows_dropped;
      4'd12: local_data = sync_errors;
      4'd13: local_data = tracks;
      default: local_data = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request_seen <= 1'b0;
      abandoned <= 1'b0;
      acknowledge <= 1'b0;
      acknowledge_response <= OKAY;
      acknowledge_data <= 32'd0;
      read_local <= 1'b0;
      read_sector <= 1'b0;
      write_local <= 1'b0;
      write_table <= 1'b0;
      run <= 1'b0;
      threshold <= 8'd16;
      band <= 4'd4;
      merge_limit <= 4'd4;
      cfg_valid <= 1'b0;
    end else begin
      request_seen <= request;
      cfg_valid <= 1'b0;

      if ((state != IDLE) && !acknowledge && !request_seen) begin
        abandoned <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (request_seen && !acknowledge) begin
            abandoned <= 1'b0;
            state <= DECODE;
          end
        end

        DECODE: begin
          command_response <= decoded_response;
          read_local <= !command_write && (decoded_response == OKAY) && !is_sector;
          read_sector <= !command_write && (decoded_response == OKAY) && is_sector;
          write_local <= command_write && (decoded_response == OKAY) && !is_table;
          write_table <= command_write && (decoded_response == OKAY) && is_table;
          state <= EXECUTE;
        end

        EXECUTE: begin
          acknowledge_response <= command_response;
          acknowledge_data <= read_local ? local_data : 32'd0;

          // local registers
          if (write_local && (command_address[4:2] == 3'd0)) begin
            run <= command_data[0];
          end
          if (write_local && (command_address[4:2] == 3'd2)) begin
            threshold <= command_data[7:0];
          end
          if (write_local && (command_address[4:2] == 3'd3)) begin
            band <= command_data[3:0];
          end
          if (write_local && (command_address[4:2] == 3'd4)) begin
            merge_limit <= command_data[3:0];
          end

          // partitions
          if (write_table) begin
            cfg_valid <= 1'b1;
            cfg_write <= 1'b1;
            cfg_all <= 1'b1;
            cfg_addr <= command_address[9:2];
            cfg_data <= command_data;
          end else if (write_local && (command_address[4:2] == 3'd2)) begin
            cfg_valid <= 1'b1;
            cfg_write <= 1'b1;
            cfg_all <= 1'b1;
            cfg_addr <= THRESHOLD_ADDRESS;
            cfg_data <= {20'd0, command_data[7:0]};
          end else if (read_sector) begin
            cfg_valid <= 1'b1;
            cfg_write <= 1'b0;
            cfg_all <= 1'b0;
            cfg_sector <= command_address[7:5];
            cfg_addr <= {6'd0, command_address[3:2]};
          end

          state <= read_sector ? WAIT_STATUS : ACKNOWLEDGE;
        end

        WAIT_STATUS: begin
          if (sts_valid[cfg_sector[2]]) begin
            acknowledge_data <= sts_data[cfg_sector[2]];
            state <= ACKNOWLEDGE;
          end
        end

        ACKNOWLEDGE: begin
          if (acknowledge && !request_seen) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end else if (!acknowledge && abandoned) begin
            state <= IDLE;
          end else begin
            acknowledge <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // command capture
  always_ff @(posedge clk) begin
    if ((state == IDLE) && request_seen && !acknowledge) begin
      command_write <= request_write;
      command_address <= request_address;
      command_data <= request_data;
      command_whole <= request_whole;
    end
  end

endmodule
