# mancos_tm model unit tests

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import tm_model as tm  # noqa: E402


def record(phi=0, z=0, snp=0, tgl=0, qpt=0, variances=(0x10,) * 5, index=0, bin_index=0):
    return tm.Record((phi, z, snp, tgl, qpt), tuple(variances), index, bin_index)


def in_slice(s, bin_index, index=0):
    return record(phi=s * 256 - 4096 + 100, index=index, bin_index=bin_index)


def plain_fields(phi=0, z=0, snp=0, tgl=0, qpt=0, variance=256):
    covariance = []
    for row in range(5):
        for column in range(row + 1):
            covariance.append(variance if row == column else 0)
    return [p << 10 for p in (phi, z, snp, tgl, qpt)] + covariance


class Encoding(unittest.TestCase):
    def test_enc8_values(self):
        cases = {-7: 0, 0: 0, 1: 1, 15: 15, 16: 0x10, 17: 0x11, 31: 0x1F, 32: 0x20, 33: 0x20,
                 34: 0x21, 1000: 0x6F, 507904: 0xFF, 524287: 0xFF, 524288: 0xFF, 1 << 30: 0xFF}
        for value, code in cases.items():
            self.assertEqual(tm.enc8(value), code, value)

    def test_dec8_values(self):
        cases = {0: 0, 9: 9, 0x10: 16, 0x1F: 31, 0x20: 32, 0x21: 34, 0x6F: 992, 0xFF: 507904}
        for code, value in cases.items():
            self.assertEqual(tm.dec8(code), value, hex(code))

    def test_round_trip_truncates(self):
        for value in list(range(1, 5000)) + [v * 97 for v in range(50, 6000)]:
            decoded = tm.dec8(tm.enc8(value))
            self.assertLessEqual(decoded, min(value, 507904))
            if value <= 507904:
                self.assertLess(value - decoded, max(1, value / 16))

    def test_codes_rise(self):
        values = [tm.dec8(code) for code in range(256)]
        self.assertEqual(values[:16], list(range(16)))
        self.assertTrue(all(a < b for a, b in zip(values[16:], values[17:])))

    def test_record_fields(self):
        r = tm.Record((-1, 2, -3, 4, -8192), (1, 2, 3, 4, 0xFF), 8191, 7)
        value = r.pack()
        self.assertEqual(value & 0x3FFF, 0x3FFF)
        self.assertEqual((value >> 14) & 0x3FFF, 2)
        self.assertEqual((value >> 56) & 0x3FFF, 0x2000)
        self.assertEqual((value >> 70) & 0xFF, 1)
        self.assertEqual((value >> 102) & 0xFF, 0xFF)
        self.assertEqual((value >> 110) & 0x1FFF, 8191)
        self.assertEqual((value >> 123) & 7, 7)
        self.assertEqual(value >> 126, 0)
        self.assertEqual(tm.Record.unpack(value), r)


class Geometry(unittest.TestCase):
    def test_slice(self):
        cases = {-8192: 0, -4097: 0, -4096: 0, -3841: 0, -3840: 1, -1: 15, 0: 16, 255: 16,
                 256: 17, 3840: 31, 4095: 31, 8191: 31}
        for phi, s in cases.items():
            self.assertEqual(tm.slice_of(phi), s, phi)

    def test_bin_default_edges(self):
        edges = tm.DEFAULT_EDGES
        cases = {-(1 << 23): 0, -3073 << 10: 0, (-3072 << 10): 1, (-3072 << 10) - 1: 0,
                 -1: 3, 0: 4, 1023 << 10: 4, 1024 << 10: 5, 3072 << 10: 7, (1 << 23) - 1: 7}
        for qpt, b in cases.items():
            self.assertEqual(tm.curvature_bin(qpt, edges), b, qpt)

    def test_bin_unordered_edges(self):
        edges = (100, -100, 0, 8191, -8192, 50, 50)
        self.assertEqual(tm.curvature_bin(0, edges), 3)
        self.assertEqual(tm.curvature_bin(60 << 10, edges), 5)
        self.assertEqual(tm.curvature_bin((1 << 23) - 1, edges), 7)
        self.assertEqual(tm.curvature_bin(-(1 << 23), edges), 1)

    def test_bitrev10(self):
        self.assertEqual(tm.bitrev10(0), 0)
        self.assertEqual(tm.bitrev10(1), 512)
        self.assertEqual(tm.bitrev10(3), 768)
        self.assertEqual(tm.bitrev10(0x155), 0x2AA)
        self.assertEqual(sorted(tm.bitrev10(j) for j in range(1024)), list(range(1024)))
        self.assertTrue(all(tm.bitrev10(tm.bitrev10(j)) == j for j in range(1024)))
        self.assertEqual(tm.dispatch_order(3), [0, 2, 1])
        self.assertEqual(sorted(tm.dispatch_order(1000)), list(range(1000)))


