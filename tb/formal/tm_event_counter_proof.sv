// Saturation proof of the event counter

module tm_event_counter_proof (
  input logic       clk,
  input logic       rst,
  input logic       clear,
  input logic [2:0] step
);

  logic [31:0] value;

  tm_event_counter #(.STEP_BITS(3)) u_counter (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .clear(clear),
    .step(step),
    .value(value)
  );

  // Values one formal step back
  logic [1:0] steps = 2'd0;
  logic last_clk;
  logic last_rst;
  logic last_clear;
  logic [2:0] last_step;
  logic [31:0] last_value;

  always @($global_clock) begin
    if (steps != 2'd3)
      steps <= steps + 2'd1;
    last_clk <= clk;
    last_rst <= rst;
    last_clear <= clear;
    last_step <= step;
    last_value <= value;
  end

  logic rising;
  logic [32:0] sum;
  logic [31:0] expected;

  assign rising = clk && !last_clk;
  assign sum = {1'b0, last_value} + 33'(last_step);
  assign expected = (last_rst || last_clear) ? 32'h0 : (sum[32] ? 32'hFFFF_FFFF : sum[31:0]);

  always @(*) begin
    // Toggle the clock every step, and change inputs only while it falls
    if (steps != 2'd0) begin
      assume (clk != last_clk);
      if (clk)
        assume (rst == last_rst && clear == last_clear && step == last_step);
    end

    // Start from any register state once a whole cycle has passed
    if (steps == 2'd3 && rising) begin
      assert (value == expected);
      cover (!last_rst && !last_clear && last_value != 32'hFFFF_FFFF && value == 32'hFFFF_FFFF);
      cover (!last_rst && !last_clear && last_value == 32'hFFFF_FFFF && value == 32'hFFFF_FFFF);
    end
  end

endmodule
