// Candidate sorter

module tm_cand_sorter (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic pass_begin,
  input  logic floor_valid,
  input  logic [38:0] floor,
  input  logic [38:0] bound,

  input  logic cand_valid,
  input  logic [63:0] cand_data,
  input  logic lane_drained,
  output logic hold,
  output logic idle,
  output logic compacted,
  output logic [38:0] limit,

  input  logic arb_start,
  output logic head_valid,
  output logic [63:0] head_data,
  input  logic head_pop,
  output logic done
);

  localparam int SLOTS = 8;
  localparam int ENTRY_BITS = 52;
  localparam int KEY_BITS = 39;
  localparam int COMPACT_AT = 240;
  localparam int KEEP = 128;
  localparam int SELECT_SWEEPS = KEEP / SLOTS;

  typedef enum logic [2:0] {
    COLLECT,
    DRAIN,
    SELECT,
    COPY,
    ARBITRATE
  } mode_t;

  mode_t mode;
  logic selecting;
  logic copying;
  logic arbitrating;
  logic [3:0] select_count;

  logic write_valid;
  logic [ENTRY_BITS-1:0] write_entry;
  logic write_entry_gclk;
  logic [KEY_BITS-1:0] cand_key;
  logic in_range;
  logic [8:0] write_count;
  logic write_count_en;
  logic write_count_gclk;
  logic compact_now;
  logic select_begin;
  logic copy_begin;
  logic copy_end;

  logic sweeping;
  logic sweep_begin;
  logic sweep_end;
  logic more_sweeps;
  logic finished;
  logic [8:0] read_index;
  logic read_now;
  logic read_issued;
  logic read_index_gclk;
  logic [63:0] store_rdata;
  logic store_write;
  logic [7:0] store_addr;

  logic entry_valid;
  logic [ENTRY_BITS-1:0] entry;
  logic entry_gclk;
  logic [KEY_BITS-1:0] entry_key;
  logic eligible;

  logic copy_phase;
  logic keep_valid;
  logic [8:0] copy_count;
  logic copy_count_gclk;

  logic threshold_valid;
  logic [KEY_BITS-1:0] threshold;
  logic [KEY_BITS-1:0] threshold_next;
  logic threshold_load;
  logic threshold_gclk;

  logic cutoff_valid;
  logic [KEY_BITS-1:0] cutoff;
  logic cutoff_en;
  logic cutoff_gclk;

  logic limit_load;
  logic limit_gclk;

  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_ready;
  logic [ENTRY_BITS-1:0] slot [SLOTS];
  logic [SLOTS:0] slot_less;
  logic [SLOTS-1:0] slot_last;
  logic slots_full;
  logic pop_now;
  logic [ENTRY_BITS-1:0] overflow;

  assign selecting = (mode == SELECT);
  assign copying = (mode == COPY);
  assign arbitrating = (mode == ARBITRATE);

  // Filter candidates to the pass interval, one cycle before the store
  assign cand_key = cand_data[63 -: KEY_BITS];
  assign in_range = (~floor_valid | (cand_key > floor)) & (cand_key <= limit);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= cand_valid & in_range;
    end
  end

  tm_clock_gate u_cg_write_entry (
    .clk(clk),
    .enable(cand_valid),
    .scan_en(scan_en),
    .gclk(write_entry_gclk)
  );

  always_ff @(posedge write_entry_gclk) begin
    write_entry <= cand_data[63:12];
  end

  // Count stored entries; a compaction leaves exactly the kept ones
  assign compact_now = write_valid & (write_count == 9'(COMPACT_AT - 1));
  assign write_count_en = write_valid | pass_begin | copy_end;

  tm_clock_gate u_cg_write_count (
    .clk(clk),
    .enable(write_count_en | rst),
    .scan_en(scan_en),
    .gclk(write_count_gclk)
  );

  always_ff @(posedge write_count_gclk) begin
    if (rst) begin
      write_count <= '0;
    end else if (pass_begin) begin
      write_count <= '0;
    end else if (copy_end) begin
      write_count <= copy_count;
    end else begin
      write_count <= write_count + 9'd1;
    end
  end

  // Share the store port: lane writes, sweep reads on even copy cycles, copy writes on odd ones
  assign read_now = sweeping & (read_index != write_count) & ~(copying & copy_phase);
  assign store_write = write_valid | keep_valid;

  always_comb begin
    if (write_valid) begin
      store_addr = write_count[7:0];
    end else if (keep_valid) begin
      store_addr = copy_count[7:0];
    end else begin
      store_addr = read_index[7:0];
    end
  end

  tm_sram_256x64 u_store (
    .clk(clk),
    .scan_en(scan_en),
    .ce(store_write | read_now),
    .we(store_write),
    .addr(store_addr),
    .wdata({write_valid ? write_entry : entry, 12'h000}),
    .rdata(store_rdata)
  );

  // Sequence compaction and arbitration
  assign sweep_end = sweeping & (read_index == write_count) & ~read_issued & ~entry_valid & ~keep_valid;
  assign select_begin = (mode == DRAIN) & lane_drained & ~write_valid;
  assign copy_begin = selecting & sweep_end & (select_count == 4'(SELECT_SWEEPS - 1));
  assign copy_end = copying & sweep_end;
  assign slots_full = slot_valid[SLOTS-1];
  assign sweep_begin = select_begin | (selecting & sweep_end) | arb_start
                     | (arbitrating & more_sweeps & ~sweeping & ~slots_full);

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= COLLECT;
      hold <= 1'b0;
      compacted <= 1'b0;
      select_count <= '0;
    end else if (pass_begin) begin
      mode <= COLLECT;
      hold <= 1'b0;
      compacted <= 1'b0;
    end else if (arb_start) begin
      mode <= ARBITRATE;
    end else begin
      if (compact_now) begin
        mode <= DRAIN;
        hold <= 1'b1;
      end
      if (select_begin) begin
        mode <= SELECT;
        select_count <= '0;
      end
      if (selecting & sweep_end) begin
        select_count <= select_count + 4'd1;
      end
      if (copy_begin) begin
        mode <= COPY;
      end
      if (copy_end) begin
        mode <= COLLECT;
        hold <= 1'b0;
        compacted <= 1'b1;
      end
    end
  end

  tm_clock_gate u_cg_read_index (
    .clk(clk),
    .enable(sweep_begin | read_now),
    .scan_en(scan_en),
    .gclk(read_index_gclk)
  );

  always_ff @(posedge read_index_gclk) begin
    if (sweep_begin) begin
      read_index <= '0;
    end else begin
      read_index <= read_index + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass_begin) begin
      sweeping <= 1'b0;
      more_sweeps <= 1'b0;
      finished <= 1'b0;
      read_issued <= 1'b0;
      entry_valid <= 1'b0;
      keep_valid <= 1'b0;
      copy_phase <= 1'b0;
      threshold_valid <= 1'b0;
      cutoff_valid <= 1'b0;
    end else begin
      read_issued <= read_now;
      entry_valid <= read_issued;
      keep_valid <= copying & entry_valid & (entry_key <= limit);
      copy_phase <= copying & ~copy_begin & ~copy_phase;
      if (sweep_begin) begin
        sweeping <= 1'b1;
        more_sweeps <= 1'b0;
        cutoff_valid <= 1'b0;
      end else if (sweep_end) begin
        sweeping <= 1'b0;
        more_sweeps <= cutoff_valid;
        finished <= arbitrating & ~cutoff_valid;
      end else if (cutoff_en) begin
        cutoff_valid <= 1'b1;
      end
      if (select_begin) begin
        threshold_valid <= 1'b0;
      end else if (arb_start) begin
        threshold_valid <= floor_valid;
        finished <= 1'b0;
      end else if (threshold_load) begin
        threshold_valid <= 1'b1;
      end
    end
  end

  // Register the read data
  tm_clock_gate u_cg_entry (
    .clk(clk),
    .enable(read_issued),
    .scan_en(scan_en),
    .gclk(entry_gclk)
  );

  always_ff @(posedge entry_gclk) begin
    entry <= store_rdata[63:12];
  end

  // Rank an entry above the threshold, below every key this sweep has dropped, and within the bound
  assign entry_key = entry[ENTRY_BITS-1 -: KEY_BITS];
  assign eligible = entry_valid & ~copying
                  & (~threshold_valid | (entry_key > threshold))
                  & (~cutoff_valid | (entry_key < cutoff))
                  & (~arbitrating | (entry_key <= bound));

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot_compare
    assign slot_less[i] = ~slot_valid[i] | (entry_key < slot[i][ENTRY_BITS-1 -: KEY_BITS]);
  end

  assign slot_less[SLOTS] = 1'b1;

  // Keep the smallest key that falls off the end
  assign overflow = slot_less[SLOTS-1] ? slot[SLOTS-1] : entry;
  assign cutoff_en = eligible & slots_full & ~pop_now;

  tm_clock_gate u_cg_cutoff (
    .clk(clk),
    .enable(cutoff_en),
    .scan_en(scan_en),
    .gclk(cutoff_gclk)
  );

  always_ff @(posedge cutoff_gclk) begin
    cutoff <= overflow[ENTRY_BITS-1 -: KEY_BITS];
  end

  // Insert and pop in one step. Ready entries lie below the threshold, so an
  // insert always lands behind them and a pop always takes a ready entry.
  assign pop_now = head_pop & slot_ready[0];

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic [ENTRY_BITS-1:0] value;
    logic [ENTRY_BITS-1:0] here;
    logic [ENTRY_BITS-1:0] above;
    logic [ENTRY_BITS-1:0] value_next;
    logic value_en;
    logic value_gclk;

    // Slot i after an insert, and slot i + 1 after an insert
    if (i == 0) begin : g_first
      assign here = slot_less[i] ? entry : slot[i];
    end else begin : g_next
      assign here = slot_less[i-1] ? slot[i-1] : (slot_less[i] ? entry : slot[i]);
    end

    if (i == SLOTS - 1) begin : g_last
      assign above = overflow;
    end else begin : g_inner
      assign above = slot_less[i] ? slot[i] : (slot_less[i+1] ? entry : slot[i+1]);
    end

    always_comb begin
      if (pop_now) begin
        value_next = eligible ? above : slot[(i + 1) % SLOTS];
      end else begin
        value_next = here;
      end
    end

    assign value_en = pop_now | (eligible & slot_less[i]);

    tm_clock_gate u_cg_slot (
      .clk(clk),
      .enable(value_en),
      .scan_en(scan_en),
      .gclk(value_gclk)
    );

    always_ff @(posedge value_gclk) begin
      value <= value_next;
    end

    assign slot[i] = value;
  end

  // Slot flags: valid entries form a prefix, ready entries a prefix of those
  always_ff @(posedge clk) begin
    if (rst | pass_begin | arb_start) begin
      slot_valid <= '0;
      slot_ready <= '0;
    end else if (selecting & sweep_end) begin
      slot_valid <= '0;
    end else begin
      if (eligible & ~pop_now) begin
        slot_valid <= {slot_valid[SLOTS-2:0], 1'b1};
      end else if (pop_now & ~eligible) begin
        slot_valid <= {1'b0, slot_valid[SLOTS-1:1]};
      end
      if (arbitrating & sweep_end) begin
        slot_ready <= pop_now ? {1'b0, slot_valid[SLOTS-1:1]} : slot_valid;
      end else if (pop_now) begin
        slot_ready <= {1'b0, slot_ready[SLOTS-1:1]};
      end
    end
  end

  // The next threshold is the largest key taken in this sweep
  assign slot_last = slot_valid & ~{1'b0, slot_valid[SLOTS-1:1]};

  always_comb begin
    threshold_next = '0;
    for (int i = 0; i < SLOTS; i++) begin
      threshold_next = threshold_next | ({KEY_BITS{slot_last[i]}} & slot[i][ENTRY_BITS-1 -: KEY_BITS]);
    end
  end

  assign threshold_load = sweep_end & (|(slot_valid & ~slot_ready));

  tm_clock_gate u_cg_threshold (
    .clk(clk),
    .enable(threshold_load | arb_start),
    .scan_en(scan_en),
    .gclk(threshold_gclk)
  );

  always_ff @(posedge threshold_gclk) begin
    if (arb_start) begin
      threshold <= floor;
    end else begin
      threshold <= threshold_next;
    end
  end

  // The ceiling is the largest key after the last selection sweep
  assign limit_load = copy_begin;

  tm_clock_gate u_cg_limit (
    .clk(clk),
    .enable(limit_load | pass_begin | rst),
    .scan_en(scan_en),
    .gclk(limit_gclk)
  );

  always_ff @(posedge limit_gclk) begin
    if (rst | pass_begin) begin
      limit <= '1;
    end else begin
      limit <= threshold_next;
    end
  end

  // Copy the kept entries to the bottom of the store
  tm_clock_gate u_cg_copy_count (
    .clk(clk),
    .enable(copy_begin | keep_valid),
    .scan_en(scan_en),
    .gclk(copy_count_gclk)
  );

  always_ff @(posedge copy_count_gclk) begin
    if (copy_begin) begin
      copy_count <= '0;
    end else begin
      copy_count <= copy_count + 9'd1;
    end
  end

  // Head of the slots
  assign head_valid = slot_ready[0];
  assign head_data = {slot[0], 12'h000};
  assign done = finished & ~slot_ready[0];
  assign idle = ~hold & ~write_valid;

`ifndef SYNTHESIS
  // Check that the spare entries take every candidate in flight, and that a compaction keeps exactly 128
  always_ff @(posedge clk) begin
    if (!rst) begin
      store_overflow_check : assert (!(write_valid && write_count[8]))
        else $error("candidate store overflow");
      write_mode_check : assert (!write_valid || mode == COLLECT || mode == DRAIN)
        else $error("candidate written during a sweep, mode %0d", mode);
      if (copy_end) begin
        kept_check : assert (copy_count == 9'(KEEP))
          else $error("compaction kept %0d entries", copy_count);
      end
    end
  end
`endif

endmodule
