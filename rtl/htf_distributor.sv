// Hit distributor
//
// Each stream's head (tag, superlayer and phi of the hit word) is classified
// by its tag against the window that opened last: it is routed, held with
// its stream's ready low until the next window opens, or dropped and counted
// as late or as an error. While the timer is stopped no window opens, so a
// hit of the next window is dropped as late instead of held. A routed hit goes to its home sector and, inside
// the boundary band, to the neighbor sector, on a registered hit bus that
// also carries the window openings.
module htf_distributor (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            run,
  input  logic            clearing,
  input  logic [3:0]      band,
  input  logic            running,
  input  logic [2:0]      current_tag,
  input  logic            previous_open,
  input  logic            window_open,
  input  logic            window_open_parity,
  input  logic [1:0]      hit_valid,
  input  logic [1:0][14:0] hit_head,
  output logic [1:0]      hit_take,
  output logic            intake_enable,
  output logic [1:0]      holding,
  output logic [7:0][1:0] hb_valid,
  output logic [1:0]      hb_parity,
  output logic [1:0][3:0] hb_superlayer,
  output logic [1:0][7:0] hb_phi,
  output logic            hb_open,
  output logic            hb_open_parity,
  output logic [1:0]      routed_count,
  output logic [1:0]      late_count,
  output logic [1:0]      error_count
);

  logic [1:0]      route;
  logic [1:0]      hold;
  logic [1:0]      late;
  logic [1:0]      error;
  logic [1:0][7:0] sector_mask;

  for (genvar stream = 0; stream < 2; stream++) begin : g_stream
    logic [2:0] tag;
    logic [3:0] superlayer;
    logic [2:0] home;
    logic [4:0] local_bin;
    logic       invalid;
    logic       is_current;
    logic       is_previous;
    logic       is_next;
    logic       lower;
    logic       upper;

    assign tag = hit_head[stream][14:12];
    assign superlayer = hit_head[stream][11:8];
    assign home = hit_head[stream][7:5];
    assign local_bin = hit_head[stream][4:0];

    // classification
    assign invalid = superlayer > 4'd8;
    assign is_current = tag == current_tag;
    assign is_previous = tag == (current_tag - 3'd1);
    assign is_next = tag == (current_tag + 3'd1);

    assign route[stream] = hit_valid[stream] && !invalid && (is_current || (is_previous && previous_open));
    assign late[stream] = hit_valid[stream] && !invalid && ((is_previous && !previous_open) || (is_next && !running));
    assign error[stream] = hit_valid[stream] && (invalid || !(is_current || is_previous || is_next));
    assign hold[stream] = hit_valid[stream] && !invalid && is_next && running;
    assign hit_take[stream] = route[stream] || late[stream] || error[stream];

    // home and boundary-band neighbor
    assign lower = local_bin < {1'b0, band};
    assign upper = ({1'b0, local_bin} + {2'b0, band}) > 6'd31;

    for (genvar sector = 0; sector < 8; sector++) begin : g_sector
      localparam logic [2:0] SECTOR = sector;

      assign sector_mask[stream][sector] = (home == SECTOR)
                                        || (lower && (home == SECTOR + 3'd1))
                                        || (upper && (home == SECTOR - 3'd1));
    end
  end

  // hit bus source
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hb_valid <= '0;
      hb_open <= 1'b0;
      intake_enable <= 1'b0;
      holding <= 2'b00;
      routed_count <= 2'd0;
      late_count <= 2'd0;
      error_count <= 2'd0;
    end else begin
      for (int sector = 0; sector < 8; sector++) begin
        hb_valid[sector][0] <= route[0] && sector_mask[0][sector];
        hb_valid[sector][1] <= route[1] && sector_mask[1][sector];
      end
      hb_open <= window_open;
      intake_enable <= run && running && !clearing;
      holding <= hold;
      routed_count <= {1'b0, route[0]} + {1'b0, route[1]};
      late_count <= {1'b0, late[0]} + {1'b0, late[1]};
      error_count <= {1'b0, error[0]} + {1'b0, error[1]};
    end
  end

  always_ff @(posedge clk) begin
    hb_open_parity <= window_open_parity;
    for (int stream = 0; stream < 2; stream++) begin
      if (route[stream]) begin
        hb_parity[stream] <= hit_head[stream][12];
        hb_superlayer[stream] <= hit_head[stream][11:8];
        hb_phi[stream] <= hit_head[stream][7:0];
      end
    end
  end

endmodule
