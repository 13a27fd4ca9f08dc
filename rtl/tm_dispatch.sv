// Track dispatcher and scoring counters

module tm_dispatch #(
  parameter int LANES = 5
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    seg_close,
  input  logic [10:0]             its_count,
  input  logic                    scoring_copy,
  input  logic                    window_slice,
  input  logic [1:0]              window_bin,

  output logic                    its_rd_req,
  output logic [9:0]              its_rd_index,
  input  logic                    its_rd_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0]            its_rd_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic                    dir_rd_req,
  output logic                    dir_rd_copy,
  output logic [7:0]              dir_rd_addr,
  input  logic                    dir_rd_valid,
  input  logic [31:0]             dir_rd_data,

  output logic [4:0]              dsp_slice,
  input  logic [5:0]              dsp_next_free,
  input  logic [7:0][4:0]         dsp_open_page,
  input  logic [7:0][3:0]         dsp_open_fill,
  input  logic [7:0]              dsp_open_valid,

  output logic [LANES-1:0]        track_valid,
  output logic [69:0]             track_params,
  output logic [4:0][19:0]        track_variance,
  output logic [9:0]              track_index,
  output logic [2:0]              track_bin_low,
  output logic [2:0]              track_bin_high,
  output logic [4:0]              track_slice,
  output logic [2:0]              track_first_valid,
  output logic [2:0][4:0]         track_first_page,
  output logic [2:0][3:0]         track_first_fill,
  output logic [2:0]              track_second_valid,
  output logic [2:0][4:0]         track_second_page,
  output logic [2:0][3:0]         track_second_fill,
  output logic [2:0][31:0]        track_rest,
  output logic [2:0][7:0]         track_partial,
  output logic [2:0][7:0][4:0]    track_partial_page,
  output logic [2:0][7:0][2:0]    track_partial_fill,
  input  logic [LANES-1:0]        track_ready,

  input  logic [LANES-1:0]        lane_idle,
  input  logic [LANES-1:0]        lane_busy,
  input  logic [LANES-1:0]        lane_stall,
  input  logic [LANES-1:0]        lane_scored,
  input  logic [LANES-1:0]        lane_under_cut,
  input  logic [LANES-1:0]        lane_compacted,
  input  logic [LANES-1:0][38:0]  lane_limit,

  input  logic                    its_used,
  input  logic                    pass_arbitrated,
  output logic                    pass_begin,
  output logic                    floor_valid,
  output logic [38:0]             floor,
  output logic [38:0]             bound,
  output logic                    pass_done,

  output logic                    scoring_done,
  output logic [31:0]             candidates_scored,
  output logic [31:0]             candidates_under_cut,
  output logic [31:0]             scoring_passes,
  output logic [31:0]             scoring_cycles,
  output logic [31:0]             lane_busy_cycles,
  output logic [31:0]             lane_contention_cycles
);

  import tm_pkg::*;

  // Cycles that lane strobes and sorter drops may trail the last candidate, and one to count them
  localparam int DRAIN = 5;

  logic active;

  // Walk ITS indices in bit-reversed order
  logic [10:0] walk;
  logic [9:0] reversed;
  logic walk_done;
  logic walk_taken;
  logic its_issue;
  logic its_waiting;
  logic hold_valid;
  logic hold_skip;
  logic [2:0] hold_bin;
  logic [9:0] hold_index;
  logic [109:0] hold_fields;
  logic hold_take;
  logic hold_clk;

  for (genvar b = 0; b < 10; b++) begin : g_reverse
    assign reversed[b] = walk[9-b];
  end

  assign walk_done = walk[10];
  assign walk_taken = active & ~walk_done & ({1'b0, reversed} < its_count);
  assign its_issue = walk_taken & ~its_waiting & (~hold_valid | hold_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      walk <= 11'd1024;
      its_rd_req <= 1'b0;
      its_waiting <= 1'b0;
      hold_valid <= 1'b0;
      hold_skip <= 1'b0;
    end else begin
      its_rd_req <= 1'b0;
      if (pass_begin) begin
        walk <= '0;
      end else if (active && !walk_done) begin
        if (!walk_taken) begin
          walk <= walk + 11'd1;
        end else if (its_issue) begin
          walk <= walk + 11'd1;
          its_rd_req <= 1'b1;
          its_waiting <= 1'b1;
        end
      end
      if (its_rd_valid) begin
        its_waiting <= 1'b0;
        hold_valid <= 1'b1;
        hold_skip <= its_used & floor_valid;
      end else if (hold_take) begin
        hold_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    its_rd_index <= reversed;
  end

  tm_clock_gate u_gate_hold (.clk(clk), .enable(its_rd_valid), .scan_en(scan_en), .gclk(hold_clk));

  always_ff @(posedge hold_clk) begin
    hold_fields <= its_rd_data[109:0];
    hold_index <= its_rd_data[REC_INDEX +: 10];
    hold_bin <= its_rd_data[REC_BIN +: 3];
  end

  // Form the window of the held track
  logic [6:0] phi_slice;
  logic [4:0] centre;
  logic [4:0] slice_low;
  logic [4:0] slice_high;
  logic [2:0] bin_low;
  logic [2:0] bin_high;

  assign phi_slice = 7'((15'(signed'(hold_fields[REC_PHI +: 14])) + 15'd4096) >> 8);
  assign centre = phi_slice[6] ? 5'd0 : (phi_slice[5] ? 5'd31 : phi_slice[4:0]);
  assign slice_low = (window_slice && centre != 5'd0) ? centre - 5'd1 : centre;
  assign slice_high = (window_slice && centre != 5'd31) ? centre + 5'd1 : centre;
  assign bin_low = hold_bin > 3'(window_bin) ? hold_bin - 3'(window_bin) : 3'd0;
  assign bin_high = {1'b0, hold_bin} + {2'b00, window_bin} > 4'd7 ? 3'd7 : hold_bin + 3'(window_bin);

  // Read the directory words of the window, slice by slice
  typedef enum logic [2:0] {
    BUILD_FREE,
    BUILD_READING,
    BUILD_FINISHING,
    BUILD_HANDING,
    BUILD_HOLDING
  } build_state_t;

  build_state_t build_state;
  logic build_complete;
  logic track_start;
  logic [4:0] read_slice;
  logic [2:0] read_bin;
  logic [4:0] read_slice_high;
  logic [2:0] read_bin_low;
  logic [2:0] read_bin_high;
  logic read_last_bin;
  logic read_last_slice;
  logic [2:0] reads_out;
  logic read_issue;
  logic [1:0] read_position;

  // Directory read tags: position, first and last bin of the slice, last slice of the track
  logic [3:0][4:0] tag_queue;
  logic [1:0] tag_write;
  logic [1:0] tag_read;
  logic [4:0] tag_head;
  logic [31:0] slice_mask;
  logic range_clk;

  // From the second pass, drop a track already matched; its used flag arrived with the record
  assign track_start = hold_valid & ~hold_skip & (build_state == BUILD_FREE);
  assign hold_take = track_start | (hold_valid & hold_skip);
  assign read_last_bin = read_bin == read_bin_high;
  assign read_last_slice = read_slice == read_slice_high;
  assign read_issue = (build_state == BUILD_READING) & (reads_out != 3'd4 || dir_rd_valid);
  assign read_position = 2'(read_slice - track_slice + 5'd1);
  assign tag_head = tag_queue[tag_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      dir_rd_req <= 1'b0;
      reads_out <= '0;
      tag_write <= '0;
      tag_read <= '0;
    end else begin
      dir_rd_req <= read_issue;
      if (read_issue && !dir_rd_valid) begin
        reads_out <= reads_out + 3'd1;
      end else if (!read_issue && dir_rd_valid) begin
        reads_out <= reads_out - 3'd1;
      end
      if (read_issue) begin
        tag_write <= tag_write + 2'd1;
      end
      if (dir_rd_valid) begin
        tag_read <= tag_read + 2'd1;
      end
    end
  end

  tm_clock_gate u_gate_range (.clk(clk), .enable(track_start), .scan_en(scan_en), .gclk(range_clk));

  always_ff @(posedge range_clk) begin
    read_slice_high <= slice_high;
    read_bin_low <= bin_low;
    read_bin_high <= bin_high;
  end

  always_ff @(posedge clk) begin
    if (track_start) begin
      read_slice <= slice_low;
      read_bin <= bin_low;
    end else if (read_issue) begin
      if (read_last_bin) begin
        read_bin <= read_bin_low;
        read_slice <= read_slice + 5'd1;
      end else begin
        read_bin <= read_bin + 3'd1;
      end
    end
    if (read_issue) begin
      tag_queue[tag_write] <= {read_position, read_bin == read_bin_low, read_last_bin, read_last_bin & read_last_slice};
    end
    dir_rd_addr <= {read_slice, read_bin};
    dir_rd_copy <= scoring_copy;
  end

  // OR the words of each slice; a slice is done with its last bin
  logic finish_valid;
  logic finish_load;
  logic [1:0] finish_position;
  logic [31:0] finish_mask;
  logic [31:0] merged_mask;
  logic finish_last;
  logic mask_clk;
  logic finish_clk;

  assign merged_mask = (tag_head[2] ? 32'd0 : slice_mask) | dir_rd_data;
  assign finish_load = dir_rd_valid & tag_head[1];

  tm_clock_gate u_gate_mask (.clk(clk), .enable(dir_rd_valid), .scan_en(scan_en), .gclk(mask_clk));

  always_ff @(posedge mask_clk) begin
    slice_mask <= merged_mask;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_valid <= 1'b0;
    end else begin
      finish_valid <= finish_load;
    end
  end

  tm_clock_gate u_gate_finish (.clk(clk), .enable(finish_load), .scan_en(scan_en), .gclk(finish_clk));

  always_ff @(posedge finish_clk) begin
    finish_position <= tag_head[4:3];
    finish_mask <= merged_mask;
    finish_last <= tag_head[0];
  end

  // Take the slice's next free page and open pages
  logic sample_valid;
  logic [1:0] sample_position;
  logic [31:0] sample_mask;
  logic sample_last;
  logic [5:0] sample_next_free;
  logic [7:0] sample_partial;
  logic [7:0][4:0] sample_page;
  logic [7:0][2:0] sample_fill;
  logic sample_clk;

  assign dsp_slice = 5'(track_slice + 5'(finish_position) - 5'd1);

  tm_clock_gate u_gate_sample (.clk(clk), .enable(finish_valid), .scan_en(scan_en), .gclk(sample_clk));

  always_ff @(posedge sample_clk) begin
    sample_position <= finish_position;
    sample_mask <= finish_mask;
    sample_last <= finish_last;
    sample_next_free <= dsp_next_free;
    sample_page <= dsp_open_page;
    for (int b = 0; b < 8; b++) begin
      sample_partial[b] <= dsp_open_valid[b] & ~dsp_open_fill[b][3];
      sample_fill[b] <= dsp_open_fill[b][2:0];
    end
  end

  // Mask pages at or above the next free page and find the first page
  logic first_valid;
  logic [1:0] first_position;
  logic [31:0] first_lowest;
  logic [31:0] first_rest;
  logic first_last;
  logic [7:0] first_partial;
  logic [7:0][4:0] first_page;
  logic [7:0][2:0] first_fill;
  logic first_clk;

  tm_clock_gate u_gate_first (.clk(clk), .enable(sample_valid), .scan_en(scan_en), .gclk(first_clk));

  always_ff @(posedge first_clk) begin
    logic [31:0] pages;
    pages = sample_mask & ~(32'hFFFF_FFFF << sample_next_free);
    first_lowest <= pages & (~pages + 32'd1);
    first_rest <= pages & (pages - 32'd1);
    first_position <= sample_position;
    first_last <= sample_last;
    first_partial <= sample_partial;
    first_page <= sample_page;
    first_fill <= sample_fill;
  end

  // Find the second page
  logic second_valid;
  logic [1:0] second_position;
  logic [31:0] second_first;
  logic [31:0] second_lowest;
  logic [31:0] second_rest;
  logic second_last;
  logic [7:0] second_partial;
  logic [7:0][4:0] second_page;
  logic [7:0][2:0] second_fill;
  logic second_clk;

  tm_clock_gate u_gate_second (.clk(clk), .enable(first_valid), .scan_en(scan_en), .gclk(second_clk));

  always_ff @(posedge second_clk) begin
    second_first <= first_lowest;
    second_lowest <= first_rest & (~first_rest + 32'd1);
    second_rest <= first_rest & (first_rest - 32'd1);
    second_position <= first_position;
    second_last <= first_last;
    second_partial <= first_partial;
    second_page <= first_page;
    second_fill <= first_fill;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      sample_valid <= finish_valid;
      first_valid <= sample_valid;
      second_valid <= first_valid;
    end
  end

  // Encode both pages, look up their fills and write the position
  logic [4:0] page_one;
  logic [4:0] page_two;

  assign page_one = encode(second_first);
  assign page_two = encode(second_lowest);

  for (genvar p = 0; p < 3; p++) begin : g_position
    logic write;
    logic position_clk;
    logic [4:0] first_page_q;
    logic [3:0] first_fill_q;
    logic [4:0] second_page_q;
    logic [3:0] second_fill_q;
    logic [31:0] rest_q;
    logic [7:0] partial_q;
    logic [7:0][4:0] partial_page_q;
    logic [7:0][2:0] partial_fill_q;

    assign write = second_valid & (second_position == 2'(p));

    tm_clock_gate u_gate_position (.clk(clk), .enable(write), .scan_en(scan_en), .gclk(position_clk));

    always_ff @(posedge position_clk) begin
      first_page_q <= page_one;
      first_fill_q <= lookup_fill(page_one, second_partial, second_page, second_fill);
      second_page_q <= page_two;
      second_fill_q <= lookup_fill(page_two, second_partial, second_page, second_fill);
      rest_q <= second_rest;
      partial_q <= second_partial;
      partial_page_q <= second_page;
      partial_fill_q <= second_fill;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        track_first_valid[p] <= 1'b0;
        track_second_valid[p] <= 1'b0;
      end else if (track_start) begin
        track_first_valid[p] <= 1'b0;
        track_second_valid[p] <= 1'b0;
      end else if (write) begin
        track_first_valid[p] <= |second_first;
        track_second_valid[p] <= |second_lowest;
      end
    end

    assign track_first_page[p] = first_page_q;
    assign track_first_fill[p] = first_fill_q;
    assign track_second_page[p] = second_page_q;
    assign track_second_fill[p] = second_fill_q;
    assign track_rest[p] = rest_q;
    assign track_partial[p] = partial_q;
    assign track_partial_page[p] = partial_page_q;
    assign track_partial_fill[p] = partial_fill_q;
  end

  // Hold the track's ITS fields for the lanes
  logic its_clk;

  tm_clock_gate u_gate_its (.clk(clk), .enable(track_start), .scan_en(scan_en), .gclk(its_clk));

  always_ff @(posedge its_clk) begin
    track_params <= hold_fields[69:0];
    for (int f = 0; f < 5; f++) begin
      track_variance[f] <= variance(hold_fields[REC_VAR+8*f +: 8]);
    end
    track_index <= hold_index;
    track_bin_low <= bin_low;
    track_bin_high <= bin_high;
    track_slice <= centre;
  end

  // Hand the track to the lowest-numbered lane with a free slot; drop a track without pages.
  // The lane takes the track from the bus in the cycle after the strobe.
  logic [LANES-1:0] ready;
  logic [LANES-1:0] chosen;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= '0;
    end else begin
      ready <= track_ready & ~track_valid;
    end
  end

  always_comb begin
    chosen = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (ready[l]) begin
        chosen = LANES'(1) << l;
      end
    end
  end

  assign build_complete = (build_state == BUILD_FINISHING) & second_valid & second_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      build_state <= BUILD_FREE;
      track_valid <= '0;
    end else begin
      track_valid <= '0;
      case (build_state)
        BUILD_FREE: begin
          if (track_start) begin
            build_state <= BUILD_READING;
          end
        end
        BUILD_READING: begin
          if (read_issue && read_last_bin && read_last_slice) begin
            build_state <= BUILD_FINISHING;
          end
        end
        BUILD_FINISHING: begin
          if (build_complete) begin
            build_state <= BUILD_HANDING;
          end
        end
        BUILD_HANDING: begin
          if (track_valid != '0) begin
            build_state <= BUILD_HOLDING;
          end else if (track_first_valid == 3'd0) begin
            build_state <= BUILD_FREE;
          end else if (chosen != '0) begin
            track_valid <= chosen;
          end
        end
        default: begin
          build_state <= BUILD_FREE;
        end
      endcase
    end
  end

  // End a pass once every stage, lane and store is quiet, after a short drain
  logic lanes_idle;
  logic quiet;
  logic finishing;
  logic last_pass;
  logic [2:0] drain;
  logic scoring;
  logic bounding;
  logic [2:0] bound_lane;
  logic [38:0] bound_next;
  logic bound_gclk;
  logic floor_gclk;
  logic [13:0] pass_count;
  logic pass_count_gclk;

  assign quiet = active & walk_done & ~its_waiting & ~hold_valid & (build_state == BUILD_FREE)
               & (reads_out == 3'd0) & ~finish_valid & ~sample_valid & ~first_valid & ~second_valid
               & lanes_idle;
  assign finishing = quiet & (drain == 3'(DRAIN - 1));
  assign last_pass = ~(|lane_compacted);
  assign pass_begin = seg_close | pass_arbitrated;

  always_ff @(posedge clk) begin
    if (rst) begin
      lanes_idle <= 1'b0;
    end else begin
      lanes_idle <= &lane_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      scoring <= 1'b0;
      drain <= '0;
      bounding <= 1'b0;
      bound_lane <= '0;
      pass_done <= 1'b0;
      scoring_done <= 1'b0;
    end else begin
      pass_done <= 1'b0;
      scoring_done <= 1'b0;
      if (pass_begin) begin
        active <= 1'b1;
        drain <= '0;
      end else if (finishing) begin
        active <= 1'b0;
      end else if (quiet) begin
        drain <= drain + 3'd1;
      end else begin
        drain <= '0;
      end
      if (seg_close) begin
        scoring <= 1'b1;
      end else if (finishing & last_pass) begin
        scoring <= 1'b0;
        scoring_done <= 1'b1;
      end
      if (finishing & ~last_pass) begin
        bounding <= 1'b1;
        bound_lane <= '0;
      end else if (bounding) begin
        bound_lane <= bound_lane + 3'd1;
        if (bound_lane == 3'(LANES - 1)) begin
          bounding <= 1'b0;
          pass_done <= 1'b1;
        end
      end
    end
  end

  // Bound of the pass: the smallest lane ceiling, one lane per cycle, or the largest key after the last pass
  always_comb begin
    bound_next = lane_limit[0];
    for (int l = 1; l < LANES; l++) begin
      if (bound_lane == 3'(l)) begin
        bound_next = lane_limit[l];
      end
    end
  end

  tm_clock_gate u_gate_bound (.clk(clk), .enable(finishing | bounding), .scan_en(scan_en), .gclk(bound_gclk));

  always_ff @(posedge bound_gclk) begin
    if (finishing) begin
      bound <= '1;
    end else if (bound_next < bound) begin
      bound <= bound_next;
    end
  end

  // Floor of the next pass
  tm_clock_gate u_gate_floor (.clk(clk), .enable(pass_arbitrated), .scan_en(scan_en), .gclk(floor_gclk));

  always_ff @(posedge floor_gclk) begin
    floor <= bound;
  end

  always_ff @(posedge clk) begin
    if (rst | seg_close) begin
      floor_valid <= 1'b0;
    end else if (pass_arbitrated) begin
      floor_valid <= 1'b1;
    end
  end

  // Count passes, saturating at the trailer field
  tm_clock_gate u_gate_pass_count (.clk(clk), .enable(seg_close | pass_arbitrated | rst), .scan_en(scan_en), .gclk(pass_count_gclk));

  always_ff @(posedge pass_count_gclk) begin
    if (rst | seg_close) begin
      pass_count <= 14'd1;
    end else if (pass_count != 14'h3FFF) begin
      pass_count <= pass_count + 14'd1;
    end
  end

  // Count scoring events, saturating at 32 bits; the strobes are summed and registered first
  logic [3:0][31:0] count;
  logic [3:0][2:0] step;
  logic snapshot_clk;
  logic snapshot;
  logic [13:0] passes_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else begin
      step[0] <= 3'(ones(lane_scored));
      step[1] <= {2'b00, scoring};
      step[2] <= 3'(ones(lane_busy));
      step[3] <= 3'(ones(lane_stall));
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_counter
    tm_event_counter #(.STEP_BITS(3)) u_counter (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .clear(seg_close),
      .step(step[c]),
      .value(count[c])
    );
  end

  // Count the pairs under the cut in the first pass, which scores every pair of the segment once
  logic [2:0] step_under_cut;
  logic [31:0] count_under_cut;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_under_cut <= '0;
    end else begin
      step_under_cut <= (pass_count == 14'd1) ? 3'(ones(lane_under_cut)) : 3'd0;
    end
  end

  tm_event_counter #(.STEP_BITS(3)) u_counter_under_cut (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(seg_close),
    .step(step_under_cut),
    .value(count_under_cut)
  );

  // Snapshot the counters at the edge that raises scoring_done
  assign snapshot = finishing & last_pass;

  tm_clock_gate u_gate_snapshot (.clk(clk), .enable(snapshot | rst), .scan_en(scan_en), .gclk(snapshot_clk));

  always_ff @(posedge snapshot_clk) begin
    if (rst) begin
      candidates_scored <= '0;
      passes_last <= '0;
      scoring_cycles <= '0;
      lane_busy_cycles <= '0;
      lane_contention_cycles <= '0;
    end else begin
      candidates_scored <= count[0];
      passes_last <= pass_count;
      scoring_cycles <= count[1];
      lane_busy_cycles <= count[2];
      lane_contention_cycles <= count[3];
    end
  end

  always_ff @(posedge snapshot_clk) begin
    if (rst) begin
      candidates_under_cut <= '0;
    end else begin
      candidates_under_cut <= count_under_cut;
    end
  end

  assign scoring_passes = 32'(passes_last);

  // Decode an 8-bit variance code
  function automatic logic [19:0] variance(input logic [7:0] code);
    if (code[7:4] == 4'd0) begin
      return {16'd0, code[3:0]};
    end
    return 20'({1'b1, code[3:0]}) << (code[7:4] - 4'd1);
  endfunction

  // Encode a one-hot page
  function automatic logic [4:0] encode(input logic [31:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int p = 0; p < 32; p++) begin
      if (onehot[p]) begin
        index = index | 5'(p);
      end
    end
    return index;
  endfunction

  // Fill of a page: an open page's count, else 8
  function automatic logic [3:0] lookup_fill(input logic [4:0] page, input logic [7:0] partial,
                                             input logic [7:0][4:0] open_page, input logic [7:0][2:0] open_fill);
    logic [3:0] fill;
    fill = 4'd8;
    for (int b = 0; b < 8; b++) begin
      if (partial[b] && open_page[b] == page) begin
        fill = {1'b0, open_fill[b]};
      end
    end
    return fill;
  endfunction

  // Count set bits
  function automatic int ones(input logic [LANES-1:0] bits);
    int total;
    total = 0;
    for (int l = 0; l < LANES; l++) begin
      total = total + int'(bits[l]);
    end
    return total;
  endfunction

`ifndef SYNTHESIS
  // Check open pages against the binning unit's rule
  always_ff @(posedge clk) begin
    if (!rst && finish_valid) begin
      for (int b = 0; b < 8; b++) begin
        open_fill_check : assert (!dsp_open_valid[b] || (dsp_open_fill[b] != 4'd0 && dsp_open_fill[b] <= 4'd8))
          else $error("slice %0d bin %0d: open page fill %0d", dsp_slice, b, dsp_open_fill[b]);
      end
    end
  end
`endif

endmodule
