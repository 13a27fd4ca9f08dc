// Saturating 32-bit event counter

module tm_event_counter #(
  parameter int STEP_BITS = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 clear,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0]          value
);

  // The upper 24 bits take the carry of the lower 8 one cycle later, so no path spans the word
  logic [7:0] low;
  logic [8:0] low_sum;
  logic carry;
  logic full;
  logic [23:0] high;
  logic high_load;
  logic high_clk;

  assign low_sum = {1'b0, low} + 9'(step);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      low <= '0;
      carry <= 1'b0;
      full <= 1'b0;
    end else begin
      low <= low_sum[7:0];
      carry <= low_sum[8];
      if (carry && (&high)) begin
        full <= 1'b1;
      end
    end
  end

  assign high_load = clear | carry;

  tm_clock_gate u_gate_high (.clk(clk), .enable(high_load | rst), .scan_en(scan_en), .gclk(high_clk));

  always_ff @(posedge high_clk) begin
    if (rst || clear) begin
      high <= '0;
    end else begin
      high <= high + 24'd1;
    end
  end

  // Fold in a carry still pending, and hold at the top once passed
  assign value = (full || (carry && (&high))) ? 32'hFFFF_FFFF : {high + 24'(carry), low};

endmodule
