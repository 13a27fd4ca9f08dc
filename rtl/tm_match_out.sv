// Match stream output buffer

module tm_match_out (
  input  logic clk,
  input  logic rst_port,
  input  logic scan_en,
  input  logic push,
  input  logic [62:0] push_data,
  output logic space,
  output logic empty,
  output logic m_tvalid,
  input  logic m_tready,
  output logic [63:0] m_tdata,
  output logic m_tlast
);

  logic out_valid;
  logic out_last;
  logic [62:0] out_data;
  logic out_load;
  logic out_gclk;

  logic skid_valid;
  logic [62:0] skid_data;
  logic skid_load;
  logic skid_gclk;

  logic take;

  // A beat moves on this edge; the ready input steers the buffer directly
  assign take = out_valid & m_tready;

  // Load the output register from the skid entry first, then from a push
  assign out_load = (push & ~out_valid) | (take & (skid_valid | push));
  assign skid_load = push & out_valid & (~take | skid_valid);

  tm_clock_gate u_cg_out (
    .clk(clk),
    .enable(out_load),
    .scan_en(scan_en),
    .gclk(out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    if (skid_valid) begin
      out_data <= skid_data;
    end else begin
      out_data <= push_data;
    end
  end

  tm_clock_gate u_cg_skid (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .gclk(skid_gclk)
  );

  always_ff @(posedge skid_gclk) begin
    skid_data <= push_data;
  end

  // Hold TLAST in a flop of its own with a reset
  // The data register has no reset, so TLAST taken from it would be unknown after reset.
  always_ff @(posedge clk) begin
    if (rst_port) begin
      out_last <= 1'b0;
    end else if (out_load) begin
      if (skid_valid) begin
        out_last <= skid_data[62];
      end else begin
        out_last <= push_data[62];
      end
    end
  end

  // Update the two valid flags
  always_ff @(posedge clk) begin
    if (rst_port) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= (out_valid & ~take) | skid_valid | push;
      if (skid_valid) begin
        skid_valid <= ~take | push;
      end else begin
        skid_valid <= push & out_valid & ~take;
      end
    end
  end

  // A push is allowed only while the skid entry is free
  assign space = ~skid_valid;
  assign empty = ~out_valid & ~skid_valid;

  assign m_tvalid = out_valid;
  // Bit 63 is 0 in every beat, and bit 62 marks the trailer, which is the last beat
  assign m_tdata = {1'b0, out_data};
  assign m_tlast = out_last;

endmodule