def transported(curvature, eloss, c22, c42, c44, ms_snp=0, eloss_var=0):
    fields = plain_fields()
    fields[10] = c22
    fields[17] = c42
    fields[19] = c44
    material = (tm.Material(ms_snp, 0, eloss, eloss_var),) * tm.BINS
    return tm.propagate(fields, tm.Transport(0, curvature, material), tm.DEFAULT_EDGES, 0)


class Transport(unittest.TestCase):
    def test_snp_variance(self):
        # expect c22 - 900 + 2250 + ms_s
        r = transported(-6144, 0, 2000, 300, 1000, ms_snp=40)
        self.assertEqual(r.variances[2], tm.enc8(3390))
        self.assertEqual(r.variances[2], 0x8A)

        # floor a small negative cross term to -1
        r = transported(3, 0, 40, -5, 0)
        self.assertEqual(r.variances[2], tm.enc8(39))

        # move a large q/pT variance into snp by the coefficient alone
        r = transported(4096, 0, 1000, 0, 1 << 20)
        self.assertEqual(r.variances[2], 0xFF)
        self.assertEqual(transported(0, 0, 1000, 0, 1 << 20).variances[2], tm.enc8(1000))

    def test_qpt_variance(self):
        # halve q/pT with E = -32768, which quarters its variance
        r = transported(0, -32768, 0, 0, 10000, eloss_var=7)
        self.assertEqual(r.variances[4], tm.enc8(2507))

        # expect c44 + 65534 + 16383 + ev
        r = transported(0, 32767, 0, 0, 65536, eloss_var=7)
        self.assertEqual(r.variances[4], tm.enc8(147460))
        self.assertEqual(r.variances[4], 0xE2)

        # keep both variances under zero coefficients
        r = transported(0, 0, 500, 1 << 22, 3000, ms_snp=11, eloss_var=13)
        self.assertEqual(r.variances[2:5:2], (tm.enc8(511), tm.enc8(3013)))

    def test_first_order_bounds(self):
        rng = random.Random(11)
        limit = 1 << 23
        for _ in range(3000):
            k = rng.choice((-32768, 32767, rng.randrange(-32768, 32768)))
            e = rng.choice((-32768, 32767, rng.randrange(-32768, 32768)))
            c22, c42, c44 = (rng.randrange(-limit, limit) >> rng.randrange(20) for _ in range(3))
            r = transported(k, e, c22, c42, c44)

            # Each shift floors, and the inner one is scaled by the
            # coefficient, so the result lies within a few units of the
            # exact product of the Jacobian and the covariance.
            snp = c22 + 2 * k * c42 / 4096 + (k / 4096) ** 2 * c44
            qpt = (1 + e / 65536) ** 2 * c44
            snp_slack = abs(k) / 4096 + 3
            qpt_slack = abs(e) / 65536 + 3
            self.assertTrue(tm.enc8(int(snp - snp_slack)) <= r.variances[2] <= tm.enc8(int(snp + snp_slack)))
            self.assertTrue(tm.enc8(int(qpt - qpt_slack)) <= r.variances[4] <= tm.enc8(int(qpt + qpt_slack)))


