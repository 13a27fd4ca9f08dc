diff -ru a/rtl/mancos_tm.sv b/rtl/mancos_tm.sv
--- a/rtl/mancos_tm.sv
+++ b/rtl/mancos_tm.sv
@@ -306,6 +306,7 @@
   logic [LANES-1:0] lane_busy;
   logic [LANES-1:0] lane_stall;
   logic [LANES-1:0] lane_scored;
+  logic [LANES-1:0] lane_under_cut;
   logic [LANES-1:0] lane_compacted;
   logic [LANES-1:0][38:0] lane_limit;
   logic its_used;
@@ -317,6 +318,7 @@
   logic pass_done;
   logic segment_released;
   logic [31:0] candidates_scored;
+  logic [31:0] candidates_under_cut;
   logic [31:0] scoring_passes;
   logic [31:0] scoring_cycles;
   logic [31:0] lane_busy_cycles;
@@ -367,6 +369,7 @@
     .lane_busy(lane_busy),
     .lane_stall(lane_stall),
     .lane_scored(lane_scored),
+    .lane_under_cut(lane_under_cut),
     .lane_compacted(lane_compacted),
     .lane_limit(lane_limit),
     .its_used(its_used),
@@ -378,6 +381,7 @@
     .pass_done(pass_done),
     .scoring_done(scoring_done),
     .candidates_scored(candidates_scored),
+    .candidates_under_cut(candidates_under_cut),
     .scoring_passes(scoring_passes),
     .scoring_cycles(scoring_cycles),
     .lane_busy_cycles(lane_busy_cycles),
@@ -495,6 +499,7 @@
     );
 
     assign lane_idle[lane] = scorer_idle & sorter_idle;
+    assign lane_under_cut[lane] = cand_valid;
   end
 
   // Open the next ingest when a one-pass segment is scored, or when a segment of several passes is arbitrated
@@ -566,6 +571,7 @@
     .tpc_index_drops(tpc_index_drops),
     .tpc_slice_drops(tpc_slice_drops),
     .candidates_scored(candidates_scored),
+    .candidates_under_cut(candidates_under_cut),
     .scoring_passes(scoring_passes),
     .scoring_cycles(scoring_cycles),
     .lane_busy_cycles(lane_busy_cycles),
diff -ru a/rtl/tm_cfg.sv b/rtl/tm_cfg.sv
--- a/rtl/tm_cfg.sv
+++ b/rtl/tm_cfg.sv
@@ -20,6 +20,7 @@
   input  logic [31:0] tpc_index_drops,
   input  logic [31:0] tpc_slice_drops,
   input  logic [31:0] candidates_scored,
+  input  logic [31:0] candidates_under_cut,
   input  logic [31:0] scoring_passes,
   input  logic [31:0] scoring_cycles,
   input  logic [31:0] lane_busy_cycles,
@@ -38,7 +39,7 @@
   output logic [1:0] core_status
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4D54_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h4D54_0002;
 
   localparam logic [1:0] STATUS_DONE = 2'b00;
   localparam logic [1:0] STATUS_REFUSED = 2'b01;
@@ -75,6 +76,7 @@
   logic is_its_material;
   logic is_tpc_material;
   logic is_counter;
+  logic is_under_cut;
 
   logic sel_write;
   logic [3:0] sel_index;
@@ -89,6 +91,7 @@
   logic sel_its_material;
   logic sel_tpc_material;
   logic sel_counter;
+  logic sel_under_cut;
   logic sel_staging;
   logic sel_read_only;
   logic sel_known;
@@ -97,7 +100,8 @@
   logic commit;
   logic apply;
   logic [1:0] access_status;
-  logic [31:0] read_value;
+  (* keep *) logic [31:0] read_value;
+  logic [31:0] read_data;
   logic [31:0] counter_value;
   logic response_gclk;
 
@@ -160,6 +164,7 @@
   assign is_its_material = ring_addr[15:4] == 12'h002;
   assign is_tpc_material = ring_addr[15:4] == 12'h003;
   assign is_counter = (ring_addr[15:4] == 12'h004) & (ring_addr[3:0] <= 4'hC);
+  assign is_under_cut = ring_addr == 16'h004D;
 
   // Keep the decoded request in the core domain
   tm_clock_gate u_cg_decode (
@@ -185,8 +190,12 @@
     sel_counter <= is_counter;
   end
 
+  always_ff @(posedge decode_gclk) begin
+    sel_under_cut <= is_under_cut;
+  end
+
   assign sel_staging = sel_cut | sel_window | (|sel_edge) | sel_its_transport | sel_tpc_transport | sel_its_material | sel_tpc_material;
-  assign sel_read_only = sel_id | sel_status | sel_counter;
+  assign sel_read_only = sel_id | sel_status | sel_counter | sel_under_cut;
   assign sel_known = sel_read_only | sel_control | sel_staging;
 
   // Judge the access
@@ -440,6 +449,9 @@
     end
   end
 
+  // Put the later counters over the read data
+  assign read_data = sel_under_cut ? candidates_under_cut : read_value;
+
   // Hold the response for the ring; it loads only when a handshake starts
   tm_clock_gate u_cg_response (
     .clk(clk),
@@ -449,7 +461,7 @@
   );
 
   always_ff @(posedge response_gclk) begin
-    core_rdata <= read_value;
+    core_rdata <= read_data;
     core_status <= access_status;
   end
 
diff -ru a/rtl/tm_dispatch.sv b/rtl/tm_dispatch.sv
--- a/rtl/tm_dispatch.sv
+++ b/rtl/tm_dispatch.sv
@@ -55,6 +55,7 @@
   input  logic [LANES-1:0]        lane_busy,
   input  logic [LANES-1:0]        lane_stall,
   input  logic [LANES-1:0]        lane_scored,
+  input  logic [LANES-1:0]        lane_under_cut,
   input  logic [LANES-1:0]        lane_compacted,
   input  logic [LANES-1:0][38:0]  lane_limit,
 
@@ -68,6 +69,7 @@
 
   output logic                    scoring_done,
   output logic [31:0]             candidates_scored,
+  output logic [31:0]             candidates_under_cut,
   output logic [31:0]             scoring_passes,
   output logic [31:0]             scoring_cycles,
   output logic [31:0]             lane_busy_cycles,
@@ -655,6 +657,27 @@
     );
   end
 
+  // Count the pairs under the cut in the first pass, which scores every pair of the segment once
+  logic [2:0] step_under_cut;
+  logic [31:0] count_under_cut;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      step_under_cut <= '0;
+    end else begin
+      step_under_cut <= (pass_count == 14'd1) ? 3'(ones(lane_under_cut)) : 3'd0;
+    end
+  end
+
+  tm_event_counter #(.STEP_BITS(3)) u_counter_under_cut (
+    .clk(clk),
+    .rst(rst),
+    .scan_en(scan_en),
+    .clear(seg_close),
+    .step(step_under_cut),
+    .value(count_under_cut)
+  );
+
   // Snapshot the counters at the edge that raises scoring_done
   assign snapshot = finishing & last_pass;
 
@@ -676,6 +699,14 @@
     end
   end
 
+  always_ff @(posedge snapshot_clk) begin
+    if (rst) begin
+      candidates_under_cut <= '0;
+    end else begin
+      candidates_under_cut <= count_under_cut;
+    end
+  end
+
   assign scoring_passes = 32'(passes_last);
 
   // Decode an 8-bit variance code
