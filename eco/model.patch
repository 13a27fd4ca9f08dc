--- a/model/tm_model.py
+++ b/model/tm_model.py
@@ -32,14 +32,16 @@
 REG_ITS_MATERIAL = 0x0020
 REG_TPC_MATERIAL = 0x0030
 REG_COUNTERS = 0x0040
-ID_VALUE = 0x4D540001
+REG_CANDIDATES_UNDER_CUT = 0x004D
+ID_VALUE = 0x4D540002
 
 COUNTER_NAMES = (
     "ITS_TRACKS", "TPC_TRACKS", "ITS_INDEX_DROPS", "TPC_INDEX_DROPS",
     "TPC_SLICE_DROPS", "CANDIDATES_SCORED", "SCORING_PASSES", "SCORING_CYCLES",
     "LANE_BUSY_CYCLES", "LANE_CONTENTION_CYCLES", "MATCHES", "SEGMENTS_DONE",
-    "SEGMENTS_DISCARDED",
+    "SEGMENTS_DISCARDED", "CANDIDATES_UNDER_CUT",
 )
+COUNTER_LIMIT = 0xFFFFFFFF
 
 # ring status
 STATUS_DONE = 0
@@ -706,10 +708,14 @@
         beats = [Beat(match_word(m), False) for m in matches]
         beats.append(Beat(trailer_word(segment.number, len(matches), its_index_drops, tpc_drops, fewest), True))
         single = most == 1
+
+        # Every pair is scored in the first pass, so the pairs under the cut
+        # are known whatever the number of passes.
         counters = [
             len(its_records), binning.records, its_index_drops, tpc_index_drops,
             binning.slice_drops, scored if single else None, 1 if single else None, None, None,
             None, len(matches), position + 1, segment.discarded,
+            min(len(candidates), COUNTER_LIMIT),
         ]
         return SegmentResult(
             segment.number, config, its_records, binning, its_index_drops,
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -229,6 +229,7 @@
         self.assertEqual(r.beats[1].data, (r.matches[1].chi2 << 32) | (1 << 16) | 1)
         self.assertEqual(r.beats[-1], tm.Beat((1 << 62) | (3 << 42) | (1 << 4), True))
         self.assertEqual(r.passes, (1, 1))
+        self.assertEqual(r.counters[13], 5)
 
     def test_window_and_cut(self):
         its = [plain_fields(phi=-4096 + 256 * 5 + 10, qpt=0)]
@@ -242,6 +243,9 @@
         self.assertEqual(r.counters[:7], [1, 4, 0, 0, 0, 2, 1])
         self.assertEqual(tm.chi2(r.its_records[0], r.binning.banks[(5, 8)]), r.config.chi2_cut)
 
+        # a pair at the cut and a record outside the bin window are scored, not counted
+        self.assertEqual(r.counters[13], 0)
+
     def test_index_limits(self):
         its = [plain_fields(phi=-600 + k % 8) for k in range(1030)]
         tpc = [plain_fields(phi=300, z=k % 4000) for k in range(8195)]
@@ -305,6 +309,44 @@
         self.assertEqual(r.beats[-1].data >> 42 & 0x7FF, 150)
         self.assertEqual(r.counters[5:7], [None, None])
         self.assertEqual(r.counters[10], 150)
+        self.assertEqual(r.counters[13], 300)
+
+    def test_under_cut_counts_every_pair_once(self):
+        rng = random.Random(7)
+        its = [plain_fields(phi=rng.randrange(-600, 600), z=rng.randrange(-4, 4),
+                            qpt=rng.randrange(-1400, 1400)) for _ in range(60)]
+        tpc = [plain_fields(phi=rng.randrange(-600, 600), z=rng.randrange(-4, 4),
+                            qpt=rng.randrange(-1400, 1400)) for _ in range(600)]
+        results, _ = self.run_block([its], [tpc])
+        r = results[0]
+
+        # count over every ITS and TPC record, without page lists
+        expected = 0
+        for its_record in r.its_records:
+            slices, bins = tm.window(its_record, r.config)
+            for tpc_record in r.binning.banks.values():
+                if (tpc_record.slice in slices and tpc_record.bin in bins
+                        and tm.chi2(its_record, tpc_record) < r.config.chi2_cut):
+                    expected += 1
+        self.assertGreater(expected, 0)
+        self.assertEqual(r.counters[13], expected)
+        self.assertEqual(len({(c.its_index, c.tpc_index) for c in r.candidates}), expected)
+
+    def test_under_cut_register(self):
+        its = [plain_fields(phi=10), plain_fields(phi=10), plain_fields(phi=40, z=3)]
+        tpc = [plain_fields(phi=11), plain_fields(phi=11), plain_fields(phi=40)]
+        address = tm.REG_CANDIDATES_UNDER_CUT
+        self.assertEqual(address, tm.REG_COUNTERS + tm.COUNTER_NAMES.index("CANDIDATES_UNDER_CUT"))
+        operations = [
+            tm.RingOp(0, "read", tm.REG_ID),
+            tm.RingOp(0, "read", address),
+            tm.RingOp(1, "read", address),
+        ]
+        results, ring = self.run_block([its, []], [tpc, tpc], operations)
+        self.assertEqual([r.data for r in ring], [0x4D540002, 0, 5])
+        self.assertEqual(results[1].counters[13], 0)
+        with self.assertRaises(ValueError):
+            tm.Matcher().access(tm.RingOp(0, "read", address + 1), ingest_idle=True)
 
 
 class Passes(unittest.TestCase):
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -994,6 +994,7 @@
                          its=(1100, -450, (33, 27, -150, 14)), tpc=(-2700, 650, (13, 9, -1100, 33)))
 
     # read reset values, write and read back every staging register
+    case.read([tm.REG_CANDIDATES_UNDER_CUT])
     case.read(sorted(tm.STAGING_MASKS)[:10])
     registers = tm.encode_config(config)
     case.write(registers)
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -27,8 +27,8 @@
      - {TLAST, TDATA[63:0]} of one match-stream beat, every segment in order,
        without the reset trailer
    * - counters.hex
-     - 416
-     - registers 0x0040 (bits 31:0) to 0x004C for each segment, where
+     - 448
+     - registers 0x0040 (bits 31:0) to 0x004D for each segment, where
        ``ffffffff`` marks a register that is not compared
    * - segments.hex
      - 64
@@ -77,7 +77,9 @@
 those bits, and SCORING_PASSES, against the bounds in segments.hex. A segment
 with fewer than 240 pairs under the cut takes exactly one pass, since no store
 reaches the compaction level, and counters.hex then gives SCORING_PASSES = 1
-and CANDIDATES_SCORED. Otherwise both are ``ffffffff``. The most passes are
+and CANDIDATES_SCORED. Otherwise both are ``ffffffff``. CANDIDATES_UNDER_CUT
+is always given, since every pair is scored in the first pass whatever the
+number of passes. The most passes are
 1 + N / 128 for N pairs under the cut. The fewest are 2 once N is at least
 239 x LANES + 1, because some store must then compact, and 1 otherwise, or
 when the design's LANES differs from the one in segments.hex.
