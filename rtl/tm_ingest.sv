// Ingest control

module tm_ingest (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic its_valid,
  input  logic its_null,
  input  logic its_first,
  input  logic [7:0] its_segment,
  input  logic its_last,
  output logic its_pop,
  output logic its_accept,

  input  logic tpc_valid,
  input  logic tpc_null,
  input  logic tpc_first,
  input  logic [7:0] tpc_segment,
  input  logic tpc_last,
  output logic tpc_pop,
  output logic tpc_accept,

  output logic its_prop_valid,
  output logic [9:0] its_prop_index,
  output logic tpc_prop_valid,
  output logic [12:0] tpc_prop_index,

  input  logic its_prop_idle,
  input  logic tpc_prop_idle,
  input  logic binning_idle,
  input  logic tpc_throttle,
  input  logic tpc_written,
  input  logic tpc_slice_drop,
  input  logic arb_busy,
  input  logic scoring_done,

  input  logic cfg_pending,
  output logic cfg_apply,

  output logic ingest_open,
  output logic ingest_parity,
  output logic seg_close,
  output logic scoring_copy,
  output logic [10:0] its_count,
  output logic [7:0] seg_number,

  output logic [31:0] its_tracks,
  output logic [31:0] tpc_tracks,
  output logic [31:0] its_index_drops,
  output logic [31:0] tpc_index_drops,
  output logic [31:0] tpc_slice_drops,
  output logic [31:0] segments_discarded
);

  typedef enum logic [1:0] {
    PHASE_WAIT,
    PHASE_ALIGN,
    PHASE_OPEN
  } phase_t;

  phase_t phase;
  logic open_pending;
  logic its_discard;
  logic tpc_discard;
  logic its_done;
  logic tpc_done;
  logic started;
  logic [7:0] segment_current;

  logic aligning;
  logic streaming;
  logic its_head_first;
  logic tpc_head_first;
  logic [7:0] segment_difference;
  logic segments_equal;
  logic its_older;
  logic tpc_older;
  logic its_take;
  logic tpc_take;
  logic its_drop;
  logic tpc_drop;
  logic close_now;

  logic [10:0] its_index;
  logic [13:0] tpc_index;
  logic [31:0] its_drop_count;
  logic [31:0] tpc_drop_count;
  logic [13:0] tpc_written_count;
  logic [13:0] tpc_slice_drop_count;

  assign aligning = (phase == PHASE_ALIGN);
  assign streaming = (phase == PHASE_OPEN);
  assign ingest_open = open_pending && !rst;

  // Apply a pending commit before the first beat passes, holding every pop for that cycle
  assign cfg_apply = (aligning || streaming) && cfg_pending && !started && !rst;

  // Compare segment numbers once both heads start a segment
  assign its_head_first = its_valid && its_first && !its_discard;
  assign tpc_head_first = tpc_valid && tpc_first && !tpc_discard;
  assign segment_difference = its_segment - tpc_segment;
  assign segments_equal = (segment_difference == 8'd0);
  assign its_older = !segments_equal && segment_difference[7];
  assign tpc_older = !segments_equal && !segment_difference[7];

  // Pop heads: discards while aligning, every beat of the open segment up to TLAST
  always_comb begin
    its_pop = 1'b0;
    tpc_pop = 1'b0;
    if (!cfg_apply) begin
      if (aligning) begin
        its_pop = its_valid && (its_discard || !its_first);
        tpc_pop = tpc_valid && (tpc_discard || !tpc_first);
      end else if (streaming) begin
        its_pop = its_valid && !its_done;
        tpc_pop = tpc_valid && !tpc_done;
      end
    end
  end

  // Pass tracks below the index limits, drop the rest
  assign its_take = its_pop && streaming && !its_null;
  assign tpc_take = tpc_pop && streaming && !tpc_null;
  assign its_drop = its_take && (its_index == 11'd1024);
  assign tpc_drop = tpc_take && (tpc_index == 14'd8192);
  assign its_prop_valid = its_take && !its_drop;
  assign tpc_prop_valid = tpc_take && !tpc_drop;
  assign its_prop_index = its_index[9:0];
  assign tpc_prop_index = tpc_index[12:0];

  // Drop acceptance in the cycle that passes TLAST, and keep it low until the next ingest
  assign its_accept = (aligning || streaming) && !its_done && !(streaming && its_pop && its_last);
  assign tpc_accept = (aligning || streaming) && !tpc_done && !(streaming && tpc_pop && tpc_last)
                      && !tpc_throttle;

  assign close_now = streaming && its_done && tpc_done && its_prop_idle && tpc_prop_idle
                     && binning_idle && !arb_busy;

  // Sequence the phases
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_WAIT;
      open_pending <= 1'b1;
      its_discard <= 1'b0;
      tpc_discard <= 1'b0;
      its_done <= 1'b0;
      tpc_done <= 1'b0;
      started <= 1'b0;
      seg_close <= 1'b0;
      ingest_parity <= 1'b0;
    end else begin
      open_pending <= (phase == PHASE_WAIT) && scoring_done && !open_pending;
      seg_close <= close_now;

      if (open_pending) begin
        phase <= PHASE_ALIGN;
        its_discard <= 1'b0;
        tpc_discard <= 1'b0;
        its_done <= 1'b0;
        tpc_done <= 1'b0;
        started <= 1'b0;
      end

      if (aligning) begin
        if (its_pop && its_last) begin
          its_discard <= 1'b0;
        end
        if (tpc_pop && tpc_last) begin
          tpc_discard <= 1'b0;
        end
        if (its_head_first && tpc_head_first) begin
          if (segments_equal) begin
            phase <= PHASE_OPEN;
          end
          if (its_older) begin
            its_discard <= 1'b1;
          end
          if (tpc_older) begin
            tpc_discard <= 1'b1;
          end
        end
      end

      if (streaming) begin
        if (its_pop && its_last) begin
          its_done <= 1'b1;
        end
        if (tpc_pop && tpc_last) begin
          tpc_done <= 1'b1;
        end
        if (its_prop_valid || tpc_prop_valid) begin
          started <= 1'b1;
        end
      end

      if (close_now) begin
        phase <= PHASE_WAIT;
        ingest_parity <= !ingest_parity;
      end
    end
  end

  // Latch the number of the segment that opens
  always_ff @(posedge clk) begin
    if (aligning && its_head_first && tpc_head_first && segments_equal) begin
      segment_current <= its_segment;
    end
  end

  // Count arrivals and drops of the open ingest
  tm_sat_counter #(.WIDTH(11), .LIMIT(11'd1024)) u_its_index (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(open_pending),
    .increment(its_take),
    .value(its_index)
  );

  tm_sat_counter #(.WIDTH(14), .LIMIT(14'd8192)) u_tpc_index (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(open_pending),
    .increment(tpc_take),
    .value(tpc_index)
  );

  tm_sat_counter #(.WIDTH(32)) u_its_drops (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(open_pending),
    .increment(its_drop),
    .value(its_drop_count)
  );

  tm_sat_counter #(.WIDTH(32)) u_tpc_drops (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(open_pending),
    .increment(tpc_drop),
    .value(tpc_drop_count)
  );

  tm_sat_counter #(.WIDTH(14)) u_tpc_written (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(open_pending),
    .increment(tpc_written),
    .value(tpc_written_count)
  );

  tm_sat_counter #(.WIDTH(14)) u_tpc_slice_drops (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(open_pending),
    .increment(tpc_slice_drop),
    .value(tpc_slice_drop_count)
  );

  // Count discarded segments since reset
  tm_sat_counter #(.WIDTH(32)) u_discarded (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(1'b0),
    .increment(aligning && its_head_first && tpc_head_first && !segments_equal),
    .value(segments_discarded)
  );

  // Snapshot the ingest counters when the segment closes
  logic snapshot_gclk;
  logic [13:0] tpc_tracks_snapshot;
  logic [13:0] tpc_slice_drops_snapshot;

  tm_clock_gate u_cg_snapshot (
    .clk(clk),
    .enable(close_now || rst),
    .scan_en(scan_en),
    .gclk(snapshot_gclk)
  );

  always_ff @(posedge snapshot_gclk) begin
    if (rst) begin
      its_count <= '0;
      tpc_tracks_snapshot <= '0;
      its_index_drops <= '0;
      tpc_index_drops <= '0;
      tpc_slice_drops_snapshot <= '0;
      seg_number <= '0;
      scoring_copy <= 1'b0;
    end else begin
      its_count <= its_index;
      tpc_tracks_snapshot <= tpc_written_count;
      its_index_drops <= its_drop_count;
      tpc_index_drops <= tpc_drop_count;
      tpc_slice_drops_snapshot <= tpc_slice_drop_count;
      seg_number <= segment_current;
      scoring_copy <= ingest_parity;
    end
  end

  assign its_tracks = 32'(its_count);
  assign tpc_tracks = 32'(tpc_tracks_snapshot);
  assign tpc_slice_drops = 32'(tpc_slice_drops_snapshot);

endmodule
