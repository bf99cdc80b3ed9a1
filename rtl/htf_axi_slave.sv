// AXI4-Lite slave on axi_clk
//
// Address and data enter through skid buffers, and one access at a time is
// handed to the core side as a request that is held until the core
// acknowledges it. Both directions are plain timed paths between the two
// synchronous clocks. A write whose address has arrived goes before a read,
// so a read issued with it returns the new value.
module htf_axi_slave (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        core_reset_n,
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
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [27:0] request_data,
  output logic        request_whole,
  input  logic        acknowledge,
  input  logic [1:0]  acknowledge_response,
  input  logic [31:0] acknowledge_data
);

  // Every ready is low while the AXI reset is asserted, and from two or
  // three axi_clk edges after the core reset's assertion until two edges
  // after its release.
  logic enable;

  assign enable = rst_n && core_reset_n;

  // input stage, keeping only the 28 data bits that any register holds
  logic        write_address_valid;
  logic [11:0] write_address;
  logic        write_data_valid;
  logic [27:0] write_data;
  logic        write_whole;
  logic        read_address_valid;
  logic [11:0] read_address;
  logic        start_write;
  logic        start_read;

  htf_skid_buffer #(
    .WIDTH (12)
  ) u_write_address (
    .clk       (axi_clk),
    .rst_n     (rst_n),
    .enable    (enable),
    .in_valid  (s_axi_awvalid),
    .in_ready  (s_axi_awready),
    .in_data   (s_axi_awaddr),
    .out_valid (write_address_valid),
    .out_ready (start_write),
    .out_data  (write_address)
  );

  htf_skid_buffer #(
    .WIDTH (29)
  ) u_write_data (
    .clk       (axi_clk),
    .rst_n     (rst_n),
    .enable    (enable),
    .in_valid  (s_axi_wvalid),
    .in_ready  (s_axi_wready),
    .in_data   ({s_axi_wstrb == 4'hf, s_axi_wdata[27:0]}),
    .out_valid (write_data_valid),
    .out_ready (start_write),
    .out_data  ({write_whole, write_data})
  );

  htf_skid_buffer #(
    .WIDTH (12)
  ) u_read_address (
    .clk       (axi_clk),
    .rst_n     (rst_n),
    .enable    (enable),
    .in_valid  (s_axi_arvalid),
    .in_ready  (s_axi_arready),
    .in_data   (s_axi_araddr),
    .out_valid (read_address_valid),
    .out_ready (start_read),
    .out_data  (read_address)
  );

  // access sequence
  logic        write_response_valid;
  logic        read_response_valid;
  logic [1:0]  response;
  logic [31:0] read_data;
  logic        idle;
  logic        finish;

  // A new request waits until the core has dropped the previous acknowledge.
  assign idle = !request && !write_response_valid && !read_response_valid && !acknowledge;
  assign start_write = idle && write_address_valid && write_data_valid;
  assign start_read = idle && !write_address_valid && read_address_valid;
  assign finish = request && acknowledge;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      write_response_valid <= 1'b0;
      read_response_valid <= 1'b0;
    end else begin
      if (start_write || start_read) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end

      if (finish && request_write) begin
        write_response_valid <= 1'b1;
      end else if (s_axi_bready) begin
        write_response_valid <= 1'b0;
      end

      if (finish && !request_write) begin
        read_response_valid <= 1'b1;
      end else if (s_axi_rready) begin
        read_response_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (start_write) begin
      request_write <= 1'b1;
      request_address <= write_address;
      request_data <= write_data;
      request_whole <= write_whole;
    end else if (start_read) begin
      request_write <= 1'b0;
      request_address <= read_address;
    end
    if (finish) begin
      response <= acknowledge_response;
      read_data <= acknowledge_data;
    end
  end

  // The AXI reset forces every output low in the cycle it is asserted.
  assign s_axi_bvalid = write_response_valid && rst_n;
  assign s_axi_bresp = response & {2{rst_n}};
  assign s_axi_rvalid = read_response_valid && rst_n;
  assign s_axi_rresp = response & {2{rst_n}};
  assign s_axi_rdata = read_data & {32{rst_n}};

endmodule
