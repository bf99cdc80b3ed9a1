// Bilaspur-HTF top level
//
// Hits enter on the west side through skid buffers and the distributor,
// whose hit bus runs north and south to the eight sectors. Candidates come
// back on the east side to the track selector, and its tracks leave through
// the output FIFO. Every bus between a column and the sectors has a source
// register, one stage for each half of the strip and the partition's own
// port register, so all sectors run their windows in lock step.
module htf_top (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        hit0_valid,
  output logic        hit0_ready,
  input  logic [31:0] hit0_data,
  input  logic        hit1_valid,
  output logic        hit1_ready,
  input  logic [31:0] hit1_data,
  input  logic        win_start,
  input  logic [2:0]  win_tag,
  output logic        trk_valid,
  input  logic        trk_ready,
  output logic [63:0] trk_data,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // The chains are stitched in the layout.
  assign scan_out = 8'd0;

  // resets
  logic partition_reset_n;
  logic core_reset_n;
  logic port_reset_n;
  logic core_reset_axi_n;
  logic axi_reset_n;

  // The partitions see a reset three edges after the top, through the reset
  // source and their bus stages. The top's own logic is therefore released
  // three edges after them, so that the candidates and status words that a
  // partition sent before it saw a short reset have drained first.
  htf_reset_sync #(
    .STAGES (2)
  ) u_partition_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (partition_reset_n)
  );

  htf_reset_sync #(
    .STAGES (8)
  ) u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  // The hit port gates get a synchronizer of their own, next to the pins,
  // so they do not wait for the core reset's buffer tree.
  htf_reset_sync #(
    .STAGES (2)
  ) u_port_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (port_reset_n)
  );

  // The AXI readies must only change after an axi_clk edge, so the core
  // reset reaches them through a synchronizer without a clear. They fall
  // two or three axi_clk edges after rst_n, and rise two edges after the
  // core's release.
  htf_synchronizer u_core_reset_axi (
    .clk      (axi_clk),
    .data_in  (core_reset_n),
    .data_out (core_reset_axi_n)
  );

  htf_reset_sync #(
    .STAGES (2)
  ) u_axi_reset (
    .clk         (axi_clk),
    .reset_in_n  (axi_rst_n),
    .reset_out_n (axi_reset_n)
  );

  // registers
  logic       run;
  logic       clearing;
  logic [7:0] threshold;
  logic [3:0] band;
  logic [3:0] merge_limit;

  // input stage
  logic             intake_enable;
  logic [1:0]       holding;
  logic [1:0]       hit_enable;
  logic [1:0]       head_valid;
  logic [1:0][14:0] head;
  logic [1:0]       hit_take;

  // The core reset closes both streams in the cycle it is asserted.
  assign hit_enable[0] = intake_enable && !holding[0] && port_reset_n;
  assign hit_enable[1] = intake_enable && !holding[1] && port_reset_n;

  htf_skid_buffer #(
    .WIDTH (15)
  ) u_hit0_input (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .enable    (hit_enable[0]),
    .in_valid  (hit0_valid),
    .in_ready  (hit0_ready),
    .in_data   (hit0_data[31:17]),
    .out_valid (head_valid[0]),
    .out_ready (hit_take[0]),
    .out_data  (head[0])
  );

  htf_skid_buffer #(
    .WIDTH (15)
  ) u_hit1_input (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .enable    (hit_enable[1]),
    .in_valid  (hit1_valid),
    .in_ready  (hit1_ready),
    .in_data   (hit1_data[31:17]),
    .out_valid (head_valid[1]),
    .out_ready (hit_take[1]),
    .out_data  (head[1])
  );

  // window timer
  logic       running;
  logic       window_open;
  logic       window_open_parity;
  logic [2:0] current_tag;
  logic       previous_open;
  logic [7:0] scan_number;
  logic       iteration_allowed;
  logic       windows_active;
  logic       sync_error;

  htf_window_timer u_timer (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .run                (run),
    .clearing           (clearing),
    .win_start          (win_start),
    .win_tag            (win_tag),
    .running            (running),
    .window_open        (window_open),
    .window_open_parity (window_open_parity),
    .current_tag        (current_tag),
    .previous_open      (previous_open),
    .scan_number        (scan_number),
    .iteration_allowed  (iteration_allowed),
    .windows_active     (windows_active),
    .sync_error         (sync_error)
  );

  // distributor
  logic [7:0][1:0] hb_valid;
  logic [1:0]      hb_parity;
  logic [1:0][3:0] hb_superlayer;
  logic [1:0][7:0] hb_phi;
  logic            hb_open;
  logic            hb_open_parity;
  logic [1:0]      routed_count;
  logic [1:0]      late_count;
  logic [1:0]      error_count;

  htf_distributor u_distributor (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .run                (run),
    .clearing           (clearing),
    .band               (band),
    .running            (running),
    .current_tag        (current_tag),
    .previous_open      (previous_open),
    .window_open        (window_open),
    .window_open_parity (window_open_parity),
    .hit_valid          (head_valid),
    .hit_head           (head),
    .hit_take           (hit_take),
    .intake_enable      (intake_enable),
    .holding            (holding),
    .hb_valid           (hb_valid),
    .hb_parity          (hb_parity),
    .hb_superlayer      (hb_superlayer),
    .hb_phi             (hb_phi),
    .hb_open            (hb_open),
    .hb_open_parity     (hb_open_parity),
    .routed_count       (routed_count),
    .late_count         (late_count),
    .error_count        (error_count)
  );

  // track selector
  logic [7:0]      selector_cd_valid;
  logic [7:0][1:0] selector_cd_index;
  logic [7:0]      selector_cd_found;
  logic [7:0][7:0] selector_cd_score;
  logic [7:0][3:0] selector_cd_curvature;
  logic [7:0][4:0] selector_cd_phi;
  logic [7:0][2:0] selector_cd_dip;
  logic            bc_valid;
  logic [3:0]      bc_curvature;
  logic [7:0]      bc_phi;
  logic [2:0]      bc_dip;
  logic            bc_merged;
  logic [3:0]      bc_m_curvature;
  logic [7:0]      bc_m_phi;
  logic [2:0]      bc_m_dip;
  logic            track_valid;
  logic [63:0]     track_data;
  logic            window_dropped;
  logic            selector_busy;
  logic            fifo_has_room;

  htf_track_selector u_selector (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .threshold         (threshold),
    .merge_limit       (merge_limit),
    .scan_number       (scan_number),
    .iteration_allowed (iteration_allowed),
    .fifo_has_room     (fifo_has_room),
    .cd_valid          (selector_cd_valid),
    .cd_index          (selector_cd_index),
    .cd_found          (selector_cd_found),
    .cd_score          (selector_cd_score),
    .cd_curvature      (selector_cd_curvature),
    .cd_phi            (selector_cd_phi),
    .cd_dip            (selector_cd_dip),
    .bc_valid          (bc_valid),
    .bc_curvature      (bc_curvature),
    .bc_phi            (bc_phi),
    .bc_dip            (bc_dip),
    .bc_merged         (bc_merged),
    .bc_m_curvature    (bc_m_curvature),
    .bc_m_phi          (bc_m_phi),
    .bc_m_dip          (bc_m_dip),
    .track_valid       (track_valid),
    .track_data        (track_data),
    .window_dropped    (window_dropped),
    .busy              (selector_busy)
  );

  // output FIFO
  htf_track_fifo u_track_fifo (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .port_reset_n (port_reset_n),
    .test_enable  (scan_en),
    .push_valid   (track_valid),
    .push_data    (track_data),
    .has_room     (fifo_has_room),
    .out_valid    (trk_valid),
    .out_ready    (trk_ready),
    .out_data     (trk_data)
  );

  // AXI4-Lite slave and registers
  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [27:0] request_data;
  logic        request_whole;
  logic        acknowledge;
  logic [1:0]  acknowledge_response;
  logic [31:0] acknowledge_data;

  htf_axi_slave u_axi_slave (
    .axi_clk              (axi_clk),
    .rst_n                (axi_reset_n),
    .core_reset_n         (core_reset_axi_n),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .request              (request),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_data         (request_data),
    .request_whole        (request_whole),
    .acknowledge          (acknowledge),
    .acknowledge_response (acknowledge_response),
    .acknowledge_data     (acknowledge_data)
  );

  logic        cfg_valid;
  logic        cfg_write;
  logic        cfg_all;
  logic [2:0]  cfg_sector;
  logic [7:0]  cfg_addr;
  logic [27:0] cfg_data;
  logic [1:0]       half_sts_valid;
  logic [1:0][31:0] half_sts_data;
  logic [1:0]       half_sts_idle;

  htf_config u_config (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .request              (request),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_data         (request_data),
    .request_whole        (request_whole),
    .acknowledge          (acknowledge),
    .acknowledge_response (acknowledge_response),
    .acknowledge_data     (acknowledge_data),
    .run                  (run),
    .threshold            (threshold),
    .band                 (band),
    .merge_limit          (merge_limit),
    .clearing             (clearing),
    .running              (running),
    .windows_active       (windows_active),
    .selector_busy        (selector_busy),
    .routed_count         (routed_count),
    .late_count           (late_count),
    .error_count          (error_count),
    .window_dropped       (window_dropped),
    .sync_error           (sync_error),
    .track_pushed         (track_valid),
    .cfg_valid            (cfg_valid),
    .cfg_write            (cfg_write),
    .cfg_all              (cfg_all),
    .cfg_sector           (cfg_sector),
    .cfg_addr             (cfg_addr),
    .cfg_data             (cfg_data),
    .sts_valid            (half_sts_valid),
    .sts_data             (half_sts_data),
    .sts_idle             (half_sts_idle)
  );

  // partition reset source
  logic reset_source_n;

  htf_bus_stage #(
    .WIDTH (1)
  ) u_reset_source (
    .clk      (clk),
    .data_in  (partition_reset_n),
    .data_out (reset_source_n)
  );

  // sector ports
  logic [7:0]       sector_cd_valid;
  logic [7:0][1:0]  sector_cd_index;
  logic [7:0]       sector_cd_found;
  logic [7:0][7:0]  sector_cd_score;
  logic [7:0][3:0]  sector_cd_curvature;
  logic [7:0][4:0]  sector_cd_phi;
  logic [7:0][2:0]  sector_cd_dip;
  logic [7:0]       sector_sts_valid;
  logic [7:0][31:0] sector_sts_data;
  logic [7:0]       sector_sts_idle;
  logic [7:0][1:0]  sector_hb_valid;

  // half-strip stages, north (sectors 0 to 3) and south (4 to 7)
  logic [1:0]            half_reset_n;
  logic [1:0]            half_hb_open;
  logic [1:0]            half_hb_open_parity;
  logic [1:0][1:0]       half_hb_parity;
  logic [1:0][1:0][3:0]  half_hb_superlayer;
  logic [1:0][1:0][7:0]  half_hb_phi;
  logic [1:0]            half_bc_valid;
  logic [1:0][3:0]       half_bc_curvature;
  logic [1:0][7:0]       half_bc_phi;
  logic [1:0][2:0]       half_bc_dip;
  logic [1:0]            half_bc_merged;
  logic [1:0][3:0]       half_bc_m_curvature;
  logic [1:0][7:0]       half_bc_m_phi;
  logic [1:0][2:0]       half_bc_m_dip;
  logic [1:0]            half_cfg_valid;
  logic [1:0]            half_cfg_write;
  logic [1:0]            half_cfg_all;
  logic [1:0][2:0]       half_cfg_sector;
  logic [1:0][7:0]       half_cfg_addr;
  logic [1:0][27:0]      half_cfg_data;

  for (genvar half = 0; half < 2; half++) begin : g_half
    htf_bus_stage #(
      .WIDTH (1)
    ) u_reset_stage (
      .clk      (clk),
      .data_in  (reset_source_n),
      .data_out (half_reset_n[half])
    );

    htf_bus_stage #(
      .WIDTH (36)
    ) u_hit_stage (
      .clk      (clk),
      .data_in  ({hb_open, hb_open_parity, hb_parity, hb_superlayer, hb_phi, hb_valid[4 * half + 3 : 4 * half]}),
      .data_out ({half_hb_open[half], half_hb_open_parity[half], half_hb_parity[half], half_hb_superlayer[half], half_hb_phi[half], sector_hb_valid[4 * half + 3 : 4 * half]})
    );

    htf_bus_stage #(
      .WIDTH (32)
    ) u_broadcast_stage (
      .clk      (clk),
      .data_in  ({bc_valid, bc_curvature, bc_phi, bc_dip, bc_merged, bc_m_curvature, bc_m_phi, bc_m_dip}),
      .data_out ({half_bc_valid[half], half_bc_curvature[half], half_bc_phi[half], half_bc_dip[half], half_bc_merged[half], half_bc_m_curvature[half], half_bc_m_phi[half], half_bc_m_dip[half]})
    );

    htf_bus_stage #(
      .WIDTH (42)
    ) u_cfg_stage (
      .clk      (clk),
      .data_in  ({cfg_valid, cfg_write, cfg_all, cfg_sector, cfg_addr, cfg_data}),
      .data_out ({half_cfg_valid[half], half_cfg_write[half], half_cfg_all[half], half_cfg_sector[half], half_cfg_addr[half], half_cfg_data[half]})
    );

    htf_bus_stage #(
      .WIDTH (96)
    ) u_candidate_stage (
      .clk      (clk),
      .data_in  ({sector_cd_valid[4 * half + 3 : 4 * half],
                  sector_cd_index[4 * half + 3 : 4 * half],
                  sector_cd_found[4 * half + 3 : 4 * half],
                  sector_cd_score[4 * half + 3 : 4 * half],
                  sector_cd_curvature[4 * half + 3 : 4 * half],
                  sector_cd_phi[4 * half + 3 : 4 * half],
                  sector_cd_dip[4 * half + 3 : 4 * half]}),
      .data_out ({selector_cd_valid[4 * half + 3 : 4 * half],
                  selector_cd_index[4 * half + 3 : 4 * half],
                  selector_cd_found[4 * half + 3 : 4 * half],
                  selector_cd_score[4 * half + 3 : 4 * half],
                  selector_cd_curvature[4 * half + 3 : 4 * half],
                  selector_cd_phi[4 * half + 3 : 4 * half],
                  selector_cd_dip[4 * half + 3 : 4 * half]})
    );

    htf_status_stage u_status_stage (
      .clk       (clk),
      .sts_valid (sector_sts_valid[4 * half + 3 : 4 * half]),
      .sts_data  (sector_sts_data[4 * half + 3 : 4 * half]),
      .sts_idle  (sector_sts_idle[4 * half + 3 : 4 * half]),
      .valid     (half_sts_valid[half]),
      .data      (half_sts_data[half]),
      .idle      (half_sts_idle[half])
    );
  end

  htf_sector u_sector0 (
    .clk            (clk),
    .rst_n          (half_reset_n[0]),
    .sector_id      (3'd0),
    .hb_valid       (sector_hb_valid[0]),
    .hb_parity      (half_hb_parity[0]),
    .hb_superlayer0 (half_hb_superlayer[0][0]),
    .hb_phi0        (half_hb_phi[0][0]),
    .hb_superlayer1 (half_hb_superlayer[0][1]),
    .hb_phi1        (half_hb_phi[0][1]),
    .hb_open        (half_hb_open[0]),
    .hb_open_parity (half_hb_open_parity[0]),
    .bc_valid       (half_bc_valid[0]),
    .bc_curvature   (half_bc_curvature[0]),
    .bc_phi         (half_bc_phi[0]),
    .bc_dip         (half_bc_dip[0]),
    .bc_merged      (half_bc_merged[0]),
    .bc_m_curvature (half_bc_m_curvature[0]),
    .bc_m_phi       (half_bc_m_phi[0]),
    .bc_m_dip       (half_bc_m_dip[0]),
    .cd_valid       (sector_cd_valid[0]),
    .cd_index       (sector_cd_index[0]),
    .cd_found       (sector_cd_found[0]),
    .cd_score       (sector_cd_score[0]),
    .cd_curvature   (sector_cd_curvature[0]),
    .cd_phi         (sector_cd_phi[0]),
    .cd_dip         (sector_cd_dip[0]),
    .cfg_valid      (half_cfg_valid[0]),
    .cfg_write      (half_cfg_write[0]),
    .cfg_all        (half_cfg_all[0]),
    .cfg_sector     (half_cfg_sector[0]),
    .cfg_addr       (half_cfg_addr[0]),
    .cfg_data       (half_cfg_data[0]),
    .sts_valid      (sector_sts_valid[0]),
    .sts_data       (sector_sts_data[0]),
    .sts_idle       (sector_sts_idle[0]),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       ()
  );

  htf_sector u_sector1 (
    .clk            (clk),
    .rst_n          (half_reset_n[0]),
    .sector_id      (3'd1),
    .hb_valid       (sector_hb_valid[1]),
    .hb_parity      (half_hb_parity[0]),
    .hb_superlayer0 (half_hb_superlayer[0][0]),
    .hb_phi0        (half_hb_phi[0][0]),
    .hb_superlayer1 (half_hb_superlayer[0][1]),
    .hb_phi1        (half_hb_phi[0][1]),
    .hb_open        (half_hb_open[0]),
    .hb_open_parity (half_hb_open_parity[0]),
    .bc_valid       (half_bc_valid[0]),
    .bc_curvature   (half_bc_curvature[0]),
    .bc_phi         (half_bc_phi[0]),
    .bc_dip         (half_bc_dip[0]),
    .bc_merged      (half_bc_merged[0]),
    .bc_m_curvature (half_bc_m_curvature[0]),
    .bc_m_phi       (half_bc_m_phi[0]),
    .bc_m_dip       (half_bc_m_dip[0]),
    .cd_valid       (sector_cd_valid[1]),
    .cd_index       (sector_cd_index[1]),
    .cd_found       (sector_cd_found[1]),
    .cd_score       (sector_cd_score[1]),
    .cd_curvature   (sector_cd_curvature[1]),
    .cd_phi         (sector_cd_phi[1]),
    .cd_dip         (sector_cd_dip[1]),
    .cfg_valid      (half_cfg_valid[0]),
    .cfg_write      (half_cfg_write[0]),
    .cfg_all        (half_cfg_all[0]),
    .cfg_sector     (half_cfg_sector[0]),
    .cfg_addr       (half_cfg_addr[0]),
    .cfg_data       (half_cfg_data[0]),
    .sts_valid      (sector_sts_valid[1]),
    .sts_data       (sector_sts_data[1]),
    .sts_idle       (sector_sts_idle[1]),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       ()
  );

  htf_sector u_sector2 (
    .clk            (clk),
    .rst_n          (half_reset_n[0]),
    .sector_id      (3'd2),
    .hb_valid       (sector_hb_valid[2]),
    .hb_parity      (half_hb_parity[0]),
    .hb_superlayer0 (half_hb_superlayer[0][0]),
    .hb_phi0        (half_hb_phi[0][0]),
    .hb_superlayer1 (half_hb_superlayer[0][1]),
    .hb_phi1        (half_hb_phi[0][1]),
    .hb_open        (half_hb_open[0]),
    .hb_open_parity (half_hb_open_parity[0]),
    .bc_valid       (half_bc_valid[0]),
    .bc_curvature   (half_bc_curvature[0]),
    .bc_phi         (half_bc_phi[0]),
    .bc_dip         (half_bc_dip[0]),
    .bc_merged      (half_bc_merged[0]),
    .bc_m_curvature (half_bc_m_curvature[0]),
    .bc_m_phi       (half_bc_m_phi[0]),
    .bc_m_dip       (half_bc_m_dip[0]),
    .cd_valid       (sector_cd_valid[2]),
    .cd_index       (sector_cd_index[2]),
    .cd_found       (sector_cd_found[2]),
    .cd_score       (sector_cd_score[2]),
    .cd_curvature   (sector_cd_curvature[2]),
    .cd_phi         (sector_cd_phi[2]),
    .cd_dip         (sector_cd_dip[2]),
    .cfg_valid      (half_cfg_valid[0]),
    .cfg_write      (half_cfg_write[0]),
    .cfg_all        (half_cfg_all[0]),
    .cfg_sector     (half_cfg_sector[0]),
    .cfg_addr       (half_cfg_addr[0]),
    .cfg_data       (half_cfg_data[0]),
    .sts_valid      (sector_sts_valid[2]),
    .sts_data       (sector_sts_data[2]),
    .sts_idle       (sector_sts_idle[2]),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       ()
  );

  htf_sector u_sector3 (
    .clk            (clk),
    .rst_n          (half_reset_n[0]),
    .sector_id      (3'd3),
    .hb_valid       (sector_hb_valid[3]),
    .hb_parity      (half_hb_parity[0]),
    .hb_superlayer0 (half_hb_superlayer[0][0]),
    .hb_phi0        (half_hb_phi[0][0]),
    .hb_superlayer1 (half_hb_superlayer[0][1]),
    .hb_phi1        (half_hb_phi[0][1]),
    .hb_open        (half_hb_open[0]),
    .hb_open_parity (half_hb_open_parity[0]),
    .bc_valid       (half_bc_valid[0]),
    .bc_curvature   (half_bc_curvature[0]),
    .bc_phi         (half_bc_phi[0]),
    .bc_dip         (half_bc_dip[0]),
    .bc_merged      (half_bc_merged[0]),
    .bc_m_curvature (half_bc_m_curvature[0]),
    .bc_m_phi       (half_bc_m_phi[0]),
    .bc_m_dip       (half_bc_m_dip[0]),
    .cd_valid       (sector_cd_valid[3]),
    .cd_index       (sector_cd_index[3]),
    .cd_found       (sector_cd_found[3]),
    .cd_score       (sector_cd_score[3]),
    .cd_curvature   (sector_cd_curvature[3]),
    .cd_phi         (sector_cd_phi[3]),
    .cd_dip         (sector_cd_dip[3]),
    .cfg_valid      (half_cfg_valid[0]),
    .cfg_write      (half_cfg_write[0]),
    .cfg_all        (half_cfg_all[0]),
    .cfg_sector     (half_cfg_sector[0]),
    .cfg_addr       (half_cfg_addr[0]),
    .cfg_data       (half_cfg_data[0]),
    .sts_valid      (sector_sts_valid[3]),
    .sts_data       (sector_sts_data[3]),
    .sts_idle       (sector_sts_idle[3]),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       ()
  );

  htf_sector u_sector4 (
    .clk            (clk),
    .rst_n          (half_reset_n[1]),
    .sector_id      (3'd4),
    .hb_valid       (sector_hb_valid[4]),
    .hb_parity      (half_hb_parity[1]),
    .hb_superlayer0 (half_hb_superlayer[1][0]),
    .hb_phi0        (half_hb_phi[1][0]),
    .hb_superlayer1 (half_hb_superlayer[1][1]),
    .hb_phi1        (half_hb_phi[1][1]),
    .hb_open        (half_hb_open[1]),
    .hb_open_parity (half_hb_open_parity[1]),
    .bc_valid       (half_bc_valid[1]),
    .bc_curvature   (half_bc_curvature[1]),
    .bc_phi         (half_bc_phi[1]),
    .bc_dip         (half_bc_dip[1]),
    .bc_merged      (half_bc_merged[1]),
    .bc_m_curvature (half_bc_m_curvature[1]),
    .bc_m_phi       (half_bc_m_phi[1]),
    .bc_m_dip       (half_bc_m_dip[1]),
    .cd_valid       (sector_cd_valid[4]),
    .cd_index       (sector_cd_index[4]),
    .cd_found       (sector_cd_found[4]),
    .cd_score       (sector_cd_score[4]),
    .cd_curvature   (sector_cd_curvature[4]),
    .cd_phi         (sector_cd_phi[4]),
    .cd_dip         (sector_cd_dip[4]),
    .cfg_valid      (half_cfg_valid[1]),
    .cfg_write      (half_cfg_write[1]),
    .cfg_all        (half_cfg_all[1]),
    .cfg_sector     (half_cfg_sector[1]),
    .cfg_addr       (half_cfg_addr[1]),
    .cfg_data       (half_cfg_data[1]),
    .sts_valid      (sector_sts_valid[4]),
    .sts_data       (sector_sts_data[4]),
    .sts_idle       (sector_sts_idle[4]),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       ()
  );

  htf_sector u_sector5 (
    .clk            (clk),
    .rst_n          (half_reset_n[1]),
    .sector_id      (3'd5),
    .hb_valid       (sector_hb_valid[5]),
    .hb_parity      (half_hb_parity[1]),
    .hb_superlayer0 (half_hb_superlayer[1][0]),
    .hb_phi0        (half_hb_phi[1][0]),
    .hb_superlayer1 (half_hb_superlayer[1][1]),
    .hb_phi1        (half_hb_phi[1][1]),
    .hb_open        (half_hb_open[1]),
    .hb_open_parity (half_hb_open_parity[1]),
    .bc_valid       (half_bc_valid[1]),
    .bc_curvature   (half_bc_curvature[1]),
    .bc_phi         (half_bc_phi[1]),
    .bc_dip         (half_bc_dip[1]),
    .bc_merged      (half_bc_merged[1]),
    .bc_m_curvature (half_bc_m_curvature[1]),
    .bc_m_phi       (half_bc_m_phi[1]),
    .bc_m_dip       (half_bc_m_dip[1]),
    .cd_valid       (sector_cd_valid[5]),
    .cd_index       (sector_cd_index[5]),
    .cd_found       (sector_cd_found[5]),
    .cd_score       (sector_cd_score[5]),
    .cd_curvature   (sector_cd_curvature[5]),
    .cd_phi         (sector_cd_phi[5]),
    .cd_dip         (sector_cd_dip[5]),
    .cfg_valid      (half_cfg_valid[1]),
    .cfg_write      (half_cfg_write[1]),
    .cfg_all        (half_cfg_all[1]),
    .cfg_sector     (half_cfg_sector[1]),
    .cfg_addr       (half_cfg_addr[1]),
    .cfg_data       (half_cfg_data[1]),
    .sts_valid      (sector_sts_valid[5]),
    .sts_data       (sector_sts_data[5]),
    .sts_idle       (sector_sts_idle[5]),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       ()
  );

  htf_sector u_sector6 (
    .clk            (clk),
    .rst_n          (half_reset_n[1]),
    .sector_id      (3'd6),
    .hb_valid       (sector_hb_valid[6]),
    .hb_parity      (half_hb_parity[1]),
    .hb_superlayer0 (half_hb_superlayer[1][0]),
    .hb_phi0        (half_hb_phi[1][0]),
    .hb_superlayer1 (half_hb_superlayer[1][1]),
    .hb_phi1        (half_hb_phi[1][1]),
    .hb_open        (half_hb_open[1]),
    .hb_open_parity (half_hb_open_parity[1]),
    .bc_valid       (half_bc_valid[1]),
    .bc_curvature   (half_bc_curvature[1]),
    .bc_phi         (half_bc_phi[1]),
    .bc_dip         (half_bc_dip[1]),
    .bc_merged      (half_bc_merged[1]),
    .bc_m_curvature (half_bc_m_curvature[1]),
    .bc_m_phi       (half_bc_m_phi[1]),
    .bc_m_dip       (half_bc_m_dip[1]),
    .cd_valid       (sector_cd_valid[6]),
    .cd_index       (sector_cd_index[6]),
    .cd_found       (sector_cd_found[6]),
    .cd_score       (sector_cd_score[6]),
    .cd_curvature   (sector_cd_curvature[6]),
    .cd_phi         (sector_cd_phi[6]),
    .cd_dip         (sector_cd_dip[6]),
    .cfg_valid      (half_cfg_valid[1]),
    .cfg_write      (half_cfg_write[1]),
    .cfg_all        (half_cfg_all[1]),
    .cfg_sector     (half_cfg_sector[1]),
    .cfg_addr       (half_cfg_addr[1]),
    .cfg_data       (half_cfg_data[1]),
    .sts_valid      (sector_sts_valid[6]),
    .sts_data       (sector_sts_data[6]),
    .sts_idle       (sector_sts_idle[6]),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       ()
  );

  htf_sector u_sector7 (
    .clk            (clk),
    .rst_n          (half_reset_n[1]),
    .sector_id      (3'd7),
    .hb_valid       (sector_hb_valid[7]),
    .hb_parity      (half_hb_parity[1]),
    .hb_superlayer0 (half_hb_superlayer[1][0]),
    .hb_phi0        (half_hb_phi[1][0]),
    .hb_superlayer1 (half_hb_superlayer[1][1]),
    .hb_phi1        (half_hb_phi[1][1]),
    .hb_open        (half_hb_open[1]),
    .hb_open_parity (half_hb_open_parity[1]),
    .bc_valid       (half_bc_valid[1]),
    .bc_curvature   (half_bc_curvature[1]),
    .bc_phi         (half_bc_phi[1]),
    .bc_dip         (half_bc_dip[1]),
    .bc_merged      (half_bc_merged[1]),
    .bc_m_curvature (half_bc_m_curvature[1]),
    .bc_m_phi       (half_bc_m_phi[1]),
    .bc_m_dip       (half_bc_m_dip[1]),
    .cd_valid       (sector_cd_valid[7]),
    .cd_index       (sector_cd_index[7]),
    .cd_found       (sector_cd_found[7]),
    .cd_score       (sector_cd_score[7]),
    .cd_curvature   (sector_cd_curvature[7]),
    .cd_phi         (sector_cd_phi[7]),
    .cd_dip         (sector_cd_dip[7]),
    .cfg_valid      (half_cfg_valid[1]),
    .cfg_write      (half_cfg_write[1]),
    .cfg_all        (half_cfg_all[1]),
    .cfg_sector     (half_cfg_sector[1]),
    .cfg_addr       (half_cfg_addr[1]),
    .cfg_data       (half_cfg_data[1]),
    .sts_valid      (sector_sts_valid[7]),
    .sts_data       (sector_sts_data[7]),
    .sts_idle       (sector_sts_idle[7]),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       ()
  );

endmodule
