// Binning unit

module tm_binning
  import tm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic ingest_open,
  input  logic ingest_parity,

  // Record bits that are always 0 are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic its_rec_valid,
  input  logic [127:0] its_rec,
  input  logic tpc_rec_valid,
  input  logic [127:0] tpc_rec,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0] tpc_rec_slice,

  output logic tpc_throttle,
  output logic idle,
  output logic tpc_written,
  output logic tpc_slice_drop,

  output logic bank_wr_valid,
  output logic [4:0] bank_wr_bank,
  output logic [7:0] bank_wr_addr,
  output logic [127:0] bank_wr_data,
  input  logic bank_wr_busy,

  input  logic its_rd_req,
  input  logic [9:0] its_rd_index,
  output logic its_rd_valid,
  output logic [127:0] its_rd_data,

  input  logic dir_rd_req,
  input  logic dir_rd_copy,
  input  logic [7:0] dir_rd_addr,
  output logic dir_rd_valid,
  output logic [31:0] dir_rd_data,

  input  logic [4:0] dsp_slice,
  output logic [5:0] dsp_next_free,
  output logic [7:0][4:0] dsp_open_page,
  output logic [7:0][3:0] dsp_open_fill,
  output logic [7:0] dsp_open_valid,

  input  logic used_req,
  input  logic used_we,
  input  logic used_copy,
  input  logic [7:0] used_addr,
  input  logic [31:0] used_wdata,
  output logic [31:0] used_rdata
);

  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  // Records that can be on their way to the queue: the pop, seven propagator stages, the decide stage
  localparam int IN_FLIGHT = 9;

  typedef struct packed {
    logic [7:0] written;
    logic [5:0] next_free;
    logic [7:0][4:0] page;
    logic [7:0][3:0] fill;
  } slice_row_t;

  logic its_write_valid;
  logic its_write_gclk;
  logic [1:0] its_write_macro;
  logic [7:0] its_write_addr;
  logic [2:0] its_write_bin;
  logic [9:0] its_write_index;
  logic [REC_INDEX-1:0] its_write_fields;
  logic [127:0] its_write_data;

  // Register the record next to the macros
  tm_clock_gate u_cg_its_write (
    .clk(clk),
    .enable(its_rec_valid),
    .scan_en(scan_en),
    .gclk(its_write_gclk)
  );

  always_ff @(posedge its_write_gclk) begin
    its_write_bin <= its_rec[REC_BIN +: 3];
    its_write_index <= its_rec[REC_INDEX +: 10];
    its_write_fields <= its_rec[REC_INDEX-1:0];
  end

  // Fill in the bits that are 0 in every ITS record
  assign its_write_data = {2'b00, its_write_bin, 3'b000, its_write_index, its_write_fields};
  assign its_write_macro = its_write_index[9:8];
  assign its_write_addr = its_write_index[7:0];

  logic its_read_valid;
  logic its_read_pending;
  logic its_read_gclk;
  logic [9:0] its_read_index;
  logic [1:0] its_read_macro;
  logic [3:0][127:0] its_store_data;

  // Register the dispatcher's read next to the macros
  tm_clock_gate u_cg_its_read (
    .clk(clk),
    .enable(its_rd_req),
    .scan_en(scan_en),
    .gclk(its_read_gclk)
  );

  always_ff @(posedge its_read_gclk) begin
    its_read_index <= its_rd_index;
  end

  // Track the write and the read through the macro cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      its_write_valid <= 1'b0;
      its_read_valid <= 1'b0;
      its_read_pending <= 1'b0;
      its_rd_valid <= 1'b0;
    end else begin
      its_write_valid <= its_rec_valid;
      its_read_valid <= its_rd_req;
      its_read_pending <= its_read_valid;
      its_rd_valid <= its_read_pending;
    end
  end

  always_ff @(posedge clk) begin
    its_read_macro <= its_read_index[9:8];
  end

  // Write in ingest and read in scoring, which never overlap
  for (genvar i = 0; i < 4; i++) begin : g_its
    logic chip_enable;

    assign chip_enable = (its_write_valid && (its_write_macro == 2'(i)))
                         || (its_read_valid && (its_read_index[9:8] == 2'(i)));

    tm_sram_256x128 u_its_store (
      .clk(clk),
      .scan_en(scan_en),
      .ce(chip_enable),
      .we(its_write_valid),
      .addr(its_write_valid ? its_write_addr : its_read_index[7:0]),
      .wdata(its_write_data),
      .rdata(its_store_data[i])
    );
  end

  // Return the read data from a register
  logic its_data_gclk;

  tm_clock_gate u_cg_its_data (
    .clk(clk),
    .enable(its_read_pending),
    .scan_en(scan_en),
    .gclk(its_data_gclk)
  );

  always_ff @(posedge its_data_gclk) begin
    its_rd_data <= its_store_data[its_read_macro];
  end

  slice_row_t rows [NUM_BANKS];

  // Stage A: the row of the incoming record's slice, with the decide stage forwarded
  logic [4:0] slice_in;
  slice_row_t row_in;

  logic decide_valid;
  logic [125:0] decide_record;
  logic [4:0] decide_slice;
  logic [2:0] decide_bin;
  slice_row_t decide_row;
  slice_row_t decide_next;
  logic decide_drop;

  assign slice_in = tpc_rec_slice;

  // Share the row read with the dispatcher's view, since records arrive only in ingest and the
  // dispatcher reads only in scoring
  logic [4:0] slice_read;
  slice_row_t row_read;

  assign slice_read = tpc_rec_valid ? slice_in : dsp_slice;
  assign row_read = rows[slice_read];

  always_comb begin
    if (decide_valid && (decide_slice == slice_in)) begin
      row_in = decide_next;
    end else begin
      row_in = row_read;
    end
  end

  // Register the record for the decide stage
  logic decide_gclk;

  tm_clock_gate u_cg_decide (
    .clk(clk),
    .enable(tpc_rec_valid),
    .scan_en(scan_en),
    .gclk(decide_gclk)
  );

  always_ff @(posedge decide_gclk) begin
    decide_record <= tpc_rec[125:0];
    decide_slice <= slice_in;
    decide_row <= row_in;
  end

  assign decide_bin = decide_record[REC_BIN +: 3];

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= tpc_rec_valid;
    end
  end

  // Stage B: choose the page and slot by the four rules
  logic [7:0] room;
  logic own_room;
  logic free_page;
  logic rule_own;
  logic rule_new;
  logic rule_lend;
  logic [2:0] lender;
  logic [2:0] target;
  logic [2:0] slot;
  logic [4:0] page;
  logic update;
  logic update_first;

  // Find the open pages with a free slot, and the lowest of them
  always_comb begin
    for (int b = 0; b < NUM_BINS; b++) begin
      room[b] = (decide_row.fill[b] != 4'd0) && !decide_row.fill[b][3];
    end
  end

  always_comb begin
    lender = 3'd0;
    for (int b = NUM_BINS - 1; b >= 0; b--) begin
      if (room[b]) begin
        lender = 3'(b);
      end
    end
  end

  // Pick the rule, the page and the slot
  assign own_room = room[decide_bin];
  assign free_page = !decide_row.next_free[5];
  assign rule_own = own_room;
  assign rule_new = !own_room && free_page;
  assign rule_lend = !own_room && !free_page && (room != 8'd0);
  assign decide_drop = !own_room && !free_page && (room == 8'd0);
  assign target = rule_lend ? lender : decide_bin;
  assign slot = rule_new ? 3'd0 : decide_row.fill[target][2:0];
  assign page = rule_new ? decide_row.next_free[4:0] : decide_row.page[target];
  assign update = decide_valid && (rule_new || rule_lend);
  assign update_first = !decide_row.written[decide_bin];

  // Update the row. The first update queued for a word in this ingest is also the first applied.
  always_comb begin
    decide_next = decide_row;
    if (rule_new || rule_lend) begin
      decide_next.written[decide_bin] = 1'b1;
    end
    if (rule_new) begin
      decide_next.next_free = decide_row.next_free + 6'd1;
      decide_next.page[decide_bin] = decide_row.next_free[4:0];
      decide_next.fill[decide_bin] = 4'd1;
    end else if (rule_own || rule_lend) begin
      decide_next.fill[target] = decide_row.fill[target] + 4'd1;
    end
  end

  // Write the row back; the ingest that opens finds every slice empty
  // A page number is read only while its fill is nonzero, so the open page is cleared with the rest.
  for (genvar s = 0; s < NUM_BANKS; s++) begin : g_slice
    logic write;
    logic gclk;
    slice_row_t row;

    assign write = decide_valid && !decide_drop && (decide_slice == 5'(s));

    tm_clock_gate u_clock_gate (
      .clk(clk),
      .enable(write || ingest_open || rst),
      .scan_en(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      if (rst || ingest_open) begin
        row <= '0;
      end else begin
        row <= decide_next;
      end
    end

    assign rows[s] = row;
  end

  // Stage C: bank write and counter strobes
  logic bank_gclk;
  logic [125:0] bank_wr_record;

  tm_clock_gate u_cg_bank (
    .clk(clk),
    .enable(decide_valid && !decide_drop),
    .scan_en(scan_en),
    .gclk(bank_gclk)
  );

  always_ff @(posedge bank_gclk) begin
    bank_wr_bank <= decide_slice;
    bank_wr_addr <= {page, slot};
    bank_wr_record <= decide_record;
  end

  assign bank_wr_data = {2'b00, bank_wr_record};

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_wr_valid <= 1'b0;
      tpc_slice_drop <= 1'b0;
    end else begin
      bank_wr_valid <= decide_valid && !decide_drop;
      tpc_slice_drop <= decide_valid && decide_drop;
    end
  end

  assign tpc_written = bank_wr_valid;

  // Queue the directory updates
  logic [QUEUE_BITS-1:0] queue_write_pointer;
  logic [QUEUE_BITS-1:0] queue_read_pointer;
  logic [QUEUE_BITS:0] queue_count;
  logic [13:0] queue_entries [QUEUE_DEPTH];
  logic queue_pop;

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_queue
    logic load;
    logic gclk;
    logic [13:0] entry;

    assign load = update && (queue_write_pointer == QUEUE_BITS'(k));

    tm_clock_gate u_clock_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      entry <= {update_first, decide_slice, decide_bin, page};
    end

    assign queue_entries[k] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (update) begin
        queue_write_pointer <= queue_write_pointer + 1'b1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS+1)'(update) - (QUEUE_BITS+1)'(queue_pop);
    end
  end

  // Hold TPC TREADY while a full pipeline and the input buffer could overrun the free entries
  assign tpc_throttle = ((QUEUE_BITS+1)'(QUEUE_DEPTH) - queue_count) <= (QUEUE_BITS+1)'(IN_FLIGHT + 2);

  // Apply updates one at a time: a plain write for the first of a word, else read then write
  logic apply_valid;
  logic apply_reading;
  logic apply_gclk;
  logic [7:0] apply_word;
  logic [4:0] apply_page;
  logic apply_first;
  logic apply_retire;
  logic apply_we;
  logic [31:0] apply_wdata;
  logic [1:0][31:0] directory_data;

  assign apply_retire = apply_valid && (apply_reading || apply_first);
  assign queue_pop = (queue_count != '0) && (!apply_valid || apply_retire);
  assign apply_we = apply_reading || apply_first;
  assign apply_wdata = (apply_reading ? directory_data[ingest_parity] : 32'd0) | (32'd1 << apply_page);

  tm_clock_gate u_cg_apply (
    .clk(clk),
    .enable(queue_pop),
    .scan_en(scan_en),
    .gclk(apply_gclk)
  );

  // Take the next update once the current one retires
  always_ff @(posedge apply_gclk) begin
    {apply_first, apply_word, apply_page} <= queue_entries[queue_read_pointer];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_valid <= 1'b0;
      apply_reading <= 1'b0;
    end else begin
      if (queue_pop) begin
        apply_valid <= 1'b1;
      end else if (apply_retire) begin
        apply_valid <= 1'b0;
      end
      apply_reading <= apply_valid && !apply_reading && !apply_first;
    end
  end

  // Share each directory copy between the update queue, the dispatcher and the arbiter
  logic dir_read_pending;
  logic dir_read_copy;
  logic dir_read_written;
  logic used_read_copy;

  for (genvar c = 0; c < 2; c++) begin : g_dir
    logic arbiter_select;
    logic dispatch_select;
    logic queue_select;
    logic chip_enable;
    logic write_enable;
    logic [7:0] address;
    logic [31:0] write_data;

    assign arbiter_select = used_req && (used_copy == 1'(c));
    assign dispatch_select = dir_rd_req && (dir_rd_copy == 1'(c));
    assign queue_select = apply_valid && (ingest_parity == 1'(c));
    assign chip_enable = arbiter_select || dispatch_select || queue_select;

    always_comb begin
      if (arbiter_select) begin
        write_enable = used_we;
        address = used_addr;
        write_data = used_wdata;
      end else if (dispatch_select) begin
        write_enable = 1'b0;
        address = dir_rd_addr;
        write_data = used_wdata;
      end else begin
        write_enable = apply_we;
        address = apply_word;
        write_data = apply_wdata;
      end
    end

    tm_sram_256x32 u_directory (
      .clk(clk),
      .scan_en(scan_en),
      .ce(chip_enable),
      .we(write_enable),
      .addr(address),
      .wdata(write_data),
      .rdata(directory_data[c])
    );

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (!rst && queue_select && (arbiter_select || dispatch_select)) begin
        $error("directory copy %0d: update queue met another port", c);
      end
    end
`endif
  end

  // Return a directory word, as 0 where this ingest never wrote it
  always_ff @(posedge clk) begin
    if (rst) begin
      dir_read_pending <= 1'b0;
      dir_rd_valid <= 1'b0;
    end else begin
      dir_read_pending <= dir_rd_req;
      dir_rd_valid <= dir_read_pending;
    end
  end

  // Note the copy and the written flag of each read
  always_ff @(posedge clk) begin
    dir_read_copy <= dir_rd_copy;
    dir_read_written <= rows[dir_rd_addr[7:3]].written[dir_rd_addr[2:0]];
    used_read_copy <= used_copy;
  end

  logic dir_data_gclk;

  tm_clock_gate u_cg_dir_data (
    .clk(clk),
    .enable(dir_read_pending),
    .scan_en(scan_en),
    .gclk(dir_data_gclk)
  );

  always_ff @(posedge dir_data_gclk) begin
    dir_rd_data <= dir_read_written ? directory_data[dir_read_copy] : 32'd0;
  end

  assign used_rdata = directory_data[used_read_copy];

  // Show one slice's open pages to the dispatcher
  assign dsp_next_free = row_read.next_free;
  assign dsp_open_page = row_read.page;
  assign dsp_open_fill = row_read.fill;

  always_comb begin
    for (int b = 0; b < NUM_BINS; b++) begin
      dsp_open_valid[b] = (row_read.fill[b] != 4'd0);
    end
  end

  // Report idle once no record, bank write or directory update is left
  assign idle = !decide_valid && !bank_wr_valid && !tpc_slice_drop && !bank_wr_busy
                && (queue_count == '0) && !apply_valid && !its_write_valid;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && update && (queue_count == (QUEUE_BITS+1)'(QUEUE_DEPTH)) && !queue_pop) begin
      $error("directory update queue overflow");
    end
  end
`endif

endmodule
