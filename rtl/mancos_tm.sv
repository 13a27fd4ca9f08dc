// ITS to TPC track matcher

module mancos_tm
  import tm_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         its_tvalid,
  output logic         its_tready,
  input  logic [511:0] its_tdata,
  input  logic         its_tlast,

  input  logic         tpc_tvalid,
  output logic         tpc_tready,
  input  logic [511:0] tpc_tdata,
  input  logic         tpc_tlast,

  output logic         match_tvalid,
  input  logic         match_tready,
  output logic [63:0]  match_tdata,
  output logic         match_tlast,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // Core reset
  logic rst_port;
  logic rst;

  tm_reset_sync u_reset_core (
    .clk(clk),
    .rst_n_async(rst_n),
    .rst_port(rst_port),
    .rst(rst)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // Configuration
  cfg_t cfg;
  logic cfg_pending;
  logic cfg_apply;

  // Stream inputs
  logic its_valid;
  logic [511:0] its_data;
  logic its_last;
  logic its_pop;
  logic its_accept;

  logic tpc_valid;
  logic [511:0] tpc_data;
  logic tpc_last;
  logic tpc_pop;
  logic tpc_accept;

  tm_axis_in u_its_in (
    .clk(clk),
    .rst(rst),
    .rst_port(rst_port),
    .scan_en(scan_en),
    .s_tvalid(its_tvalid),
    .s_tready(its_tready),
    .s_tdata(its_tdata),
    .s_tlast(its_tlast),
    .accept(its_accept),
    .m_valid(its_valid),
    .m_data(its_data),
    .m_last(its_last),
    .m_pop(its_pop)
  );

  tm_axis_in u_tpc_in (
    .clk(clk),
    .rst(rst),
    .rst_port(rst_port),
    .scan_en(scan_en),
    .s_tvalid(tpc_tvalid),
    .s_tready(tpc_tready),
    .s_tdata(tpc_tdata),
    .s_tlast(tpc_tlast),
    .accept(tpc_accept),
    .m_valid(tpc_valid),
    .m_data(tpc_data),
    .m_last(tpc_last),
    .m_pop(tpc_pop)
  );

  // Ingest control
  logic its_prop_valid;
  logic [9:0] its_prop_index;
  logic tpc_prop_valid;
  logic [12:0] tpc_prop_index;
  logic its_prop_idle;
  logic tpc_prop_idle;
  logic binning_idle;
  logic tpc_throttle;
  logic tpc_written;
  logic tpc_slice_drop;
  logic arb_busy;
  logic scoring_done;
  logic ingest_resume;
  logic ingest_open;
  logic ingest_parity;
  logic seg_close;
  logic scoring_copy;
  logic [10:0] its_count;
  logic [7:0] seg_number;
  logic [31:0] its_tracks;
  logic [31:0] tpc_tracks;
  logic [31:0] its_index_drops;
  logic [31:0] tpc_index_drops;
  logic [31:0] tpc_slice_drops;
  logic [31:0] segments_discarded;

  tm_ingest u_ingest (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .its_valid(its_valid),
    .its_null(its_data[FLAG_NULL]),
    .its_first(its_data[FLAG_FIRST]),
    .its_segment(its_data[FLAG_SEGMENT +: 8]),
    .its_last(its_last),
    .its_pop(its_pop),
    .its_accept(its_accept),
    .tpc_valid(tpc_valid),
    .tpc_null(tpc_data[FLAG_NULL]),
    .tpc_first(tpc_data[FLAG_FIRST]),
    .tpc_segment(tpc_data[FLAG_SEGMENT +: 8]),
    .tpc_last(tpc_last),
    .tpc_pop(tpc_pop),
    .tpc_accept(tpc_accept),
    .its_prop_valid(its_prop_valid),
    .its_prop_index(its_prop_index),
    .tpc_prop_valid(tpc_prop_valid),
    .tpc_prop_index(tpc_prop_index),
    .its_prop_idle(its_prop_idle),
    .tpc_prop_idle(tpc_prop_idle),
    .binning_idle(binning_idle),
    .tpc_throttle(tpc_throttle),
    .tpc_written(tpc_written),
    .tpc_slice_drop(tpc_slice_drop),
    .arb_busy(arb_busy),
    .scoring_done(ingest_resume),
    .cfg_pending(cfg_pending),
    .cfg_apply(cfg_apply),
    .ingest_open(ingest_open),
    .ingest_parity(ingest_parity),
    .seg_close(seg_close),
    .scoring_copy(scoring_copy),
    .its_count(its_count),
    .seg_number(seg_number),
    .its_tracks(its_tracks),
    .tpc_tracks(tpc_tracks),
    .its_index_drops(its_index_drops),
    .tpc_index_drops(tpc_index_drops),
    .tpc_slice_drops(tpc_slice_drops),
    .segments_discarded(segments_discarded)
  );

  // Propagators
  logic its_rec_valid;
  logic [127:0] its_rec;
  // verilator lint_off UNUSEDSIGNAL
  logic [4:0] its_rec_slice;
  // verilator lint_on UNUSEDSIGNAL
  logic tpc_rec_valid;
  logic [127:0] tpc_rec;
  logic [4:0] tpc_rec_slice;

  tm_propagator #(.DETECTOR(0)) u_its_prop (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(its_prop_valid),
    .in_data(its_data[479:0]),
    .in_index({3'b000, its_prop_index}),
    .transport(cfg.its),
    .bin_edge(cfg.bin_edge),
    .out_valid(its_rec_valid),
    .out_record(its_rec),
    .out_slice(its_rec_slice),
    .idle(its_prop_idle)
  );

  tm_propagator #(.DETECTOR(1)) u_tpc_prop (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(tpc_prop_valid),
    .in_data(tpc_data[479:0]),
    .in_index(tpc_prop_index),
    .transport(cfg.tpc),
    .bin_edge(cfg.bin_edge),
    .out_valid(tpc_rec_valid),
    .out_record(tpc_rec),
    .out_slice(tpc_rec_slice),
    .idle(tpc_prop_idle)
  );

  // Binning unit
  logic bank_wr_valid;
  logic [4:0] bank_wr_bank;
  logic [7:0] bank_wr_addr;
  logic [127:0] bank_wr_data;
  logic bank_wr_busy;
  logic its_rd_req;
  logic [9:0] its_rd_index;
  logic its_rd_valid;
  logic [127:0] its_rd_data;
  logic dir_rd_req;
  logic dir_rd_copy;
  logic [7:0] dir_rd_addr;
  logic dir_rd_valid;
  logic [31:0] dir_rd_data;
  logic [4:0] dsp_slice;
  logic [5:0] dsp_next_free;
  logic [7:0][4:0] dsp_open_page;
  logic [7:0][3:0] dsp_open_fill;
  logic [7:0] dsp_open_valid;
  logic used_req;
  logic used_we;
  logic used_copy;
  logic [7:0] used_addr;
  logic [31:0] used_wdata;
  logic [31:0] used_rdata;

  tm_binning u_binning (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ingest_open(ingest_open),
    .ingest_parity(ingest_parity),
    .its_rec_valid(its_rec_valid),
    .its_rec(its_rec),
    .tpc_rec_valid(tpc_rec_valid),
    .tpc_rec(tpc_rec),
    .tpc_rec_slice(tpc_rec_slice),
    .tpc_throttle(tpc_throttle),
    .idle(binning_idle),
    .tpc_written(tpc_written),
    .tpc_slice_drop(tpc_slice_drop),
    .bank_wr_valid(bank_wr_valid),
    .bank_wr_bank(bank_wr_bank),
    .bank_wr_addr(bank_wr_addr),
    .bank_wr_data(bank_wr_data),
    .bank_wr_busy(bank_wr_busy),
    .its_rd_req(its_rd_req),
    .its_rd_index(its_rd_index),
    .its_rd_valid(its_rd_valid),
    .its_rd_data(its_rd_data),
    .dir_rd_req(dir_rd_req),
    .dir_rd_copy(dir_rd_copy),
    .dir_rd_addr(dir_rd_addr),
    .dir_rd_valid(dir_rd_valid),
    .dir_rd_data(dir_rd_data),
    .dsp_slice(dsp_slice),
    .dsp_next_free(dsp_next_free),
    .dsp_open_page(dsp_open_page),
    .dsp_open_fill(dsp_open_fill),
    .dsp_open_valid(dsp_open_valid),
    .used_req(used_req),
    .used_we(used_we),
    .used_copy(used_copy),
    .used_addr(used_addr),
    .used_wdata(used_wdata),
    .used_rdata(used_rdata)
  );

  // Dispatcher
  logic [LANES-1:0] track_valid;
  logic [69:0] track_params;
  logic [4:0][19:0] track_variance;
  logic [9:0] track_index;
  logic [2:0] track_bin_low;
  logic [2:0] track_bin_high;
  logic [4:0] track_slice;
  logic [2:0] track_first_valid;
  logic [2:0][4:0] track_first_page;
  logic [2:0][3:0] track_first_fill;
  logic [2:0] track_second_valid;
  logic [2:0][4:0] track_second_page;
  logic [2:0][3:0] track_second_fill;
  logic [2:0][31:0] track_rest;
  logic [2:0][7:0] track_partial;
  logic [2:0][7:0][4:0] track_partial_page;
  logic [2:0][7:0][2:0] track_partial_fill;
  logic [LANES-1:0] track_ready;
  logic [LANES-1:0] lane_idle;
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] lane_stall;
  logic [LANES-1:0] lane_scored;
  logic [LANES-1:0] lane_under_cut;
  logic [LANES-1:0] lane_compacted;
  logic [LANES-1:0][38:0] lane_limit;
  logic its_used;
  logic pass_arbitrated;
  logic pass_begin;
  logic floor_valid;
  logic [38:0] floor;
  logic [38:0] bound;
  logic pass_done;
  logic segment_released;
  logic [31:0] candidates_scored;
  logic [31:0] candidates_under_cut;
  logic [31:0] scoring_passes;
  logic [31:0] scoring_cycles;
  logic [31:0] lane_busy_cycles;
  logic [31:0] lane_contention_cycles;

  tm_dispatch #(.LANES(LANES)) u_dispatch (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .seg_close(seg_close),
    .its_count(its_count),
    .scoring_copy(scoring_copy),
    .window_slice(cfg.win_slice),
    .window_bin(cfg.win_bin),
    .its_rd_req(its_rd_req),
    .its_rd_index(its_rd_index),
    .its_rd_valid(its_rd_valid),
    .its_rd_data(its_rd_data),
    .dir_rd_req(dir_rd_req),
    .dir_rd_copy(dir_rd_copy),
    .dir_rd_addr(dir_rd_addr),
    .dir_rd_valid(dir_rd_valid),
    .dir_rd_data(dir_rd_data),
    .dsp_slice(dsp_slice),
    .dsp_next_free(dsp_next_free),
    .dsp_open_page(dsp_open_page),
    .dsp_open_fill(dsp_open_fill),
    .dsp_open_valid(dsp_open_valid),
    .track_valid(track_valid),
    .track_params(track_params),
    .track_variance(track_variance),
    .track_index(track_index),
    .track_bin_low(track_bin_low),
    .track_bin_high(track_bin_high),
    .track_slice(track_slice),
    .track_first_valid(track_first_valid),
    .track_first_page(track_first_page),
    .track_first_fill(track_first_fill),
    .track_second_valid(track_second_valid),
    .track_second_page(track_second_page),
    .track_second_fill(track_second_fill),
    .track_rest(track_rest),
    .track_partial(track_partial),
    .track_partial_page(track_partial_page),
    .track_partial_fill(track_partial_fill),
    .track_ready(track_ready),
    .lane_idle(lane_idle),
    .lane_busy(lane_busy),
    .lane_stall(lane_stall),
    .lane_scored(lane_scored),
    .lane_under_cut(lane_under_cut),
    .lane_compacted(lane_compacted),
    .lane_limit(lane_limit),
    .its_used(its_used),
    .pass_arbitrated(pass_arbitrated),
    .pass_begin(pass_begin),
    .floor_valid(floor_valid),
    .floor(floor),
    .bound(bound),
    .pass_done(pass_done),
    .scoring_done(scoring_done),
    .candidates_scored(candidates_scored),
    .candidates_under_cut(candidates_under_cut),
    .scoring_passes(scoring_passes),
    .scoring_cycles(scoring_cycles),
    .lane_busy_cycles(lane_busy_cycles),
    .lane_contention_cycles(lane_contention_cycles)
  );

  // Crossbar and banks
  logic [LANES-1:0] req_start;
  logic [LANES-1:0][2:0] req_head_valid;
  logic [LANES-1:0][2:0] req_follow_valid;
  logic [LANES-1:0][4:0] req_slice;
  logic [LANES-1:0][2:0][7:0] req_addr;
  logic [LANES-1:0][2:0] grant;
  logic [LANES-1:0] rsp_valid;
  logic [LANES-1:0][4:0] rsp_bank;
  logic [LANES-1:0][127:0] rsp_data;

  tm_xbar #(.LANES(LANES)) u_xbar (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .bank_wr_valid(bank_wr_valid),
    .bank_wr_bank(bank_wr_bank),
    .bank_wr_addr(bank_wr_addr),
    .bank_wr_data(bank_wr_data),
    .bank_wr_busy(bank_wr_busy),
    .req_start(req_start),
    .req_head_valid(req_head_valid),
    .req_follow_valid(req_follow_valid),
    .req_slice(req_slice),
    .req_addr(req_addr),
    .grant(grant),
    .rsp_valid(rsp_valid),
    .rsp_bank(rsp_bank),
    .rsp_data(rsp_data)
  );

  // Scorer lanes and candidate sorters
  logic sort_start;
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0][63:0] head_data;
  logic [LANES-1:0] head_pop;
  logic [LANES-1:0] sort_done;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic cand_valid;
    logic [63:0] cand_data;
    logic hold;
    logic drained;
    logic scorer_idle;
    logic sorter_idle;

    tm_lane #(.LANE(lane)) u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .chi2_cut(cfg.chi2_cut),
      .track_valid(track_valid[lane]),
      .track_params(track_params),
      .track_variance(track_variance),
      .track_index(track_index),
      .track_bin_low(track_bin_low),
      .track_bin_high(track_bin_high),
      .track_slice(track_slice),
      .track_first_valid(track_first_valid),
      .track_first_page(track_first_page),
      .track_first_fill(track_first_fill),
      .track_second_valid(track_second_valid),
      .track_second_page(track_second_page),
      .track_second_fill(track_second_fill),
      .track_rest(track_rest),
      .track_partial(track_partial),
      .track_partial_page(track_partial_page),
      .track_partial_fill(track_partial_fill),
      .track_ready(track_ready[lane]),
      .req_start(req_start[lane]),
      .req_head_valid(req_head_valid[lane]),
      .req_follow_valid(req_follow_valid[lane]),
      .req_slice(req_slice[lane]),
      .req_addr(req_addr[lane]),
      .grant(grant[lane]),
      .hold(hold),
      .rd_valid(rsp_valid[lane]),
      .rd_bank(rsp_bank[lane]),
      .rd_data(rsp_data[lane]),
      .cand_valid(cand_valid),
      .cand_data(cand_data),
      .idle(scorer_idle),
      .drained(drained),
      .busy_cycle(lane_busy[lane]),
      .stall_cycle(lane_stall[lane]),
      .scored(lane_scored[lane])
    );

    tm_cand_sorter u_sorter (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .pass_begin(pass_begin),
      .floor_valid(floor_valid),
      .floor(floor),
      .bound(bound),
      .cand_valid(cand_valid),
      .cand_data(cand_data),
      .lane_drained(drained),
      .hold(hold),
      .idle(sorter_idle),
      .compacted(lane_compacted[lane]),
      .limit(lane_limit[lane]),
      .arb_start(sort_start),
      .head_valid(head_valid[lane]),
      .head_data(head_data[lane]),
      .head_pop(head_pop[lane]),
      .done(sort_done[lane])
    );

    assign lane_idle[lane] = scorer_idle & sorter_idle;
    assign lane_under_cut[lane] = cand_valid;
  end

  // Open the next ingest when a one-pass segment is scored, or when a segment of several passes is arbitrated
  assign ingest_resume = (scoring_done & ~floor_valid) | segment_released;

  // Arbiter and match stream
  logic [31:0] matches_sent;
  logic [31:0] segments_done;

  tm_arbiter #(.LANES(LANES)) u_arbiter (
    .clk(clk),
    .rst(rst),
    .rst_port(rst_port),
    .scan_en(scan_en),
    .pass_done(pass_done),
    .scoring_done(scoring_done),
    .scoring_copy(scoring_copy),
    .seg_number(seg_number),
    .its_index_drops(its_index_drops),
    .tpc_index_drops(tpc_index_drops),
    .tpc_slice_drops(tpc_slice_drops),
    .scoring_passes(scoring_passes),
    .pass_arbitrated(pass_arbitrated),
    .segment_released(segment_released),
    .its_check_valid(its_rd_req),
    .its_check_index(its_rd_index),
    .its_check_used(its_used),
    .sort_start(sort_start),
    .head_valid(head_valid),
    .head_data(head_data),
    .sort_done(sort_done),
    .head_pop(head_pop),
    .used_req(used_req),
    .used_we(used_we),
    .used_copy(used_copy),
    .used_addr(used_addr),
    .used_wdata(used_wdata),
    .used_rdata(used_rdata),
    .match_tvalid(match_tvalid),
    .match_tready(match_tready),
    .match_tdata(match_tdata),
    .match_tlast(match_tlast),
    .arb_busy(arb_busy),
    .matches_sent(matches_sent),
    .segments_done(segments_done)
  );

  // Configuration and status
  logic ring_reset;
  logic ring_req;
  logic [15:0] ring_addr;
  logic [31:0] ring_wdata;
  logic ring_write;
  logic core_ack;
  logic [31:0] core_rdata;
  logic [1:0] core_status;

  tm_cfg #(.LANES(LANES)) u_cfg (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .cfg_pending(cfg_pending),
    .cfg_apply(cfg_apply),
    .seg_number(seg_number),
    .its_tracks(its_tracks),
    .tpc_tracks(tpc_tracks),
    .its_index_drops(its_index_drops),
    .tpc_index_drops(tpc_index_drops),
    .tpc_slice_drops(tpc_slice_drops),
    .candidates_scored(candidates_scored),
    .candidates_under_cut(candidates_under_cut),
    .scoring_passes(scoring_passes),
    .scoring_cycles(scoring_cycles),
    .lane_busy_cycles(lane_busy_cycles),
    .lane_contention_cycles(lane_contention_cycles),
    .matches_sent(matches_sent),
    .segments_done(segments_done),
    .segments_discarded(segments_discarded),
    .ring_req(ring_req),
    .ring_addr(ring_addr),
    .ring_wdata(ring_wdata),
    .ring_write(ring_write),
    .ring_reset(ring_reset),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .core_status(core_status)
  );

  // Register ring node
  tm_ring_node u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_reset(ring_reset),
    .ring_req(ring_req),
    .ring_addr(ring_addr),
    .ring_wdata(ring_wdata),
    .ring_write(ring_write),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .core_status(core_status),
    .core_reset(rst)
  );

endmodule