class ChiSquare(unittest.TestCase):
    def test_terms(self):
        # vs = 16: p = 4, m = 0, R = 4096
        self.assertEqual(tm.chi2_term(5, 2, 0x10, 0), 9 * 4096 >> 4)
        # vs = 3: p = 1, m = 8, R = 2730
        self.assertEqual(tm.chi2_term(1, 0, 1, 2), 2730 >> 1)
        # vs = 1: p = 0, m = 0
        self.assertEqual(tm.chi2_term(-2, 1, 1, 0), min(9 * 4096, 65535))
        # vs = 1000: p = 9, m = 15, R = 2114
        self.assertEqual(tm.chi2_term(40, 0, 0x6F, 8), 1600 * 2114 >> 9)
        self.assertEqual(tm.chi2_term(0, 0, 0, 0), 65535)
        self.assertEqual(tm.chi2_term(8191, -8192, 0xFF, 0xFF), 65535)

    def test_term_matches_formula(self):
        for va in range(0, 256, 7):
            for vb in range(0, 256, 11):
                vs = tm.dec8(va) + tm.dec8(vb)
                for r in (0, 1, 3, 17, 300):
                    if vs == 0:
                        expected = 65535
                    else:
                        p = vs.bit_length() - 1
                        m = ((vs >> (p - 4)) if p >= 4 else (vs << (4 - p))) & 15
                        expected = min((r * r * (65536 // (16 + m))) >> p, 65535)
                    self.assertEqual(tm.chi2_term(r, 0, va, vb), expected)

    def test_sum_saturates(self):
        a = record(phi=100, z=100)
        b = record()
        self.assertEqual(tm.chi2(a, b), 65535)
        self.assertEqual(tm.chi2(a, a), 0)


class PageAllocation(unittest.TestCase):
    def test_rules(self):
        binning = tm.Binning()
        s = 3
        index = iter(range(10000))

        # rule 2 for a fresh bin, rule 1 after
        placed = [binning.place(in_slice(s, b, next(index))) for b in range(8)]
        self.assertEqual([(p.address, p.rule) for p in placed], [(8 * b, 2) for b in range(8)])
        placed = [binning.place(in_slice(s, 7, next(index))) for _ in range(7)]
        self.assertEqual([p.rule for p in placed], [1] * 7)
        self.assertEqual(placed[-1].address, 7 * 8 + 7)

        # rule 2 once the open page is full, until no page is free
        placed = [binning.place(in_slice(s, 7, next(index))) for _ in range(24 * 8)]
        self.assertEqual(sum(p.rule == 2 for p in placed), 24)
        self.assertEqual(binning.next_free[s], 32)
        self.assertEqual(placed[-1].address, 255)

        # rule 3 takes the lowest bin with room and marks the record's own bin
        placed = binning.place(in_slice(s, 7, next(index)))
        self.assertEqual((placed.address, placed.rule), (1, 3))
        self.assertTrue(binning.directory[s][7] & 1)
        placed = binning.place(in_slice(s, 0, next(index)))
        self.assertEqual((placed.address, placed.rule), (2, 1))
        placed = [binning.place(in_slice(s, 7, next(index))) for _ in range(6)]
        self.assertEqual([p.address for p in placed], [3, 4, 5, 6, 7, 9])
        self.assertEqual(binning.directory[s][7] & 0xFF, 0x83)

        # rule 4 once the slice is full
        while binning.records < 256:
            self.assertEqual(binning.place(in_slice(s, 7, next(index))).rule, 3)
        self.assertEqual(binning.directory[s][7], 0xFFFFFFFF)
        self.assertEqual([binning.page_fill(s, p) for p in range(32)], [8] * 32)
        self.assertIsNone(binning.place(in_slice(s, 1, next(index))))
        self.assertEqual(binning.slice_drops, 1)

    def test_page_list_and_fill(self):
        binning = tm.Binning()
        for k in range(11):
            binning.place(in_slice(4, 2, k))
        binning.place(in_slice(4, 6, 11))
        self.assertEqual(binning.page_list(4, range(1, 4)), [0, 1])
        self.assertEqual(binning.page_list(4, range(5, 8)), [2])
        self.assertEqual([binning.page_fill(4, p) for p in range(3)], [8, 3, 1])
        self.assertEqual(binning.page_list(5, range(8)), [])

    def test_unwritten_words_read_zero(self):
        binning = tm.Binning()
        binning.directory[9][1] = 0xFFFFFFFF
        self.assertEqual(binning.page_list(9, range(8)), [])


class PageLists(unittest.TestCase):
    def test_page_lists_find_every_pair(self):
        rng = random.Random(7)
        config = tm.decode_config(tm.reset_registers())._replace(chi2_cut=65535, window_bin=2)
        binning = tm.Binning()
        for index in range(1500):
            phi = rng.randrange(3 * 256, 7 * 256) - 4096
            binning.place(record(phi=phi, z=rng.randrange(-3, 4), index=index, bin_index=rng.randrange(8)))
        self.assertGreater(binning.slice_drops, 0)
        its = [record(phi=rng.randrange(2 * 256, 8 * 256) - 4096, index=i, bin_index=rng.randrange(8))
               for i in range(40)]
        candidates, scored = tm.score(its, binning, config)

        # search every stored record of the window
        expected = []
        for a in its:
            slices, bins = tm.window(a, config)
            for (s, address), b in binning.banks.items():
                if s in slices and b.bin in bins and tm.chi2(a, b) < config.chi2_cut:
                    expected.append((a.index, b.index))
        self.assertEqual(sorted((c.its_index, c.tpc_index) for c in candidates), sorted(expected))
        self.assertGreaterEqual(scored, len(expected))


class Segments(unittest.TestCase):
    def run_block(self, its, tpc, operations=()):
        its_beats = []
        tpc_beats = []
        for number, (its_tracks, tpc_tracks) in enumerate(zip(its, tpc)):
            for stream, tracks in ((its_beats, its_tracks), (tpc_beats, tpc_tracks)):
                if not tracks:
                    stream.append(tm.make_beat(segment=number, first=True, null=True, last=True))
                for k, fields in enumerate(tracks):
                    stream.append(tm.make_beat(fields, segment=number, first=k == 0,
                                               last=k == len(tracks) - 1))
        return tm.Matcher().run(its_beats, tpc_beats, operations)

    def test_greedy_and_ties(self):
        its = [plain_fields(phi=10), plain_fields(phi=10), plain_fields(phi=40, z=3)]
        tpc = [plain_fields(phi=11), plain_fields(phi=11), plain_fields(phi=40)]
        results, _ = self.run_block([its], [tpc])
        r = results[0]
        self.assertEqual(len(r.candidates), 5)
        self.assertEqual([(m.its_index, m.tpc_index) for m in r.matches], [(0, 0), (1, 1), (2, 2)])
        self.assertEqual(r.beats[0].data, (r.matches[0].chi2 << 32) | 0)
        self.assertEqual(r.beats[1].data, (r.matches[1].chi2 << 32) | (1 << 16) | 1)
        self.assertEqual(r.beats[-1], tm.Beat((1 << 62) | (3 << 42) | (1 << 4), True))
        self.assertEqual(r.passes, (1, 1))
        self.assertEqual(r.counters[13], 5)

    def test_window_and_cut(self):
        its = [plain_fields(phi=-4096 + 256 * 5 + 10, qpt=0)]
        tpc = [plain_fields(phi=-4096 + 256 * 6 + 10, qpt=0), plain_fields(phi=-4096 + 256 * 7 + 10),
               plain_fields(phi=-4096 + 256 * 5 + 10, qpt=2048),
               plain_fields(phi=-4096 + 256 * 5 + 14, z=4)]
        results, _ = self.run_block([its], [tpc])
        r = results[0]
        self.assertEqual(r.scored, 2)
        self.assertEqual(r.candidates, [])
        self.assertEqual(r.counters[:7], [1, 4, 0, 0, 0, 2, 1])
        self.assertEqual(tm.chi2(r.its_records[0], r.binning.banks[(5, 8)]), r.config.chi2_cut)

        # a pair at the cut and a record outside the bin window are scored, not counted
        self.assertEqual(r.counters[13], 0)

    def test_index_limits(self):
        its = [plain_fields(phi=-600 + k % 8) for k in range(1030)]
        tpc = [plain_fields(phi=300, z=k % 4000) for k in range(8195)]
        results, _ = self.run_block([its], [tpc])
        r = results[0]
        self.assertEqual((len(r.its_records), r.its_index_drops), (1024, 6))
        self.assertEqual((r.tpc_index_drops, r.binning.slice_drops), (3, 8192 - 256))
        self.assertEqual(r.beats[-1].data >> 18 & 0x3FFF, 8195 - 256)

    def test_alignment(self):
        stale = [tm.make_beat(plain_fields(), segment=0x7F, first=True),
                 tm.make_beat(plain_fields(), segment=0x7F, last=True)]
        its = stale + [tm.make_beat(plain_fields(), segment=0x80, first=True, last=True)]
        tpc = [tm.make_beat(plain_fields(), segment=0x80),
               tm.make_beat(plain_fields(), segment=0x80, first=True),
               tm.make_beat(plain_fields(), segment=0x80, first=True),
               tm.make_beat(segment=0x80, null=True),
               tm.make_beat(plain_fields(), segment=0x80, last=True)]
        segments, discarded = tm.align(its, tpc)
        self.assertEqual(discarded, 1)
        self.assertEqual([(s.number, s.its_start, s.tpc_start) for s in segments], [(0x80, 2, 1)])
        results, _ = tm.Matcher().run(its, tpc)
        self.assertEqual(results[0].binning.records, 3)
        self.assertEqual(results[0].counters[12], 1)

    def test_commit_timing(self):
        cut = tm.REG_CHI2_CUT
        operations = [
            tm.RingOp(0, "write", cut, 0x40),
            tm.RingOp(1, "commit", early=True),
            tm.RingOp(1, "write", cut, 0x10, early=True),
            tm.RingOp(1, "read", cut, early=True),
            tm.RingOp(2, "write", cut, 0x20),
            tm.RingOp(2, "read", cut),
        ]
        track = [plain_fields()]
        results, ring = self.run_block([track] * 3, [track] * 3, operations)
        self.assertEqual([r.config.chi2_cut for r in results], [0x100, 0x40, 0x40])
        self.assertEqual([r.code for r in ring], [0x01, 0x83, 0x84, 0x82, 0x01, 0x02])
        self.assertEqual([r.data for r in ring[3:]], [0x40, 0x20, 0x20])

    def test_no_candidate_dropped(self):
        # Give 150 ITS tracks two TPC partners each, on the same z, all under the cut.
        its = []
        tpc = []
        for k in range(150):
            phi = -4096 + 256 * (k % 32) + 100
            z = -3000 + 40 * (k // 32)
            its.append(plain_fields(phi=phi, z=z))
            tpc.append(plain_fields(phi=phi, z=z))
            tpc.append(plain_fields(phi=phi, z=z + 1))
        results, _ = self.run_block([its], [tpc])
        r = results[0]
        self.assertEqual(len(r.candidates), 300)
        self.assertEqual(len(r.matches), 150)
        self.assertEqual([(m.its_index, m.tpc_index) for m in r.matches],
                         [(k, 2 * k) for k in range(150)])
        fewest = 2 if 300 > tm.LANES * (tm.COMPACT_ENTRIES - 1) else 1
        self.assertEqual(r.passes, (fewest, 3))
        self.assertEqual(r.beats[-1].data >> 4 & 0x3FFF, fewest)
        self.assertEqual(r.beats[-1].data >> 42 & 0x7FF, 150)
        self.assertEqual(r.counters[5:7], [None, None])
        self.assertEqual(r.counters[10], 150)
        self.assertEqual(r.counters[13], 300)

    def test_under_cut_counts_every_pair_once(self):
        rng = random.Random(7)
        its = [plain_fields(phi=rng.randrange(-600, 600), z=rng.randrange(-4, 4),
                            qpt=rng.randrange(-1400, 1400)) for _ in range(60)]
        tpc = [plain_fields(phi=rng.randrange(-600, 600), z=rng.randrange(-4, 4),
                            qpt=rng.randrange(-1400, 1400)) for _ in range(600)]
        results, _ = self.run_block([its], [tpc])
        r = results[0]

        # count over every ITS and TPC record, without page lists
        expected = 0
        for its_record in r.its_records:
            slices, bins = tm.window(its_record, r.config)
            for tpc_record in r.binning.banks.values():
                if (tpc_record.slice in slices and tpc_record.bin in bins
                        and tm.chi2(its_record, tpc_record) < r.config.chi2_cut):
                    expected += 1
        self.assertGreater(expected, 0)
        self.assertEqual(r.counters[13], expected)
        self.assertEqual(len({(c.its_index, c.tpc_index) for c in r.candidates}), expected)

    def test_under_cut_register(self):
        its = [plain_fields(phi=10), plain_fields(phi=10), plain_fields(phi=40, z=3)]
        tpc = [plain_fields(phi=11), plain_fields(phi=11), plain_fields(phi=40)]
        address = tm.REG_CANDIDATES_UNDER_CUT
        self.assertEqual(address, tm.REG_COUNTERS + tm.COUNTER_NAMES.index("CANDIDATES_UNDER_CUT"))
        operations = [
            tm.RingOp(0, "read", tm.REG_ID),
            tm.RingOp(0, "read", address),
            tm.RingOp(1, "read", address),
        ]
        results, ring = self.run_block([its, []], [tpc, tpc], operations)
        self.assertEqual([r.data for r in ring], [0x4D540002, 0, 5])
        self.assertEqual(results[1].counters[13], 0)
        with self.assertRaises(ValueError):
            tm.Matcher().access(tm.RingOp(0, "read", address + 1), ingest_idle=True)


class Passes(unittest.TestCase):
    def test_single_pass(self):
        for count in (0, 1, 128, 239):
            for lanes in range(1, 7):
                self.assertEqual(tm.pass_bounds(count, lanes), (1, 1))

    def test_one_lane(self):
        self.assertEqual(tm.pass_bounds(240, 1), (2, 2))
        self.assertEqual(tm.pass_bounds(255, 1), (2, 2))
        self.assertEqual(tm.pass_bounds(256, 1), (2, 3))
        self.assertEqual(tm.pass_bounds(2048, 1), (2, 17))

    def test_several_lanes(self):
        self.assertEqual(tm.pass_bounds(300, 2), (1, 3))
        self.assertEqual(tm.pass_bounds(478, 2), (1, 4))
        self.assertEqual(tm.pass_bounds(479, 2), (2, 4))
        self.assertEqual(tm.pass_bounds(1435, 6), (2, 12))

    def test_saturation(self):
        self.assertEqual(tm.pass_bounds(786432, 1), (2, 6145))
        self.assertEqual(tm.pass_bounds(1 << 22, 1)[1], 16383)
        word = tm.trailer_word(0, 0, 0, 0, 20000)
        self.assertEqual(word >> 4 & 0x3FFF, 16383)


if __name__ == "__main__":
    unittest.main(verbosity=2)
