// Configuration and status registers

module tm_cfg
  import tm_pkg::*;
#(
  parameter int LANES = 5
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  output cfg_t cfg,
  output logic cfg_pending,
  input  logic cfg_apply,

  input  logic [7:0] seg_number,
  input  logic [31:0] its_tracks,
  input  logic [31:0] tpc_tracks,
  input  logic [31:0] its_index_drops,
  input  logic [31:0] tpc_index_drops,
  input  logic [31:0] tpc_slice_drops,
  input  logic [31:0] candidates_scored,
  input  logic [31:0] candidates_under_cut,
  input  logic [31:0] scoring_passes,
  input  logic [31:0] scoring_cycles,
  input  logic [31:0] lane_busy_cycles,
  input  logic [31:0] lane_contention_cycles,
  input  logic [31:0] matches_sent,
  input  logic [31:0] segments_done,
  input  logic [31:0] segments_discarded,

  input  logic ring_req,
  input  logic [15:0] ring_addr,
  input  logic [31:0] ring_wdata,
  input  logic ring_write,
  input  logic ring_reset,
  output logic core_ack,
  output logic [31:0] core_rdata,
  output logic [1:0] core_status
);

  localparam logic [31:0] BLOCK_ID = 32'h4D54_0002;

  localparam logic [1:0] STATUS_DONE = 2'b00;
  localparam logic [1:0] STATUS_REFUSED = 2'b01;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'b10;

  function automatic cfg_t reset_config();
    cfg_t value;
    value = '0;
    value.chi2_cut = 16'h0100;
    value.win_slice = 1'b1;
    value.win_bin = 2'd1;
    for (int k = 0; k < 7; k++) begin
      value.bin_edge[k] = 14'((k - 3) * 1024);
    end
    return value;
  endfunction

  localparam cfg_t CFG_RESET = reset_config();

  logic req_seen;
  logic ring_in_reset;
  logic take;
  logic access;
  logic decode_gclk;

  logic is_id;
  logic is_control;
  logic is_status;
  logic is_cut;
  logic is_window;
  logic [3:0] is_edge;
  logic is_its_transport;
  logic is_tpc_transport;
  logic is_its_material;
  logic is_tpc_material;
  logic is_counter;

  logic sel_write;
  logic [3:0] sel_index;
  logic sel_id;
  logic sel_control;
  logic sel_status;
  logic sel_cut;
  logic sel_window;
  logic [3:0] sel_edge;
  logic sel_its_transport;
  logic sel_tpc_transport;
  logic sel_its_material;
  logic sel_tpc_material;
  logic sel_counter;
  logic sel_staging;
  logic sel_read_only;
  logic sel_known;

  logic stage_write;
  logic commit;
  logic apply;
  logic [1:0] access_status;
  logic [31:0] read_value;
  logic [31:0] counter_value;
  logic response_gclk;

  logic [15:0] stage_cut;
  logic stage_cut_gclk;
  logic stage_win_slice;
  logic [1:0] stage_win_bin;
  wire [6:0][13:0] stage_edge;
  logic [31:0] stage_its_transport;
  logic [31:0] stage_tpc_transport;
  logic stage_its_transport_gclk;
  logic stage_tpc_transport_gclk;
  wire [15:0][31:0] stage_its_material;
  wire [15:0][31:0] stage_tpc_material;
  cfg_t staged;
  logic active_gclk;

  // See the ring side through synchronizers
  tm_sync #(.STAGES(2)) u_sync_req (
    .clk(clk),
    .d(ring_req),
    .q(req_seen)
  );

  tm_sync #(.STAGES(2)) u_sync_ring_reset (
    .clk(clk),
    .d(ring_reset),
    .q(ring_in_reset)
  );

  // Take a request when it is seen and serve it in the next cycle. The held
  // ring data is stable from before the request rose until the acknowledge.
  assign take = req_seen & ~core_ack & ~access & ~ring_in_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      access <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      access <= take;
      if (access) begin
        core_ack <= 1'b1;
      end else if (~req_seen) begin
        core_ack <= 1'b0;
      end
    end
  end

  // Decode the address
  assign is_id = ring_addr == 16'h0000;
  assign is_control = ring_addr == 16'h0001;
  assign is_status = ring_addr == 16'h0002;
  assign is_cut = ring_addr == 16'h0010;
  assign is_window = ring_addr == 16'h0011;
  for (genvar w = 0; w < 4; w++) begin : g_edge_decode
    assign is_edge[w] = ring_addr == 16'(16'h0012 + w);
  end
  assign is_its_transport = ring_addr == 16'h0018;
  assign is_tpc_transport = ring_addr == 16'h0019;
  assign is_its_material = ring_addr[15:4] == 12'h002;
  assign is_tpc_material = ring_addr[15:4] == 12'h003;
  assign is_counter = (ring_addr[15:4] == 12'h004) & (ring_addr[3:0] <= 4'hD);

  // Keep the decoded request in the core domain
  tm_clock_gate u_cg_decode (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gclk(decode_gclk)
  );

  always_ff @(posedge decode_gclk) begin
    sel_write <= ring_write;
    sel_index <= ring_addr[3:0];
    sel_id <= is_id;
    sel_control <= is_control;
    sel_status <= is_status;
    sel_cut <= is_cut;
    sel_window <= is_window;
    sel_edge <= is_edge;
    sel_its_transport <= is_its_transport;
    sel_tpc_transport <= is_tpc_transport;
    sel_its_material <= is_its_material;
    sel_tpc_material <= is_tpc_material;
    sel_counter <= is_counter;
  end

  assign sel_staging = sel_cut | sel_window | (|sel_edge) | sel_its_transport | sel_tpc_transport | sel_its_material | sel_tpc_material;
  assign sel_read_only = sel_id | sel_status | sel_counter;
  assign sel_known = sel_read_only | sel_control | sel_staging;

  // Judge the access
  always_comb begin
    access_status = STATUS_DONE;
    if (~sel_known) begin
      access_status = STATUS_NO_REGISTER;
    end else if (sel_write & sel_read_only) begin
      access_status = STATUS_NO_REGISTER;
    end else if (sel_write & sel_staging & cfg_pending) begin
      access_status = STATUS_REFUSED;
    end
  end

  assign stage_write = access & sel_write & sel_staging & ~cfg_pending;
  assign commit = access & sel_write & sel_control & ring_wdata[0];
  assign apply = cfg_apply & cfg_pending;

  // Commit pending until the ingest applies it
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_pending <= 1'b0;
    end else if (commit) begin
      cfg_pending <= 1'b1;
    end else if (apply) begin
      cfg_pending <= 1'b0;
    end
  end

  // Staging registers
  tm_clock_gate u_cg_stage_cut (
    .clk(clk),
    .enable((stage_write & sel_cut) | rst),
    .scan_en(scan_en),
    .gclk(stage_cut_gclk)
  );

  always_ff @(posedge stage_cut_gclk) begin
    if (rst) begin
      stage_cut <= CFG_RESET.chi2_cut;
    end else begin
      stage_cut <= ring_wdata[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_win_slice <= CFG_RESET.win_slice;
      stage_win_bin <= CFG_RESET.win_bin;
    end else if (stage_write & sel_window) begin
      stage_win_slice <= ring_wdata[0];
      stage_win_bin <= ring_wdata[5:4];
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_stage_edge
    localparam int COUNT = (w == 3) ? 1 : 2;
    logic word_gclk;

    tm_clock_gate u_cg_stage_edge (
      .clk(clk),
      .enable((stage_write & sel_edge[w]) | rst),
      .scan_en(scan_en),
      .gclk(word_gclk)
    );

    for (genvar k = 0; k < COUNT; k++) begin : g_field
      logic [13:0] value;

      always_ff @(posedge word_gclk) begin
        if (rst) begin
          value <= CFG_RESET.bin_edge[2*w+k];
        end else begin
          value <= ring_wdata[16*k +: 14];
        end
      end

      assign stage_edge[2*w+k] = value;
    end
  end

  tm_clock_gate u_cg_stage_its_transport (
    .clk(clk),
    .enable((stage_write & sel_its_transport) | rst),
    .scan_en(scan_en),
    .gclk(stage_its_transport_gclk)
  );

  always_ff @(posedge stage_its_transport_gclk) begin
    if (rst) begin
      stage_its_transport <= '0;
    end else begin
      stage_its_transport <= ring_wdata;
    end
  end

  tm_clock_gate u_cg_stage_tpc_transport (
    .clk(clk),
    .enable((stage_write & sel_tpc_transport) | rst),
    .scan_en(scan_en),
    .gclk(stage_tpc_transport_gclk)
  );

  always_ff @(posedge stage_tpc_transport_gclk) begin
    if (rst) begin
      stage_tpc_transport <= '0;
    end else begin
      stage_tpc_transport <= ring_wdata;
    end
  end

  for (genvar m = 0; m < 16; m++) begin : g_stage_material
    logic its_word_write;
    logic tpc_word_write;
    logic its_word_gclk;
    logic tpc_word_gclk;
    logic [31:0] its_word;
    logic [31:0] tpc_word;

    assign its_word_write = stage_write & sel_its_material & (sel_index == m);
    assign tpc_word_write = stage_write & sel_tpc_material & (sel_index == m);

    tm_clock_gate u_cg_its_material (
      .clk(clk),
      .enable(its_word_write | rst),
      .scan_en(scan_en),
      .gclk(its_word_gclk)
    );

    always_ff @(posedge its_word_gclk) begin
      if (rst) begin
        its_word <= '0;
      end else begin
        its_word <= ring_wdata;
      end
    end

    assign stage_its_material[m] = its_word;

    tm_clock_gate u_cg_tpc_material (
      .clk(clk),
      .enable(tpc_word_write | rst),
      .scan_en(scan_en),
      .gclk(tpc_word_gclk)
    );

    always_ff @(posedge tpc_word_gclk) begin
      if (rst) begin
        tpc_word <= '0;
      end else begin
        tpc_word <= ring_wdata;
      end
    end

    assign stage_tpc_material[m] = tpc_word;
  end

  // Arrange the staged words as a configuration
  always_comb begin
    staged = '0;
    staged.chi2_cut = stage_cut;
    staged.win_slice = stage_win_slice;
    staged.win_bin = stage_win_bin;
    staged.bin_edge = stage_edge;
    staged.its.distance = stage_its_transport[15:0];
    staged.its.curvature = stage_its_transport[31:16];
    staged.tpc.distance = stage_tpc_transport[15:0];
    staged.tpc.curvature = stage_tpc_transport[31:16];
    for (int e = 0; e < 8; e++) begin
      staged.its.material[e].ms_snp = stage_its_material[2*e][15:0];
      staged.its.material[e].ms_tgl = stage_its_material[2*e][31:16];
      staged.its.material[e].eloss = stage_its_material[2*e+1][15:0];
      staged.its.material[e].eloss_var = stage_its_material[2*e+1][31:16];
      staged.tpc.material[e].ms_snp = stage_tpc_material[2*e][15:0];
      staged.tpc.material[e].ms_tgl = stage_tpc_material[2*e][31:16];
      staged.tpc.material[e].eloss = stage_tpc_material[2*e+1][15:0];
      staged.tpc.material[e].eloss_var = stage_tpc_material[2*e+1][31:16];
    end
  end

  // Active configuration
  tm_clock_gate u_cg_active (
    .clk(clk),
    .enable(apply | rst),
    .scan_en(scan_en),
    .gclk(active_gclk)
  );

  always_ff @(posedge active_gclk) begin
    if (rst) begin
      cfg <= CFG_RESET;
    end else begin
      cfg <= staged;
    end
  end

  // Select the read data
  always_comb begin
    case (sel_index)
      4'h0: counter_value = its_tracks;
      4'h1: counter_value = tpc_tracks;
      4'h2: counter_value = its_index_drops;
      4'h3: counter_value = tpc_index_drops;
      4'h4: counter_value = tpc_slice_drops;
      4'h5: counter_value = candidates_scored;
      4'h6: counter_value = scoring_passes;
      4'h7: counter_value = scoring_cycles;
      4'h8: counter_value = lane_busy_cycles;
      4'h9: counter_value = lane_contention_cycles;
      4'hA: counter_value = matches_sent;
      4'hB: counter_value = segments_done;
      4'hC: counter_value = segments_discarded;
      4'hD: counter_value = candidates_under_cut;
      default: counter_value = '0;
    endcase
  end

  always_comb begin
    read_value = '0;
    if (sel_id) begin
      read_value = BLOCK_ID;
    end else if (sel_status) begin
      read_value[0] = cfg_pending;
      read_value[15:8] = seg_number;
      read_value[19:16] = 4'(LANES);
    end else if (sel_cut) begin
      read_value[15:0] = stage_cut;
    end else if (sel_window) begin
      read_value[0] = stage_win_slice;
      read_value[5:4] = stage_win_bin;
    end else if (sel_edge[0]) begin
      read_value[13:0] = stage_edge[0];
      read_value[29:16] = stage_edge[1];
    end else if (sel_edge[1]) begin
      read_value[13:0] = stage_edge[2];
      read_value[29:16] = stage_edge[3];
    end else if (sel_edge[2]) begin
      read_value[13:0] = stage_edge[4];
      read_value[29:16] = stage_edge[5];
    end else if (sel_edge[3]) begin
      read_value[13:0] = stage_edge[6];
    end else if (sel_its_transport) begin
      read_value = stage_its_transport;
    end else if (sel_tpc_transport) begin
      read_value = stage_tpc_transport;
    end else if (sel_its_material) begin
      read_value = stage_its_material[sel_index];
    end else if (sel_tpc_material) begin
      read_value = stage_tpc_material[sel_index];
    end else if (sel_counter) begin
      read_value = counter_value;
    end
  end

  // Hold the response for the ring; it loads only when a handshake starts
  tm_clock_gate u_cg_response (
    .clk(clk),
    .enable(access),
    .scan_en(scan_en),
    .gclk(response_gclk)
  );

  always_ff @(posedge response_gclk) begin
    core_rdata <= read_value;
    core_status <= access_status;
  end

endmodule
