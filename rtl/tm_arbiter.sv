// Arbiter and match stream

module tm_arbiter #(
  parameter int LANES = 5
) (
  input  logic clk,
  input  logic rst,
  input  logic rst_port,
  input  logic scan_en,

  input  logic pass_done,
  input  logic scoring_done,
  input  logic scoring_copy,
  input  logic [7:0] seg_number,
  input  logic [31:0] its_index_drops,
  input  logic [31:0] tpc_index_drops,
  input  logic [31:0] tpc_slice_drops,
  input  logic [31:0] scoring_passes,

  output logic pass_arbitrated,
  output logic segment_released,

  input  logic its_check_valid,
  input  logic [9:0] its_check_index,
  output logic its_check_used,

  output logic sort_start,
  input  logic [LANES-1:0] head_valid,
  input  logic [LANES-1:0][63:0] head_data,
  input  logic [LANES-1:0] sort_done,
  output logic [LANES-1:0] head_pop,

  output logic used_req,
  output logic used_we,
  output logic used_copy,
  output logic [7:0] used_addr,
  output logic [31:0] used_wdata,
  input  logic [31:0] used_rdata,

  output logic match_tvalid,
  input  logic match_tready,
  output logic [63:0] match_tdata,
  output logic match_tlast,

  output logic arb_busy,
  output logic [31:0] matches_sent,
  output logic [31:0] segments_done
);

  localparam int KEY_BITS = 39;
  localparam int ENTRY_BITS = 52;

  typedef enum logic [3:0] {
    RESET_HOLD,
    RESET_TRAILER,
    RESET_WAIT,
    IDLE,
    CLEAR,
    SETTLE,
    PICK,
    USED_READ,
    USED_WAIT,
    DECIDE,
    TRAILER_FIELDS,
    TRAILER_SUM,
    TRAILER_PUSH,
    TRAILER_WAIT
  } state_t;

  state_t state;

  logic [7:0] clear_addr;
  logic clear_last;
  logic settle_last;
  logic arb_begin;
  logic first_arbitration;
  logic several;
  logic last_arbitration;

  wire [LANES-1:0][LANES-1:0] order;
  logic [LANES-1:0] present;
  logic heads_ready;
  logic heads_finished;
  logic [LANES-1:0] winner;
  logic [ENTRY_BITS-1:0] winner_entry;
  logic pick_now;

  logic [ENTRY_BITS-1:0] pair;
  logic pair_gclk;
  logic [9:0] pair_its;
  logic [4:0] pair_bank;
  logic [7:0] pair_address;

  logic [31:0] used_word;
  logic used_word_gclk;
  logic its_used_bit;
  logic tpc_used_bit;
  wire [1023:0] its_used;
  logic its_clear;
  logic accept;
  logic discard;

  logic [10:0] match_count;
  logic match_count_gclk;
  logic [10:0] matches_last;
  logic matches_gclk;
  logic segment_end;
  logic segments_gclk;

  logic [7:0] trailer_segment;
  logic [9:0] trailer_its_drops;
  logic [13:0] trailer_tpc_drops;
  logic [13:0] trailer_tpc_slice;
  logic [13:0] trailer_passes;
  logic trailer_gclk;
  logic tpc_drops_gclk;
  logic [14:0] tpc_drop_sum;

  logic push;
  logic [62:0] push_data;
  logic out_space;
  logic out_empty;

  // Sequence the arbitration
  assign clear_last = clear_addr == 8'hFF;
  assign settle_last = clear_addr == 8'd3;
  assign arb_begin = (state == IDLE) & (pass_done | scoring_done);
  assign pick_now = (state == PICK) & heads_ready & ~heads_finished;
  assign accept = (state == DECIDE) & ~its_used_bit & ~tpc_used_bit & out_space;
  assign discard = (state == DECIDE) & (its_used_bit | tpc_used_bit);
  assign segment_end = (state == TRAILER_WAIT) & out_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= RESET_HOLD;
      arb_busy <= 1'b1;
      sort_start <= 1'b0;
      first_arbitration <= 1'b1;
      several <= 1'b0;
      last_arbitration <= 1'b0;
      pass_arbitrated <= 1'b0;
      segment_released <= 1'b0;
    end else begin
      sort_start <= 1'b0;
      pass_arbitrated <= 1'b0;
      segment_released <= 1'b0;
      case (state)
        RESET_HOLD: begin
          state <= RESET_TRAILER;
        end
        RESET_TRAILER: begin
          if (out_space) begin
            state <= RESET_WAIT;
          end
        end
        RESET_WAIT: begin
          if (out_empty) begin
            state <= IDLE;
            arb_busy <= 1'b0;
          end
        end
        IDLE: begin
          if (arb_begin) begin
            state <= first_arbitration ? CLEAR : SETTLE;
            arb_busy <= 1'b1;
            sort_start <= 1'b1;
            first_arbitration <= 1'b0;
            several <= several | pass_done;
            last_arbitration <= scoring_done;
          end
        end
        CLEAR: begin
          if (clear_last) begin
            state <= PICK;
          end
        end
        SETTLE: begin
          if (settle_last) begin
            state <= PICK;
          end
        end
        PICK: begin
          if (heads_ready & heads_finished & ~last_arbitration) begin
            state <= IDLE;
            pass_arbitrated <= 1'b1;
          end else if (heads_ready & heads_finished) begin
            state <= TRAILER_FIELDS;
          end else if (heads_ready) begin
            state <= USED_READ;
          end
        end
        USED_READ: begin
          state <= USED_WAIT;
        end
        USED_WAIT: begin
          state <= DECIDE;
        end
        DECIDE: begin
          if (accept | discard) begin
            state <= PICK;
          end
        end
        TRAILER_FIELDS: begin
          state <= TRAILER_SUM;
        end
        TRAILER_SUM: begin
          state <= TRAILER_PUSH;
        end
        TRAILER_PUSH: begin
          if (out_space) begin
            state <= TRAILER_WAIT;
          end
        end
        TRAILER_WAIT: begin
          if (out_empty) begin
            state <= IDLE;
            arb_busy <= 1'b0;
            first_arbitration <= 1'b1;
            several <= 1'b0;
            segment_released <= several;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Step through the directory words during the clear, and wait for the sorters to restart
  always_ff @(posedge clk) begin
    if ((state == CLEAR) | (state == SETTLE)) begin
      clear_addr <= clear_addr + 8'd1;
    end else begin
      clear_addr <= 8'd0;
    end
  end

  // Order the heads one cycle ahead of the pick, which is safe because heads
  // change only on a pop or when an empty head fills
  for (genvar i = 0; i < LANES; i++) begin : g_order_row
    for (genvar j = 0; j < LANES; j++) begin : g_order
      if (i < j) begin : g_compare
        logic lower;

        always_ff @(posedge clk) begin
          lower <= head_data[i][63 -: KEY_BITS] < head_data[j][63 -: KEY_BITS];
        end

        assign order[i][j] = lower;
      end else begin : g_none
        assign order[i][j] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    present <= head_valid;
    heads_ready <= &(head_valid | sort_done);
    heads_finished <= &sort_done;
  end

  // Select the smallest present head
  always_comb begin
    winner_entry = '0;
    for (int i = 0; i < LANES; i++) begin
      winner[i] = present[i];
      for (int j = 0; j < LANES; j++) begin
        if (j < i) begin
          winner[i] = winner[i] & (~present[j] | ~order[j][i]);
        end else if (j > i) begin
          winner[i] = winner[i] & (~present[j] | order[i][j]);
        end
      end
      winner_entry = winner_entry | ({ENTRY_BITS{winner[i]}} & head_data[i][63:12]);
    end
  end

  assign head_pop = pick_now ? winner : '0;

  tm_clock_gate u_cg_pair (
    .clk(clk),
    .enable(pick_now),
    .scan_en(scan_en),
    .gclk(pair_gclk)
  );

  always_ff @(posedge pair_gclk) begin
    pair <= winner_entry;
  end

  assign pair_its = pair[35:26];
  assign pair_bank = pair[12:8];
  assign pair_address = pair[7:0];

  // Look up both used flags
  tm_clock_gate u_cg_used_word (
    .clk(clk),
    .enable(state == USED_WAIT),
    .scan_en(scan_en),
    .gclk(used_word_gclk)
  );

  always_ff @(posedge used_word_gclk) begin
    used_word <= used_rdata;
  end

  always_ff @(posedge clk) begin
    if (state == USED_READ) begin
      its_used_bit <= its_used[pair_its];
    end
  end

  assign tpc_used_bit = used_word[pair_bank];

  // Drive the used port: clear, read, then write the word back in every
  // DECIDE cycle, with the pair's bit added once it is accepted. The write
  // does not wait for the decision, so the port stays off the late path.
  always_comb begin
    used_req = 1'b0;
    used_we = 1'b0;
    used_addr = pair_address;
    used_wdata = used_word | ({32{accept}} & (32'd1 << pair_bank));
    if (state == CLEAR) begin
      used_req = 1'b1;
      used_we = 1'b1;
      used_addr = clear_addr;
      used_wdata = '0;
    end else if (state == USED_READ) begin
      used_req = 1'b1;
    end else if (state == DECIDE) begin
      used_req = 1'b1;
      used_we = 1'b1;
    end
  end

  // The segment's own copy is free once its only pass ends; a later pass still reads it
  assign used_copy = several ? ~scoring_copy : scoring_copy;

  // ITS used flags, cleared when the first arbitration of a segment starts and kept over its passes
  assign its_clear = arb_begin & first_arbitration;

  for (genvar g = 0; g < 32; g++) begin : g_its_used
    logic group_set;
    logic group_gclk;
    logic [31:0] flags;

    assign group_set = accept & (pair_its[9:5] == g);

    tm_clock_gate u_cg_its_used (
      .clk(clk),
      .enable(its_clear | group_set),
      .scan_en(scan_en),
      .gclk(group_gclk)
    );

    always_ff @(posedge group_gclk) begin
      if (its_clear) begin
        flags <= '0;
      end else begin
        flags[pair_its[4:0]] <= 1'b1;
      end
    end

    assign its_used[32*g +: 32] = flags;
  end

  // Look up the used flag of one ITS track in two registered steps, a group word and then its bit
  logic [31:0] check_group;
  logic [4:0] check_bit;
  logic check_gclk;

  tm_clock_gate u_cg_check (
    .clk(clk),
    .enable(its_check_valid),
    .scan_en(scan_en),
    .gclk(check_gclk)
  );

  always_ff @(posedge check_gclk) begin
    check_group <= its_used[32*its_check_index[9:5] +: 32];
    check_bit <= its_check_index[4:0];
  end

  always_ff @(posedge clk) begin
    its_check_used <= check_group[check_bit];
  end

  // Count matches of the segment
  tm_clock_gate u_cg_match_count (
    .clk(clk),
    .enable(its_clear | accept),
    .scan_en(scan_en),
    .gclk(match_count_gclk)
  );

  always_ff @(posedge match_count_gclk) begin
    if (its_clear) begin
      match_count <= '0;
    end else begin
      match_count <= match_count + 11'd1;
    end
  end

  // Take the trailer counters, each limited to its field, then add the two
  // TPC drop counts in a cycle of their own
  tm_clock_gate u_cg_trailer (
    .clk(clk),
    .enable(state == TRAILER_FIELDS),
    .scan_en(scan_en),
    .gclk(trailer_gclk)
  );

  always_ff @(posedge trailer_gclk) begin
    trailer_segment <= seg_number;
    trailer_its_drops <= (|its_index_drops[31:10]) ? 10'h3FF : its_index_drops[9:0];
    trailer_tpc_slice <= (|tpc_slice_drops[31:14]) ? 14'h3FFF : tpc_slice_drops[13:0];
    trailer_passes <= (|scoring_passes[31:14]) ? 14'h3FFF : scoring_passes[13:0];
  end

  assign tpc_drop_sum = {1'b0, trailer_tpc_drops} + {1'b0, trailer_tpc_slice};

  tm_clock_gate u_cg_tpc_drops (
    .clk(clk),
    .enable((state == TRAILER_FIELDS) | (state == TRAILER_SUM)),
    .scan_en(scan_en),
    .gclk(tpc_drops_gclk)
  );

  always_ff @(posedge tpc_drops_gclk) begin
    if (state == TRAILER_FIELDS) begin
      trailer_tpc_drops <= (|tpc_index_drops[31:14]) ? 14'h3FFF : tpc_index_drops[13:0];
    end else begin
      trailer_tpc_drops <= tpc_drop_sum[14] ? 14'h3FFF : tpc_drop_sum[13:0];
    end
  end

  // Form the beat: match, trailer or reset trailer. RESET_HOLD keeps the reset
  // trailer back until rst, which outlasts rst_port by one cycle, has ended.
  always_comb begin
    push = 1'b0;
    push_data = '0;
    if (state == RESET_TRAILER) begin
      push = out_space;
      push_data[62] = 1'b1;
      push_data[61] = 1'b1;
    end else if (state == TRAILER_PUSH) begin
      push = out_space;
      push_data[62] = 1'b1;
      push_data[60:53] = trailer_segment;
      push_data[52:42] = match_count;
      push_data[41:32] = trailer_its_drops;
      push_data[31:18] = trailer_tpc_drops;
      push_data[17:4] = trailer_passes;
    end else begin
      push = accept;
      push_data[47:32] = pair[51:36];
      push_data[28:16] = pair[25:13];
      push_data[9:0] = pair_its;
    end
  end

  tm_match_out u_out (
    .clk(clk),
    .rst_port(rst_port),
    .scan_en(scan_en),
    .push(push),
    .push_data(push_data),
    .space(out_space),
    .empty(out_empty),
    .m_tvalid(match_tvalid),
    .m_tready(match_tready),
    .m_tdata(match_tdata),
    .m_tlast(match_tlast)
  );

  // Counters for the register map
  tm_clock_gate u_cg_matches (
    .clk(clk),
    .enable(segment_end | rst),
    .scan_en(scan_en),
    .gclk(matches_gclk)
  );

  always_ff @(posedge matches_gclk) begin
    if (rst) begin
      matches_last <= '0;
    end else begin
      matches_last <= match_count;
    end
  end

  tm_clock_gate u_cg_segments (
    .clk(clk),
    .enable(segment_end | rst),
    .scan_en(scan_en),
    .gclk(segments_gclk)
  );

  always_ff @(posedge segments_gclk) begin
    if (rst) begin
      segments_done <= '0;
    end else if (~&segments_done) begin
      segments_done <= segments_done + 32'd1;
    end
  end

  assign matches_sent = {21'd0, matches_last};

endmodule
