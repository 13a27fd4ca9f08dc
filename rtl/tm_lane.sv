// Scorer lane

module tm_lane #(
  parameter int LANE = 0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [15:0]          chi2_cut,

  input  logic                 track_valid,
  input  logic [69:0]          track_params,
  input  logic [4:0][19:0]     track_variance,
  input  logic [9:0]           track_index,
  input  logic [2:0]           track_bin_low,
  input  logic [2:0]           track_bin_high,
  input  logic [4:0]           track_slice,
  input  logic [2:0]           track_first_valid,
  input  logic [2:0][4:0]      track_first_page,
  input  logic [2:0][3:0]      track_first_fill,
  input  logic [2:0]           track_second_valid,
  input  logic [2:0][4:0]      track_second_page,
  input  logic [2:0][3:0]      track_second_fill,
  input  logic [2:0][31:0]     track_rest,
  input  logic [2:0][7:0]      track_partial,
  input  logic [2:0][7:0][4:0] track_partial_page,
  input  logic [2:0][7:0][2:0] track_partial_fill,
  output logic                 track_ready,

  output logic                 req_start,
  output logic [2:0]           req_head_valid,
  output logic [2:0]           req_follow_valid,
  output logic [4:0]           req_slice,
  output logic [2:0][7:0]      req_addr,
  input  logic [2:0]           grant,
  input  logic                 hold,

  input  logic                 rd_valid,
  input  logic [4:0]           rd_bank,
  input  logic [127:0]         rd_data,

  output logic                 cand_valid,
  output logic [63:0]          cand_data,

  output logic                 idle,
  output logic                 drained,
  output logic                 busy_cycle,
  output logic                 stall_cycle,
  output logic                 scored
);

  import tm_pkg::*;

  localparam int L = XBAR_LATENCY;
  localparam int SLOT_BITS = 186;

  // ITS slots: parameters, decoded variances, index, bin window
  logic [1:0][SLOT_BITS-1:0] slot_data;
  logic [1:0] slot_owned;
  logic [1:0][3:0] slot_count;
  logic [1:0] slot_free;
  logic [1:0] slot_load;
  logic taking;
  logic [1:0] slot_issue;
  logic [1:0] slot_retire;
  logic track_slot;

  // Queued track
  logic queued_valid;
  logic queued_slot;
  logic [4:0] queued_slice;
  logic [2:0] queued_first_valid;
  logic [2:0][4:0] queued_first_page;
  logic [2:0][3:0] queued_first_fill;
  logic [2:0] queued_second_valid;
  logic [2:0][4:0] queued_second_page;
  logic [2:0][3:0] queued_second_fill;
  logic [2:0][31:0] queued_rest;
  logic [2:0][7:0] queued_partial;
  logic [2:0][7:0][4:0] queued_partial_page;
  logic [2:0][7:0][2:0] queued_partial_fill;

  // Active track and its page walk, one position per slice
  logic active;
  logic active_slot;
  logic warm;
  logic start;
  logic load;
  logic exhausted;
  logic [2:0][4:0] position_bank;
  logic [2:0] head_valid;
  logic [2:0][7:0] head_addr;
  logic [2:0] follow_valid;
  logic [2:0][2:0] follow_slot;
  logic [2:0][3:0] follow_fill;
  logic [2:0] ahead_valid;
  logic [2:0][31:0] remaining;
  logic [2:0][7:0] partial;
  logic [2:0][7:0][4:0] partial_page;
  logic [2:0][7:0][2:0] partial_fill;

  logic [2:0] advance;
  logic [2:0] pending;
  logic [2:0] follow_last;
  logic [2:0] consume;
  logic [2:0][31:0] lowest;
  logic [2:0][4:0] lowest_page;
  logic [2:0][3:0] lowest_fill;
  logic busy_now;
  logic busy_last;

  // Read tags, edge 0 to the lane input register
  logic [L:0] tag_valid;
  logic [L:0] tag_slot;
  logic [L:0][4:0] tag_bank;
  logic [L:0][7:0] tag_addr;
  logic [1:0] grant_position;

  // Scoring pipeline; meta is {slot, bank, addr, TPC index, bin in window}
  localparam int META_BITS = 28;

  logic in_valid;
  logic [69:0] in_params;
  logic [4:0][19:0] in_variance;
  logic [12:0] in_index;
  logic [2:0] in_bin;
  logic [4:0] in_bank;
  logic [69:0] its_params;
  logic [4:0][19:0] its_variance;
  logic [2:0] its_bin_low;
  logic [2:0] its_bin_high;

  logic s1_valid;
  logic [4:0][13:0] s1_abs;
  logic [4:0][19:0] s1_sum;
  logic [META_BITS-1:0] s1_meta;

  logic s2_valid;
  logic [4:0][11:0] s2_shifted;
  logic [4:0] s2_odd;
  logic [4:0] s2_sat;
  logic [4:0][3:0] s2_mantissa;
  logic [META_BITS-1:0] s2_meta;

  logic s3_valid;
  logic [4:0][1:0][23:0] s3_square;
  logic [4:0] s3_odd;
  logic [4:0] s3_sat;
  logic [4:0][12:0] s3_reciprocal;
  logic [META_BITS-1:0] s3_meta;

  logic s4_valid;
  logic [4:0][23:0] s4_square;
  logic [4:0] s4_odd;
  logic [4:0] s4_sat;
  logic [4:0][12:0] s4_reciprocal;
  logic [META_BITS-1:0] s4_meta;

  logic s5_valid;
  logic [4:0][1:0][36:0] s5_product;
  logic [4:0] s5_odd;
  logic [4:0] s5_sat;
  logic [META_BITS-1:0] s5_meta;

  logic s6_valid;
  logic [4:0][15:0] s6_term;
  logic [META_BITS-1:0] s6_meta;

  logic s7_valid;
  logic [18:0] s7_total;
  logic [META_BITS-1:0] s7_meta;

  logic done_valid;

  // Gated clocks
  logic queued_clk;
  logic [1:0] slot_clk;
  logic table_clk;
  logic [2:0] walk_clk;
  logic [2:0] ahead_clk;
  logic in_clk;
  logic s1_clk;
  logic s2_clk;
  logic s3_clk;
  logic s4_clk;
  logic s5_clk;
  logic s6_clk;
  logic s7_clk;
  logic out_clk;

  // Take a track into the queue and a free slot; the track is held on the bus the cycle after its strobe
  assign slot_free[0] = ~slot_owned[0] & (slot_count[0] == 4'd0);
  assign slot_free[1] = ~slot_owned[1] & (slot_count[1] == 4'd0);
  assign track_ready = ~queued_valid & ~taking & (slot_free[0] | slot_free[1]);
  assign track_slot = ~slot_free[0];
  assign slot_load[0] = taking & ~track_slot;
  assign slot_load[1] = taking & track_slot;

  tm_clock_gate u_gate_queued (.clk(clk), .enable(taking), .scan_en(scan_en), .gclk(queued_clk));

  always_ff @(posedge queued_clk) begin
    queued_slot <= track_slot;
    queued_slice <= track_slice;
    queued_first_valid <= track_first_valid;
    queued_first_page <= track_first_page;
    queued_first_fill <= track_first_fill;
    queued_second_valid <= track_second_valid;
    queued_second_page <= track_second_page;
    queued_second_fill <= track_second_fill;
    queued_rest <= track_rest;
    queued_partial <= track_partial;
    queued_partial_page <= track_partial_page;
    queued_partial_fill <= track_partial_fill;
  end

  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic [SLOT_BITS-1:0] data;

    tm_clock_gate u_gate_slot (.clk(clk), .enable(slot_load[i]), .scan_en(scan_en), .gclk(slot_clk[i]));

    always_ff @(posedge slot_clk[i]) begin
      data <= {track_bin_high, track_bin_low, track_index, track_variance, track_params};
    end

    assign slot_data[i] = data;
  end

  // Find pending records; an exhausted track is left one cycle later, and the next one requests
  // a further cycle on, so that the allocator holds the new slice by then
  assign advance = grant | {3{start}};
  assign pending = (advance & follow_valid) | (~advance & head_valid);
  assign busy_now = active & (|pending) & ~hold;
  assign exhausted = active & ~warm & ~(|pending);
  assign load = queued_valid & (~active | exhausted);

  assign req_start = start;
  // Request nothing while the store compacts; grants already registered still arrive
  assign req_head_valid = head_valid & ~{3{hold}};
  assign req_follow_valid = follow_valid & ~{3{hold}};
  assign req_slice = position_bank[1];
  assign req_addr = head_addr;

  // Look ahead one page in each position
  for (genvar j = 0; j < 3; j++) begin : g_position
    assign follow_last[j] = follow_slot[j] == 3'(follow_fill[j] - 4'd1);
    assign consume[j] = advance[j] & follow_last[j];
    assign lowest[j] = remaining[j] & (~remaining[j] + 32'd1);

    always_comb begin
      lowest_page[j] = '0;
      for (int p = 0; p < 32; p++) begin
        if (lowest[j][p]) begin
          lowest_page[j] = lowest_page[j] | 5'(p);
        end
      end
    end

    always_comb begin
      lowest_fill[j] = 4'd8;
      for (int b = 0; b < 8; b++) begin
        if (partial[j][b] && partial_page[j][b] == lowest_page[j]) begin
          lowest_fill[j] = {1'b0, partial_fill[j][b]};
        end
      end
    end

    logic [7:0] head_addr_q;
    logic [4:0] follow_page_q;
    logic [2:0] follow_slot_q;
    logic [3:0] follow_fill_q;
    logic [4:0] ahead_page_q;
    logic [3:0] ahead_fill_q;
    logic [31:0] remaining_q;

    tm_clock_gate u_gate_walk (.clk(clk), .enable(load | advance[j]), .scan_en(scan_en), .gclk(walk_clk[j]));

    always_ff @(posedge walk_clk[j]) begin
      if (load) begin
        follow_page_q <= queued_first_page[j];
        follow_slot_q <= 3'd0;
        follow_fill_q <= queued_first_fill[j];
      end else begin
        head_addr_q <= {follow_page_q, follow_slot_q};
        if (follow_last[j]) begin
          follow_page_q <= ahead_page_q;
          follow_slot_q <= 3'd0;
          follow_fill_q <= ahead_fill_q;
        end else begin
          follow_slot_q <= follow_slot_q + 3'd1;
        end
      end
    end

    tm_clock_gate u_gate_ahead (.clk(clk), .enable(load | consume[j]), .scan_en(scan_en), .gclk(ahead_clk[j]));

    always_ff @(posedge ahead_clk[j]) begin
      if (load) begin
        ahead_page_q <= queued_second_page[j];
        ahead_fill_q <= queued_second_fill[j];
        remaining_q <= queued_rest[j];
      end else begin
        ahead_page_q <= lowest_page[j];
        ahead_fill_q <= lowest_fill[j];
        remaining_q <= remaining_q & ~lowest[j];
      end
    end

    assign head_addr[j] = head_addr_q;
    assign follow_slot[j] = follow_slot_q;
    assign follow_fill[j] = follow_fill_q;
    assign remaining[j] = remaining_q;
  end

  tm_clock_gate u_gate_table (.clk(clk), .enable(load), .scan_en(scan_en), .gclk(table_clk));

  always_ff @(posedge table_clk) begin
    position_bank[0] <= queued_slice - 5'd1;
    position_bank[1] <= queued_slice;
    position_bank[2] <= queued_slice + 5'd1;
    partial <= queued_partial;
    partial_page <= queued_partial_page;
    partial_fill <= queued_partial_fill;
  end

  // Update walk and track state
  always_ff @(posedge clk) begin
    if (rst) begin
      queued_valid <= 1'b0;
      taking <= 1'b0;
      active <= 1'b0;
      active_slot <= 1'b0;
      warm <= 1'b0;
      start <= 1'b0;
      slot_owned <= '0;
      head_valid <= '0;
      follow_valid <= '0;
      ahead_valid <= '0;
    end else begin
      taking <= track_valid;
      warm <= load;
      start <= warm;
      if (load) begin
        queued_valid <= 1'b0;
      end else if (taking) begin
        queued_valid <= 1'b1;
      end
      for (int i = 0; i < 2; i++) begin
        if (slot_load[i]) begin
          slot_owned[i] <= 1'b1;
        end else if (exhausted && active_slot == 1'(i)) begin
          slot_owned[i] <= 1'b0;
        end
      end
      if (load) begin
        active <= 1'b1;
        active_slot <= queued_slot;
        head_valid <= '0;
        follow_valid <= queued_first_valid;
        ahead_valid <= queued_second_valid;
      end else begin
        if (exhausted) begin
          active <= 1'b0;
        end
        for (int j = 0; j < 3; j++) begin
          if (advance[j]) begin
            head_valid[j] <= follow_valid[j];
            if (follow_last[j]) begin
              follow_valid[j] <= ahead_valid[j];
              ahead_valid[j] <= |remaining[j];
            end
          end
        end
      end
    end
  end

  // Tag each granted read with its bank, address and slot
  assign grant_position = grant[2] ? 2'd2 : (grant[1] ? 2'd1 : 2'd0);
  assign tag_valid[0] = |grant;
  assign tag_slot[0] = active_slot;
  assign tag_bank[0] = position_bank[grant_position];
  assign tag_addr[0] = head_addr[grant_position];

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid[L:1] <= '0;
    end else begin
      tag_valid[L:1] <= tag_valid[L-1:0];
    end
  end

  always_ff @(posedge clk) begin
    tag_slot[L:1] <= tag_slot[L-1:0];
    tag_bank[L:1] <= tag_bank[L-1:0];
    tag_addr[L:1] <= tag_addr[L-1:0];
  end

  // Count reads in flight for each slot, up to the candidate register
  assign slot_issue[0] = tag_valid[0] & ~active_slot;
  assign slot_issue[1] = tag_valid[0] & active_slot;
  assign slot_retire[0] = s7_valid & ~s7_meta[27];
  assign slot_retire[1] = s7_valid & s7_meta[27];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (slot_issue[i] && !slot_retire[i]) begin
          slot_count[i] <= slot_count[i] + 4'd1;
        end else if (!slot_issue[i] && slot_retire[i]) begin
          slot_count[i] <= slot_count[i] - 4'd1;
        end
      end
    end
  end

  // Register the lane input, edge 5, with its variances decoded, and the ITS fields of its slot
  tm_clock_gate u_gate_in (.clk(clk), .enable(rd_valid), .scan_en(scan_en), .gclk(in_clk));

  always_ff @(posedge in_clk) begin
    in_params <= rd_data[69:0];
    in_index <= rd_data[REC_INDEX +: 13];
    in_bin <= rd_data[REC_BIN +: 3];
    in_bank <= rd_bank;
    its_params <= slot_data[tag_slot[L-1]][69:0];
    its_variance <= slot_data[tag_slot[L-1]][70 +: 100];
    its_bin_low <= slot_data[tag_slot[L-1]][180 +: 3];
    its_bin_high <= slot_data[tag_slot[L-1]][183 +: 3];
    for (int f = 0; f < 5; f++) begin
      in_variance[f] <= variance(rd_data[REC_VAR+8*f +: 8]);
    end
  end

  // Stage 1: residual magnitudes and summed variances
  tm_clock_gate u_gate_s1 (.clk(clk), .enable(in_valid), .scan_en(scan_en), .gclk(s1_clk));

  always_ff @(posedge s1_clk) begin
    for (int f = 0; f < 5; f++) begin
      logic [14:0] forward;
      logic [13:0] backward;
      forward = 15'(signed'(its_params[14*f +: 14])) - 15'(signed'(in_params[14*f +: 14]));
      backward = in_params[14*f +: 14] - its_params[14*f +: 14];
      if (forward[14]) begin
        s1_abs[f] <= backward;
      end else begin
        s1_abs[f] <= forward[13:0];
      end
      s1_sum[f] <= its_variance[f] + in_variance[f];
    end
    s1_meta[27] <= tag_slot[L];
    s1_meta[26:22] <= tag_bank[L];
    s1_meta[21:14] <= tag_addr[L];
    s1_meta[13:1] <= in_index;
    s1_meta[0] <= in_bin >= its_bin_low && in_bin <= its_bin_high;
  end

  // Stage 2: find the leading one of the variance sum and scale the residual by half the shift
  tm_clock_gate u_gate_s2 (.clk(clk), .enable(s1_valid), .scan_en(scan_en), .gclk(s2_clk));

  always_ff @(posedge s2_clk) begin
    for (int f = 0; f < 5; f++) begin
      logic [19:0] lead;
      logic [9:0] shift;
      logic [11:0] shifted;
      logic [3:0] mantissa;
      logic over;
      for (int b = 0; b < 20; b++) begin
        lead[b] = s1_sum[f][b] & ((s1_sum[f] >> (b + 1)) == 20'd0);
      end
      shifted = '0;
      mantissa = '0;
      over = 1'b0;
      for (int h = 0; h < 10; h++) begin
        shift[h] = lead[19-2*h] | lead[18-2*h];
        shifted = shifted | ({12{shift[h]}} & 12'(s1_abs[f][11:0] << h));
        over = over | (shift[h] & ((s1_abs[f][11:0] >> (12 - h)) != 12'd0));
      end
      for (int b = 0; b < 20; b++) begin
        mantissa = mantissa | ({4{lead[b]}} & 4'((s1_sum[f] << (19 - b)) >> 15));
      end
      s2_shifted[f] <= shifted;
      s2_odd[f] <= lead[18] | lead[16] | lead[14] | lead[12] | lead[10] | lead[8] | lead[6] | lead[4] | lead[2] | lead[0];
      s2_sat[f] <= (|s1_abs[f][13:12]) | ~(|lead) | over;
      s2_mantissa[f] <= mantissa;
    end
    s2_meta <= s1_meta;
  end

  // Stage 3: square in carry-save form, and the reciprocal of the mantissa
  tm_clock_gate u_gate_s3 (.clk(clk), .enable(s2_valid), .scan_en(scan_en), .gclk(s3_clk));

  always_ff @(posedge s3_clk) begin
    for (int f = 0; f < 5; f++) begin
      logic [1:0][36:0] reduced;
      reduced = reduce_rows(square_rows(s2_shifted[f]), 7);
      s3_square[f][0] <= reduced[0][23:0];
      s3_square[f][1] <= reduced[1][23:0];
      s3_odd[f] <= s2_odd[f];
      s3_sat[f] <= s2_sat[f];
      s3_reciprocal[f] <= reciprocal(s2_mantissa[f]);
    end
    s3_meta <= s2_meta;
  end

  // Stage 4: resolve the square
  tm_clock_gate u_gate_s4 (.clk(clk), .enable(s3_valid), .scan_en(scan_en), .gclk(s4_clk));

  always_ff @(posedge s4_clk) begin
    for (int f = 0; f < 5; f++) begin
      s4_square[f] <= s3_square[f][0] + s3_square[f][1];
      s4_odd[f] <= s3_odd[f];
      s4_sat[f] <= s3_sat[f];
      s4_reciprocal[f] <= s3_reciprocal[f];
    end
    s4_meta <= s3_meta;
  end

  // Stage 5: weight the square by the reciprocal, in carry-save form
  tm_clock_gate u_gate_s5 (.clk(clk), .enable(s4_valid), .scan_en(scan_en), .gclk(s5_clk));

  always_ff @(posedge s5_clk) begin
    for (int f = 0; f < 5; f++) begin
      logic [12:0][36:0] rows;
      for (int i = 0; i < 13; i++) begin
        rows[i] = {37{s4_reciprocal[f][i]}} & (37'(s4_square[f]) << i);
      end
      s5_product[f] <= reduce_rows(rows, 13);
      s5_odd[f] <= s4_odd[f];
      s5_sat[f] <= s4_sat[f];
    end
    s5_meta <= s4_meta;
  end

  // Stage 6: terms, limited to 16 bits; an odd shift doubles the square
  tm_clock_gate u_gate_s6 (.clk(clk), .enable(s5_valid), .scan_en(scan_en), .gclk(s6_clk));

  always_ff @(posedge s6_clk) begin
    for (int f = 0; f < 5; f++) begin
      logic [18:0] scaled;
      logic [36:0] product;
      product = s5_product[f][0] + s5_product[f][1];
      scaled = 19'(product >> (s5_odd[f] ? 18 : 19));
      if (s5_sat[f] || scaled[18:16] != 3'd0) begin
        s6_term[f] <= 16'hFFFF;
      end else begin
        s6_term[f] <= scaled[15:0];
      end
    end
    s6_meta <= s5_meta;
  end

  // Stage 7: sum of terms
  tm_clock_gate u_gate_s7 (.clk(clk), .enable(s6_valid), .scan_en(scan_en), .gclk(s7_clk));

  always_ff @(posedge s7_clk) begin
    s7_total <= 19'(s6_term[0]) + 19'(s6_term[1]) + 19'(s6_term[2]) + 19'(s6_term[3]) + 19'(s6_term[4]);
    s7_meta <= s6_meta;
  end

  // Stage 8: cut and candidate entry
  tm_clock_gate u_gate_out (.clk(clk), .enable(s7_valid), .scan_en(scan_en), .gclk(out_clk));

  always_ff @(posedge out_clk) begin
    logic [15:0] chi2;
    logic [9:0] its_index;
    its_index = slot_data[s7_meta[27]][170 +: 10];
    chi2 = (|s7_total[18:16]) ? 16'hFFFF : s7_total[15:0];
    cand_data <= {chi2, its_index, s7_meta[13:1], s7_meta[26:22], s7_meta[21:14], 12'd0};
  end

  // Advance stage valids
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      done_valid <= 1'b0;
      cand_valid <= 1'b0;
      busy_last <= 1'b0;
    end else begin
      in_valid <= rd_valid;
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      done_valid <= s7_valid;
      cand_valid <= s7_valid & s7_meta[0] & ~(|s7_total[18:16]) & (s7_total[15:0] < chi2_cut);
      busy_last <= busy_now;
    end
  end

  // Report status
  assign idle = ~active & ~queued_valid & (slot_count == '0) & ~done_valid & ~cand_valid;
  assign drained = (slot_count == '0) & ~(|grant) & ~cand_valid;
  assign busy_cycle = busy_last;
  assign stall_cycle = busy_last & ~(|grant);
  assign scored = done_valid;

  // Decode an 8-bit variance code
  function automatic logic [19:0] variance(input logic [7:0] code);
    if (code[7:4] == 4'd0) begin
      return {16'd0, code[3:0]};
    end
    return 20'({1'b1, code[3:0]}) << (code[7:4] - 4'd1);
  endfunction

  // Place the partial products of a square in seven rows, cross terms doubled
  function automatic logic [12:0][36:0] square_rows(input logic [11:0] value);
    logic [12:0][36:0] rows;
    int height [24];
    rows = '0;
    for (int w = 0; w < 24; w++) begin
      height[w] = 0;
    end
    for (int i = 0; i < 12; i++) begin
      rows[height[2*i]][2*i] = value[i];
      height[2*i] = height[2*i] + 1;
      for (int j = i + 1; j < 12; j++) begin
        rows[height[i+j+1]][i+j+1] = value[i] & value[j];
        height[i+j+1] = height[i+j+1] + 1;
      end
    end
    return rows;
  endfunction

  // Reduce rows to a sum and a carry word with full adders
  function automatic logic [1:0][36:0] reduce_rows(input logic [12:0][36:0] rows_in, input int count_in);
    logic [12:0][36:0] rows;
    logic [12:0][36:0] reduced;
    int count;
    int kept;
    rows = rows_in;
    count = count_in;
    for (int level = 0; level < 6; level++) begin
      if (count > 2) begin
        reduced = '0;
        kept = 0;
        for (int g = 0; g < 4; g++) begin
          if (3 * g + 2 < count) begin
            reduced[kept] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
            reduced[kept+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
            kept = kept + 2;
          end
        end
        for (int r = 0; r < 13; r++) begin
          if (r >= 3 * (count / 3) && r < count) begin
            reduced[kept] = rows[r];
            kept = kept + 1;
          end
        end
        rows = reduced;
        count = kept;
      end
    end
    return {rows[1], rows[0]};
  endfunction

  // Look up 65536 // (16 + m)
  function automatic logic [12:0] reciprocal(input logic [3:0] mantissa);
    case (mantissa)
      4'd0: return 13'd4096;
      4'd1: return 13'd3855;
      4'd2: return 13'd3640;
      4'd3: return 13'd3449;
      4'd4: return 13'd3276;
      4'd5: return 13'd3120;
      4'd6: return 13'd2978;
      4'd7: return 13'd2849;
      4'd8: return 13'd2730;
      4'd9: return 13'd2621;
      4'd10: return 13'd2520;
      4'd11: return 13'd2427;
      4'd12: return 13'd2340;
      4'd13: return 13'd2259;
      4'd14: return 13'd2184;
      default: return 13'd2114;
    endcase
  endfunction

`ifndef SYNTHESIS
  // Check the bank latency and the bank of every read
  if (XBAR_LATENCY < 5 || XBAR_LATENCY > 7) begin : g_latency_bound
    $error("crossbar latency %0d is outside 5 to 7 cycles", XBAR_LATENCY);
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      in_valid_check : assert (in_valid == tag_valid[L])
        else $error("lane %0d: read data valid %0b, expected %0b after %0d cycles", LANE, in_valid, tag_valid[L], L);
      if (in_valid && tag_valid[L]) begin
        in_bank_check : assert (in_bank == tag_bank[L])
          else $error("lane %0d: read returned from bank %0d, asked bank %0d", LANE, in_bank, tag_bank[L]);
      end
    end
  end
`endif

endmodule
