// Crossbar between the TPC banks and the scorer lanes

module tm_xbar #(
  parameter int LANES = 5
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic                         bank_wr_valid,
  input  logic [4:0]                   bank_wr_bank,
  input  logic [7:0]                   bank_wr_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]                 bank_wr_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                         bank_wr_busy,

  input  logic [LANES-1:0]             req_start,
  input  logic [LANES-1:0][2:0]        req_head_valid,
  input  logic [LANES-1:0][2:0]        req_follow_valid,
  input  logic [LANES-1:0][4:0]        req_slice,
  input  logic [LANES-1:0][2:0][7:0]   req_addr,
  output logic [LANES-1:0][2:0]        grant,

  output logic [LANES-1:0]             rsp_valid,
  output logic [LANES-1:0][4:0]        rsp_bank,
  output logic [LANES-1:0][127:0]      rsp_data
);

  import tm_pkg::*;

  localparam int EXTRA = XBAR_LATENCY - 5;

  // Allocation, edge 0
  logic [LANES-1:0][31:0] lane_centre;

  tm_bank_allocator #(.LANES(LANES)) u_allocator (
    .clk(clk),
    .rst(rst),
    .req_start(req_start),
    .req_head_valid(req_head_valid),
    .req_follow_valid(req_follow_valid),
    .req_slice(req_slice),
    .grant(grant),
    .lane_centre(lane_centre)
  );

  // Route each granted read to its bank
  logic [LANES-1:0][7:0] granted_addr;
  logic [NUM_BANKS-1:0] bank_read;
  logic [NUM_BANKS-1:0][LANES-1:0] bank_lane;
  logic [NUM_BANKS-1:0][7:0] bank_addr;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      granted_addr[l] = '0;
      for (int j = 0; j < 3; j++) begin
        granted_addr[l] = granted_addr[l] | ({8{grant[l][j]}} & req_addr[l][j]);
      end
    end
    for (int k = 0; k < NUM_BANKS; k++) begin
      bank_addr[k] = '0;
      for (int l = 0; l < LANES; l++) begin
        bank_lane[k][l] = 1'b0;
        for (int j = 0; j < 3; j++) begin
          if (k + 1 - j >= 0 && k + 1 - j < NUM_BANKS) begin
            bank_lane[k][l] = bank_lane[k][l] | (grant[l][j] & lane_centre[l][k+1-j]);
          end
        end
        bank_addr[k] = bank_addr[k] | ({8{bank_lane[k][l]}} & granted_addr[l]);
      end
      bank_read[k] = |bank_lane[k];
    end
  end

  // Register the write port
  logic write_valid;
  logic [4:0] write_bank;
  logic [7:0] write_addr;
  logic [125:0] write_data;
  logic write_clk;

  tm_clock_gate u_gate_write (.clk(clk), .enable(bank_wr_valid), .scan_en(scan_en), .gclk(write_clk));

  always_ff @(posedge write_clk) begin
    write_bank <= bank_wr_bank;
    write_addr <= bank_wr_addr;
    write_data <= bank_wr_data[125:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= bank_wr_valid;
    end
  end

  // Bank groups, edges 1 to 3
  logic [3:0] group_busy;
  logic [3:0][LANES-1:0] group_valid;
  logic [3:0][LANES-1:0][2:0] group_bank;
  logic [3:0][LANES-1:0][127:0] group_data;

  for (genvar g = 0; g < 4; g++) begin : g_group
    tm_xbar_group #(.LANES(LANES)) u_group (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .rd_valid(bank_read[8*g +: 8]),
      .rd_lane(bank_lane[8*g +: 8]),
      .rd_addr(bank_addr[8*g +: 8]),
      .wr_valid(write_valid & (write_bank[4:3] == 2'(g))),
      .wr_bank(write_bank[2:0]),
      .wr_addr(write_addr),
      .wr_data(write_data),
      .wr_busy(group_busy[g]),
      .rsp_valid(group_valid[g]),
      .rsp_bank(group_bank[g]),
      .rsp_data(group_data[g])
    );
  end

  assign bank_wr_busy = write_valid | (|group_busy);

  // Select each lane's group, edge 4
  logic [LANES-1:0] centre_valid;
  logic [LANES-1:0][4:0] centre_bank;
  logic [LANES-1:0][127:0] centre_data;

  for (genvar l = 0; l < LANES; l++) begin : g_response
    logic load;
    logic [127:0] data;
    logic [4:0] bank;
    logic [127:0] data_q;
    logic [4:0] bank_q;
    logic response_clk;

    always_comb begin
      load = 1'b0;
      data = '0;
      bank = '0;
      for (int g = 0; g < 4; g++) begin
        load = load | group_valid[g][l];
        data = data | ({128{group_valid[g][l]}} & group_data[g][l]);
        bank = bank | ({5{group_valid[g][l]}} & {2'(g), group_bank[g][l]});
      end
    end

    tm_clock_gate u_gate_response (.clk(clk), .enable(load), .scan_en(scan_en), .gclk(response_clk));

    always_ff @(posedge response_clk) begin
      data_q <= data;
      bank_q <= bank;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        centre_valid[l] <= 1'b0;
      end else begin
        centre_valid[l] <= load;
      end
    end

    assign centre_data[l] = data_q;
    assign centre_bank[l] = bank_q;
  end

  // Add spare stages when routed timing needs them
  if (EXTRA == 0) begin : g_direct
    assign rsp_valid = centre_valid;
    assign rsp_bank = centre_bank;
    assign rsp_data = centre_data;
  end else begin : g_spare
    logic [EXTRA:0][LANES-1:0] valid_stage;
    logic [EXTRA:0][LANES-1:0][4:0] bank_stage;
    logic [EXTRA:0][LANES-1:0][127:0] data_stage;

    assign valid_stage[0] = centre_valid;
    assign bank_stage[0] = centre_bank;
    assign data_stage[0] = centre_data;

    for (genvar e = 1; e <= EXTRA; e++) begin : g_stage
      always_ff @(posedge clk) begin
        if (rst) begin
          valid_stage[e] <= '0;
        end else begin
          valid_stage[e] <= valid_stage[e-1];
        end
        bank_stage[e] <= bank_stage[e-1];
        data_stage[e] <= data_stage[e-1];
      end
    end

    assign rsp_valid = valid_stage[EXTRA];
    assign rsp_bank = bank_stage[EXTRA];
    assign rsp_data = data_stage[EXTRA];
  end

endmodule
