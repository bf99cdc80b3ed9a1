// Read-modify-write datapath of one accumulator macro. An access registers its address into
// the macro, the word comes back in the next cycle, eight saturating 8-bit adds produce the
// new word and the macro writes it at the following edge. Scan reads and the clear after reset
// write zero through the same path.
module htf_accumulator (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        vote_valid,
  input  logic [6:0]  vote_address,
  input  logic [7:0]  vote_mask,
  input  logic [2:0]  vote_weight,

  input  logic        clear_write,
  input  logic        scan_read,
  input  logic [6:0]  sequence_address,

  output logic        read_enable,
  output logic [6:0]  read_address,
  input  logic [63:0] read_data,
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,

  output logic        vote_writing
);

  logic        access_read;
  logic        access_write;
  logic        access_vote;
  logic [6:0]  access_address;
  logic [7:0]  access_mask;
  logic [2:0]  access_weight;

  logic        forward_match;
  logic        use_forward;
  logic        use_read;
  logic [7:0]  write_mask;
  logic [2:0]  write_weight;
  logic [63:0] forward_word;
  logic [63:0] operand;

  // access stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_read <= 1'b0;
      access_write <= 1'b0;
      access_vote <= 1'b0;
    end else begin
      access_read <= scan_read || (vote_valid && !clear_write);
      access_write <= clear_write || scan_read || vote_valid;
      access_vote <= vote_valid && !clear_write && !scan_read;
    end
  end

  always_ff @(posedge clk) begin
    access_address <= (clear_write || scan_read) ? sequence_address : vote_address;
    access_mask <= (clear_write || scan_read) ? 8'd0 : vote_mask;
    access_weight <= vote_weight;
  end

  assign read_enable = access_read;
  assign read_address = access_address;

  // The write stage writes at the same edge at which the macro reads the next access, and the
  // macro returns the old word then. The compare is registered here so that only the operand
  // select sits in the loop.
  assign forward_match = write_enable && (write_address == access_address);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
      use_forward <= 1'b0;
      use_read <= 1'b0;
    end else begin
      write_enable <= access_write;
      use_forward <= access_vote && forward_match;
      use_read <= access_vote && !forward_match;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= access_address;
    write_mask <= access_mask;
    write_weight <= access_weight;
  end

  // saturating add loop
  assign operand = ({64{use_forward}} & forward_word) | ({64{use_read}} & read_data);

  for (genvar dip = 0; dip < 8; dip++) begin : g_dip
    logic [2:0] addend;
    logic [8:0] sum;

    assign addend = write_mask[dip] ? write_weight : 3'd0;
    assign sum = {1'b0, operand[8*dip +: 8]} + {6'd0, addend};
    assign write_data[8*dip +: 8] = sum[8] ? 8'hff : sum[7:0];
  end

  always_ff @(posedge clk) begin
    forward_word <= write_data;
  end

  assign vote_writing = use_forward || use_read;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(vote_valid && (clear_write || scan_read)))
        else $error("vote collides with a clear or scan access");
    end
  end

endmodule
