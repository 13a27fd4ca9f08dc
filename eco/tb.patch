diff -ruN a/tb/formal/tm_event_counter.sby b/tb/formal/tm_event_counter.sby
--- a/tb/formal/tm_event_counter.sby
+++ b/tb/formal/tm_event_counter.sby
@@ -0,0 +1,25 @@
+[tasks]
+prove
+cover
+
+[options]
+prove: mode prove
+cover: mode cover
+cover: depth 12
+multiclock on
+prove: aigsmt z3
+
+[engines]
+prove: abc pdr
+cover: smtbmc z3
+
+[script]
+read -formal tm_event_counter_proof.sv
+read -sv ICGx2_ASAP7_75t_L.sv tm_clock_gate.sv tm_event_counter.sv
+prep -top tm_event_counter_proof
+
+[files]
+tm_event_counter_proof.sv
+../models/ICGx2_ASAP7_75t_L.sv
+../../rtl/tm_clock_gate.sv
+../../rtl/tm_event_counter.sv
diff -ruN a/tb/formal/tm_event_counter_proof.sv b/tb/formal/tm_event_counter_proof.sv
--- a/tb/formal/tm_event_counter_proof.sv
+++ b/tb/formal/tm_event_counter_proof.sv
@@ -0,0 +1,63 @@
+// Saturation proof of the event counter
+
+module tm_event_counter_proof (
+  input logic       clk,
+  input logic       rst,
+  input logic       clear,
+  input logic [2:0] step
+);
+
+  logic [31:0] value;
+
+  tm_event_counter #(.STEP_BITS(3)) u_counter (
+    .clk(clk),
+    .rst(rst),
+    .scan_en(1'b0),
+    .clear(clear),
+    .step(step),
+    .value(value)
+  );
+
+  // Values one formal step back
+  logic [1:0] steps = 2'd0;
+  logic last_clk;
+  logic last_rst;
+  logic last_clear;
+  logic [2:0] last_step;
+  logic [31:0] last_value;
+
+  always @($global_clock) begin
+    if (steps != 2'd3)
+      steps <= steps + 2'd1;
+    last_clk <= clk;
+    last_rst <= rst;
+    last_clear <= clear;
+    last_step <= step;
+    last_value <= value;
+  end
+
+  logic rising;
+  logic [32:0] sum;
+  logic [31:0] expected;
+
+  assign rising = clk && !last_clk;
+  assign sum = {1'b0, last_value} + 33'(last_step);
+  assign expected = (last_rst || last_clear) ? 32'h0 : (sum[32] ? 32'hFFFF_FFFF : sum[31:0]);
+
+  always @(*) begin
+    // Toggle the clock every step, and change inputs only while it falls
+    if (steps != 2'd0) begin
+      assume (clk != last_clk);
+      if (clk)
+        assume (rst == last_rst && clear == last_clear && step == last_step);
+    end
+
+    // Start from any register state once a whole cycle has passed
+    if (steps == 2'd3 && rising) begin
+      assert (value == expected);
+      cover (!last_rst && !last_clear && last_value != 32'hFFFF_FFFF && value == 32'hFFFF_FFFF);
+      cover (!last_rst && !last_clear && last_value == 32'hFFFF_FFFF && value == 32'hFFFF_FFFF);
+    end
+  end
+
+endmodule
diff -ruN a/tb/mancos_tm_tb.sv b/tb/mancos_tm_tb.sv
--- a/tb/mancos_tm_tb.sv
+++ b/tb/mancos_tm_tb.sv
@@ -159,6 +159,11 @@
   endfunction
 
   // Case data
+  // The bench runs from the project's root, so it reads the cases of the
+  // patched copy there unless +cases= names another folder.
+  localparam string CASE_ROOT = "build/mancos_tm_eco1/src/tests/cases";
+
+  string case_root;
   string case_name;
   string case_dir;
   int its_count;
@@ -171,7 +176,7 @@
   logic [63:0]  ring_operations [MAX_RING];
   logic [63:0]  segment_info [MAX_SEGMENTS];
   logic [31:0]  segment_starts [MAX_SEGMENTS];
-  logic [415:0] counter_lines [MAX_SEGMENTS];
+  logic [447:0] counter_lines [MAX_SEGMENTS];
   logic [31:0]  count_lines [5];
 
   int  segment_first   [MAX_SEGMENTS];
@@ -230,7 +235,7 @@
     int lines;
     int trailers;
 
-    case_dir = {"tests/cases/", case_name};
+    case_dir = {case_root, "/", case_name};
     $display("case %s", case_dir);
 
     lines = data_lines({case_dir, "/counts.hex"});
@@ -1014,6 +1019,18 @@
     if (held && status[15:8] !== segment_number(k))
       fail($sformatf("segment %0d: STATUS %h gives last closed segment %0d, expected %0d", k,
                      status, status[15:8], segment_number(k)));
+    // Each lane scores at most one candidate a cycle, and every pair under
+    // the cut is scored in the first pass.
+    if (longint'(value[CNT_CANDIDATES_SCORED]) > lanes * longint'(value[CNT_SCORING_CYCLES]) ||
+        longint'(value[CNT_LANE_BUSY]) > lanes * longint'(value[CNT_SCORING_CYCLES]))
+      fail($sformatf("segment %0d: CANDIDATES_SCORED %0d or LANE_BUSY_CYCLES %0d above LANES %0d x SCORING_CYCLES %0d",
+                     k, value[CNT_CANDIDATES_SCORED], value[CNT_LANE_BUSY], lanes,
+                     value[CNT_SCORING_CYCLES]));
+    if (value[CNT_LANE_CONTENTION] > value[CNT_LANE_BUSY] ||
+        value[CNT_UNDER_CUT] > value[CNT_CANDIDATES_SCORED])
+      fail($sformatf("segment %0d: LANE_CONTENTION_CYCLES %0d above LANE_BUSY_CYCLES %0d, or CANDIDATES_UNDER_CUT %0d above CANDIDATES_SCORED %0d",
+                     k, value[CNT_LANE_CONTENTION], value[CNT_LANE_BUSY], value[CNT_UNDER_CUT],
+                     value[CNT_CANDIDATES_SCORED]));
     if (check_contention) begin
       if (value[CNT_CANDIDATES_SCORED] !== value[CNT_LANE_BUSY])
         fail($sformatf("segment %0d: CANDIDATES_SCORED %0d differs from LANE_BUSY_CYCLES %0d", k,
@@ -1024,10 +1041,10 @@
     end
     candidates_total += value[CNT_CANDIDATES_SCORED];
     scoring_cycles_total += value[CNT_SCORING_CYCLES];
-    $display("%t: segment %0d counters: candidates %0d, passes %0d, scoring cycles %0d, lane busy %0d, contention %0d, matches %0d",
-             $realtime, k, value[CNT_CANDIDATES_SCORED], value[CNT_SCORING_PASSES],
-             value[CNT_SCORING_CYCLES], value[CNT_LANE_BUSY], value[CNT_LANE_CONTENTION],
-             value[CNT_MATCHES]);
+    $display("%t: segment %0d counters: candidates %0d, under the cut %0d, passes %0d, scoring cycles %0d, lane busy %0d, contention %0d, matches %0d",
+             $realtime, k, value[CNT_CANDIDATES_SCORED], value[CNT_UNDER_CUT],
+             value[CNT_SCORING_PASSES], value[CNT_SCORING_CYCLES], value[CNT_LANE_BUSY],
+             value[CNT_LANE_CONTENTION], value[CNT_MATCHES]);
   endtask
 
   // STATUS, counters and staging registers as a reset leaves them
@@ -1190,12 +1207,13 @@
     ring.write_expect(REG_STATUS, 32'hFFFF_FFFF, STATUS_NO_REGISTER);
     for (int i = 0; i < COUNTERS; i += 4)
       ring.write_expect(REG_COUNTER_FIRST + 16'(i), 32'h0000_0055, STATUS_NO_REGISTER);
+    ring.write_expect(REG_UNDER_CUT, 32'h0000_0055, STATUS_NO_REGISTER);
     ring.read_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
     for (int i = 0; i < COUNTERS; i++)
       ring.read_check(REG_COUNTER_FIRST + 16'(i), 32'hFFFF_FFFF, 32'h0, "counter after a write");
 
     // Refuse addresses outside the map
-    unmapped = '{16'h0003, 16'h000F, 16'h0016, 16'h0017, 16'h001A, 16'h001F, 16'h004D, 16'h004F,
+    unmapped = '{16'h0003, 16'h000F, 16'h0016, 16'h0017, 16'h001A, 16'h001F, 16'h004E, 16'h004F,
                  16'h0100, 16'h1010, 16'h4011, 16'h8000, 16'hFFFF};
     foreach (unmapped[i]) begin
       ring.read_expect_status(unmapped[i], STATUS_NO_REGISTER, read_data);
@@ -1649,6 +1667,92 @@
     check_counters(1, 1'b0);
   endtask
 
+  // CANDIDATES_UNDER_CUT from reset, after every segment, and in the first
+  // cycle after each reset ends
+  task automatic test_under_cut();
+    logic [31:0] count;
+    initial_reset();
+    ring.acquire();
+    ring.read_check(REG_UNDER_CUT, 32'hFFFF_FFFF, 32'h0, "CANDIDATES_UNDER_CUT after power-up reset");
+    ring.write_expect(REG_UNDER_CUT, 32'hFFFF_FFFF, STATUS_NO_REGISTER);
+    ring.read_check(REG_UNDER_CUT, 32'hFFFF_FFFF, 32'h0, "CANDIDATES_UNDER_CUT after a refused write");
+    ring.release_ring();
+
+    run_case();
+    count = counter_lines[segment_count - 1][32 * CNT_UNDER_CUT +: 32];
+    if (count == 32'h0 || count == 32'hFFFF_FFFF)
+      fail($sformatf("case %s leaves CANDIDATES_UNDER_CUT at %h, which a reset cannot be seen to clear",
+                     case_name, count));
+    under_cut_after_ring_reset(count);
+    under_cut_after_core_reset();
+  endtask
+
+  // A read whose first byte arrives at the first ring_clk edge after
+  // ring_rst_n rises. The core keeps its counters through a ring reset.
+  task automatic under_cut_after_ring_reset(input logic [31:0] count);
+    bit got;
+    logic [1:0] status;
+    logic [31:0] read_data;
+    string outcome;
+    ring.acquire();
+    @(posedge ring_clk);
+    #(ring_period_ns * 0.35);
+    set_ring_reset(1'b0);
+    ring.wait_edges(8);
+    fork
+      ring.access(1'b0, REG_UNDER_CUT, 32'h0, 1'b1, 1'b0, got, status, read_data);
+      begin
+        #(ring_period_ns * 1.35);
+        set_ring_reset(1'b1);
+      end
+    join
+
+    // Accept a lost frame, as for ID, since the interface gives no rule for
+    // a frame that starts in the first cycle after the release.
+    if (got && (status !== STATUS_DONE || read_data !== count))
+      fail($sformatf("CANDIDATES_UNDER_CUT read in the first ring cycle after ring_rst_n: status %b data %h, expected 00 and %h",
+                     status, read_data, count));
+    ring.wait_edges(24);
+    ring.expect_no_frame("after a read in the first ring cycle after ring_rst_n");
+    ring.read_check(REG_UNDER_CUT, 32'hFFFF_FFFF, count, "CANDIDATES_UNDER_CUT after ring_rst_n");
+    ring.release_ring();
+    outcome = got ? "answered" : "lost";
+    $display("%t: CANDIDATES_UNDER_CUT read in the first ring cycle after ring_rst_n %s, %0d kept",
+             $realtime, outcome, count);
+  endtask
+
+  // A read whose first byte arrives at the first ring_clk edge after rst_n
+  // rises, with rst_n held for its minimum length and a margin for the
+  // edge clearance of set_core_reset
+  task automatic under_cut_after_core_reset();
+    bit got;
+    logic [1:0] status;
+    logic [31:0] read_data;
+    int edges;
+    ring.acquire();
+    @(posedge ring_clk);
+    #(ring_period_ns * 0.35);
+    set_core_reset(1'b0);
+    $display("%t: rst_n asserted for a read in the first ring cycle after its release", $realtime);
+    edges = int'($ceil((core_reset_ns + 1.0) / ring_period_ns)) - 1;
+    ring.wait_edges(edges);
+    clear_configuration();
+    fork
+      ring.access(1'b0, REG_UNDER_CUT, 32'h0, 1'b0, 1'b0, got, status, read_data);
+      begin
+        #(ring_period_ns * 1.35);
+        set_core_reset(1'b1);
+      end
+    join
+    if (status !== STATUS_DONE || read_data !== 32'h0)
+      fail($sformatf("CANDIDATES_UNDER_CUT read in the first ring cycle after rst_n: status %b data %h, expected 00 and 0",
+                     status, read_data));
+    ring.read_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after rst_n");
+    ring.release_ring();
+    wait_reset_trailer();
+    $display("%t: CANDIDATES_UNDER_CUT read 0 in the first ring cycle after rst_n", $realtime);
+  endtask
+
   // Checks at the end of every test
   task automatic end_of_test();
     wait_clk(300);
@@ -1671,6 +1775,8 @@
       "workload", "limits", "overflow", "contention_free", "commit", "align", "ring", "full", "shared",
       "boundary", "pass_reset":
         case_name = test_name;
+      "pass_reset_counters":
+        case_name = "pass_reset";
       default:
         case_name = "basic";
     endcase
@@ -1708,7 +1814,8 @@
 
   task automatic run_test();
     case (test_name)
-      "basic", "overflow", "contention_free", "commit", "full", "shared", "boundary": test_basic();
+      "basic", "overflow", "contention_free", "commit", "full", "shared", "boundary",
+      "pass_reset_counters": test_basic();
       "limits":          test_limits();
       "workload":        test_workload();
       "align":           test_align();
@@ -1720,6 +1827,7 @@
       end
       "both_resets":     test_both_resets();
       "pass_reset":      test_pass_reset();
+      "under_cut":       test_under_cut();
       default:           fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
@@ -1748,6 +1856,8 @@
 
     if (!$value$plusargs("test=%s", list))
       list = "basic";
+    if (!$value$plusargs("cases=%s", case_root))
+      case_root = CASE_ROOT;
     if (!$value$plusargs("seed=%d", seed))
       seed = int'($urandom % 1000) + 1;
     random_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0DCD);
diff -ruN a/tb/tm_tb_pkg.sv b/tb/tm_tb_pkg.sv
--- a/tb/tm_tb_pkg.sv
+++ b/tb/tm_tb_pkg.sv
@@ -15,11 +15,12 @@
   localparam logic [15:0] REG_ITS_TRANSPORT  = 16'h0018;
   localparam logic [15:0] REG_TPC_TRANSPORT  = 16'h0019;
   localparam logic [15:0] REG_COUNTER_FIRST  = 16'h0040;
+  localparam logic [15:0] REG_UNDER_CUT      = 16'h004D;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D54_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4D54_0002;
 
-  // counters 0x0040 to 0x004C
-  localparam int COUNTERS               = 13;
+  // counters 0x0040 to 0x004D
+  localparam int COUNTERS               = 14;
   localparam int CNT_ITS_TRACKS         = 0;
   localparam int CNT_TPC_TRACKS         = 1;
   localparam int CNT_ITS_INDEX_DROPS    = 2;
@@ -33,6 +34,7 @@
   localparam int CNT_MATCHES            = 10;
   localparam int CNT_SEGMENTS_DONE      = 11;
   localparam int CNT_SEGMENTS_DISCARDED = 12;
+  localparam int CNT_UNDER_CUT          = 13;
 
   // ring frame fields
   localparam logic [1:0] FRAME_WRITE    = 2'b01;
@@ -79,6 +81,7 @@
       CNT_MATCHES:            return "MATCHES";
       CNT_SEGMENTS_DONE:      return "SEGMENTS_DONE";
       CNT_SEGMENTS_DISCARDED: return "SEGMENTS_DISCARDED";
+      CNT_UNDER_CUT:          return "CANDIDATES_UNDER_CUT";
       default:                return "?";
     endcase
   endfunction
@@ -91,7 +94,7 @@
 
   function automatic bit is_read_only(input logic [15:0] address);
     return address == REG_ID || address == REG_STATUS ||
-           (address >= 16'h0040 && address <= 16'h004C);
+           (address >= 16'h0040 && address <= 16'h004D);
   endfunction
 
   function automatic bit is_mapped(input logic [15:0] address);
