// Crossbar bank group

module tm_xbar_group #(
  parameter int LANES = 5
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic [7:0]                   rd_valid,
  input  logic [7:0][LANES-1:0]        rd_lane,
  input  logic [7:0][7:0]              rd_addr,

  input  logic                         wr_valid,
  input  logic [2:0]                   wr_bank,
  input  logic [7:0]                   wr_addr,
  input  logic [125:0]                 wr_data,
  output logic                         wr_busy,

  output logic [LANES-1:0]             rsp_valid,
  output logic [LANES-1:0][2:0]        rsp_bank,
  output logic [LANES-1:0][127:0]      rsp_data
);

  // Macro pins, edge 1, and read tags, edge 2
  logic [7:0] pin_ce;
  logic [7:0] pin_we;
  logic [7:0][7:0] pin_addr;
  logic [7:0][LANES-1:0] pin_lane;
  logic [7:0][LANES-1:0] read_lane;
  logic [3:0][127:0] pair_data;
  logic [7:0][127:0] bank_data;
  logic [7:0] write_here;

  logic [LANES-1:0] response_load;
  logic [LANES-1:0] response_clk;

  // Steer the write from the crossbar's write register straight to its bank
  for (genvar k = 0; k < 8; k++) begin : g_bank_select
    assign write_here[k] = wr_valid & (wr_bank == 3'(k));
  end

  // Drive the pins of each bank; reads and writes never meet, a write wins
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_ce <= '0;
      pin_we <= '0;
      pin_lane <= '0;
      read_lane <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        pin_ce[k] <= write_here[k] | rd_valid[k];
        pin_we[k] <= write_here[k];
        pin_lane[k] <= write_here[k] ? '0 : rd_lane[k];
        read_lane[k] <= pin_lane[k];
      end
    end
  end

  // Let an idle bank's address follow the read address, which is 0, since the macro ignores it
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (write_here[k]) begin
        pin_addr[k] <= wr_addr;
      end else begin
        pin_addr[k] <= rd_addr[k];
      end
    end
  end

  // Hold write data in the channel of each bank pair
  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic pair_load;
    logic pair_clk;
    logic [125:0] data;

    assign pair_load = wr_valid & (wr_bank[2:1] == 2'(p));

    tm_clock_gate u_gate_pair (.clk(clk), .enable(pair_load), .scan_en(scan_en), .gclk(pair_clk));

    always_ff @(posedge pair_clk) begin
      data <= wr_data;
    end

    // Tie the two top bits, which are 0 in every record
    assign pair_data[p] = {2'b00, data};
  end

  // Banks, edge 2
  for (genvar k = 0; k < 8; k++) begin : g_bank
    tm_sram_256x128 u_bank (
      .clk(clk),
      .scan_en(scan_en),
      .ce(pin_ce[k]),
      .we(pin_we[k]),
      .addr(pin_addr[k]),
      .wdata(pair_data[k/2]),
      .rdata(bank_data[k])
    );
  end

  // Select each lane's bank, edge 3
  for (genvar l = 0; l < LANES; l++) begin : g_response
    logic [127:0] data;
    logic [2:0] bank;
    logic [127:0] data_q;
    logic [2:0] bank_q;

    always_comb begin
      response_load[l] = 1'b0;
      data = '0;
      bank = '0;
      for (int k = 0; k < 8; k++) begin
        response_load[l] = response_load[l] | read_lane[k][l];
        data = data | ({128{read_lane[k][l]}} & bank_data[k]);
        bank = bank | ({3{read_lane[k][l]}} & 3'(k));
      end
    end

    tm_clock_gate u_gate_response (.clk(clk), .enable(response_load[l]), .scan_en(scan_en), .gclk(response_clk[l]));

    always_ff @(posedge response_clk[l]) begin
      data_q <= data;
      bank_q <= bank;
    end

    assign rsp_data[l] = data_q;
    assign rsp_bank[l] = bank_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= '0;
    end else begin
      rsp_valid <= response_load;
    end
  end

  assign wr_busy = |pin_we;

`ifndef SYNTHESIS
  // Check that no read meets a write
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int k = 0; k < 8; k++) begin
        read_write_check : assert (!(write_here[k] && rd_valid[k]))
          else $error("bank %0d: read and write in one cycle", k);
      end
    end
  end
`endif

endmodule
