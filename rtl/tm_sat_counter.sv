// Saturating event counter

module tm_sat_counter #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] LIMIT = '1
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic clear,
  input  logic increment,
  output logic [WIDTH-1:0] value
);

  logic enable;
  logic gclk;

  assign enable = clear || increment;

  tm_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable || rst),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      value <= '0;
    end else if (clear) begin
      value <= '0;
    end else if (value != LIMIT) begin
      // Hold at the limit, which the gate does not see
      value <= value + 1'b1;
    end
  end

endmodule
