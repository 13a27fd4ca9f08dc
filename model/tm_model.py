# mancos_tm reference model

from typing import NamedTuple

# sizes
SLICES = 32
BINS = 8
PAGES = 32
PAGE_RECORDS = 8
MAX_ITS = 1024
MAX_TPC = 8192
LANES = 2
LANE_CANDIDATES = 256
COMPACT_ENTRIES = 240
KEPT_ENTRIES = 128
MAX_PASSES = 16383

# beat flags
FLAG_NULL = 480
FLAG_FIRST = 481
FLAG_SEGMENT = 488

# registers
REG_ID = 0x0000
REG_CONTROL = 0x0001
REG_STATUS = 0x0002
REG_CHI2_CUT = 0x0010
REG_WINDOW = 0x0011
REG_BIN_EDGE = (0x0012, 0x0013, 0x0014, 0x0015)
REG_ITS_TRANSPORT = 0x0018
REG_TPC_TRANSPORT = 0x0019
REG_ITS_MATERIAL = 0x0020
REG_TPC_MATERIAL = 0x0030
REG_COUNTERS = 0x0040
REG_CANDIDATES_UNDER_CUT = 0x004D
ID_VALUE = 0x4D540002

COUNTER_NAMES = (
    "ITS_TRACKS", "TPC_TRACKS", "ITS_INDEX_DROPS", "TPC_INDEX_DROPS",
    "TPC_SLICE_DROPS", "CANDIDATES_SCORED", "SCORING_PASSES", "SCORING_CYCLES",
    "LANE_BUSY_CYCLES", "LANE_CONTENTION_CYCLES", "MATCHES", "SEGMENTS_DONE",
    "SEGMENTS_DISCARDED", "CANDIDATES_UNDER_CUT",
)
COUNTER_LIMIT = 0xFFFFFFFF

# ring status
STATUS_DONE = 0
STATUS_REFUSED = 1
STATUS_NO_REGISTER = 2

# ring operation codes as the testbench sees them
OP_WRITE = 0x01
OP_READ = 0x02
OP_COMMIT = 0x03
OP_REFUSED = 0x04
OP_EARLY = 0x80

DEFAULT_EDGES = (-3072, -2048, -1024, 0, 1024, 2048, 3072)

# Staging registers keep only their defined bits, so a read returns the
# written value with the undefined bits cleared.
STAGING_MASKS = {REG_CHI2_CUT: 0xFFFF, REG_WINDOW: 0x31}
STAGING_MASKS.update({address: 0x3FFF3FFF for address in REG_BIN_EDGE[:3]})
STAGING_MASKS[REG_BIN_EDGE[3]] = 0x3FFF
STAGING_MASKS[REG_ITS_TRANSPORT] = 0xFFFFFFFF
STAGING_MASKS[REG_TPC_TRANSPORT] = 0xFFFFFFFF
STAGING_MASKS.update({REG_ITS_MATERIAL + i: 0xFFFFFFFF for i in range(16)})
STAGING_MASKS.update({REG_TPC_MATERIAL + i: 0xFFFFFFFF for i in range(16)})


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat14(value):
    return max(-8192, min(8191, value))


def enc8(value):
    if value <= 0:
        return 0
    if value < 16:
        return value
    p = value.bit_length() - 1
    exponent = p - 3
    if exponent > 15:
        return 0xFF
    return (exponent << 4) | ((value >> (p - 4)) & 15)


def dec8(code):
    exponent = code >> 4
    mantissa = code & 15
    if exponent == 0:
        return mantissa
    return (16 + mantissa) << (exponent - 1)


DEC8 = tuple(dec8(code) for code in range(256))


def bitrev10(value):
    result = 0
    for bit in range(10):
        result |= ((value >> bit) & 1) << (9 - bit)
    return result


def slice_of(phi):
    return max(0, min(SLICES - 1, (phi + 4096) >> 8))


def curvature_bin(qpt, edges):
    coarse = sat14(qpt >> 10)
    return sum(1 for edge in edges if coarse >= edge)


# configuration

class Material(NamedTuple):
    ms_snp: int
    ms_tgl: int
    eloss: int
    eloss_var: int


class Transport(NamedTuple):
    distance: int
    curvature: int
    material: tuple


class Config(NamedTuple):
    chi2_cut: int
    window_slice: int
    window_bin: int
    edges: tuple
    its: Transport
    tpc: Transport


def reset_registers():
    registers = {address: 0 for address in STAGING_MASKS}
    registers[REG_CHI2_CUT] = 0x0100
    registers[REG_WINDOW] = 0x11
    registers.update(edge_registers(DEFAULT_EDGES))
    return registers


def edge_registers(edges):
    words = [e & 0x3FFF for e in edges] + [0]
    return {
        REG_BIN_EDGE[i]: words[2 * i] | (words[2 * i + 1] << 16)
        for i in range(4)
    }


def transport_registers(base_transport, base_material, transport):
    registers = {
        base_transport: (transport.distance & 0xFFFF)
        | ((transport.curvature & 0xFFFF) << 16),
    }
    for entry, material in enumerate(transport.material):
        registers[base_material + 2 * entry] = (material.ms_snp & 0xFFFF) | (
            (material.ms_tgl & 0xFFFF) << 16)
        registers[base_material + 2 * entry + 1] = (material.eloss & 0xFFFF) | (
            (material.eloss_var & 0xFFFF) << 16)
    return registers


def encode_config(config):
    registers = {
        REG_CHI2_CUT: config.chi2_cut & 0xFFFF,
        REG_WINDOW: (config.window_slice & 1) | ((config.window_bin & 3) << 4),
    }
    registers.update(edge_registers(config.edges))
    registers.update(transport_registers(REG_ITS_TRANSPORT, REG_ITS_MATERIAL, config.its))
    registers.update(transport_registers(REG_TPC_TRANSPORT, REG_TPC_MATERIAL, config.tpc))
    return registers


def decode_transport(registers, base_transport, base_material):
    word = registers[base_transport]
    material = []
    for entry in range(BINS):
        a = registers[base_material + 2 * entry]
        b = registers[base_material + 2 * entry + 1]
        material.append(Material(a & 0xFFFF, a >> 16, signed(b, 16), b >> 16))
    return Transport(signed(word, 16), signed(word >> 16, 16), tuple(material))


def decode_config(registers):
    edges = []
    for i in range(7):
        word = registers[REG_BIN_EDGE[i // 2]]
        edges.append(signed(word >> (16 * (i % 2)), 14))
    window = registers[REG_WINDOW]
    return Config(
        chi2_cut=registers[REG_CHI2_CUT] & 0xFFFF,
        window_slice=window & 1,
        window_bin=(window >> 4) & 3,
        edges=tuple(edges),
        its=decode_transport(registers, REG_ITS_TRANSPORT, REG_ITS_MATERIAL),
        tpc=decode_transport(registers, REG_TPC_TRANSPORT, REG_TPC_MATERIAL),
    )


# beats

class Beat(NamedTuple):
    data: int
    last: bool


def make_beat(fields=None, segment=0, first=False, null=False, last=False):
    data = 0
    if fields is not None:
        for k, value in enumerate(fields):
            data |= (value & 0xFFFFFF) << (24 * k)
    data |= int(null) << FLAG_NULL
    data |= int(first) << FLAG_FIRST
    data |= (segment & 0xFF) << FLAG_SEGMENT
    return Beat(data, bool(last))


def beat_fields(data):
    return [signed(data >> (24 * k), 24) for k in range(20)]


def beat_null(data):
    return bool((data >> FLAG_NULL) & 1)


def beat_first(data):
    return bool((data >> FLAG_FIRST) & 1)


def beat_segment(data):
    return (data >> FLAG_SEGMENT) & 0xFF


# records

class Record(NamedTuple):
    params: tuple
    variances: tuple
    index: int
    bin: int

    @property
    def slice(self):
        return slice_of(self.params[0])

    def pack(self):
        value = 0
        for i, param in enumerate(self.params):
            value |= (param & 0x3FFF) << (14 * i)
        for i, code in enumerate(self.variances):
            value |= code << (70 + 8 * i)
        value |= self.index << 110
        value |= self.bin << 123
        return value

    @classmethod
    def unpack(cls, value):
        params = tuple(signed(value >> (14 * i), 14) for i in range(5))
        variances = tuple((value >> (70 + 8 * i)) & 0xFF for i in range(5))
        return cls(params, variances, (value >> 110) & 0x1FFF, (value >> 123) & 7)


def propagate(fields, transport, edges, index):
    x, z, s, t, q = fields[:5]
    (c00, c10, c11, c20, c21, c22, c30, c31, c32, c33,
     c40, c41, c42, c43, c44) = fields[5:20]
    bin_index = curvature_bin(q, edges)
    material = transport.material[bin_index]
    d = transport.distance
    k = transport.curvature
    e = material.eloss

    # transport the parameters
    x1 = x + ((d * s) >> 12)
    z1 = z + ((d * t) >> 12)
    s1 = s + ((k * q) >> 12)
    t1 = t
    q1 = q + ((e * q) >> 16)

    # transport the diagonal variances
    v_x = c00 + ((d * c20) >> 11) + ((d * ((d * c22) >> 12)) >> 12)
    v_z = c11 + ((d * c31) >> 11) + ((d * ((d * c33) >> 12)) >> 12)
    v_s = c22 + ((k * c42) >> 11) + ((k * ((k * c44) >> 12)) >> 12) + material.ms_snp
    v_t = c33 + material.ms_tgl
    v_q = c44 + ((e * c44) >> 15) + ((e * ((e * c44) >> 16)) >> 16) + material.eloss_var

    params = tuple(sat14(p >> 10) for p in (x1, z1, s1, t1, q1))
    variances = tuple(enc8(v) for v in (v_x, v_z, v_s, v_t, v_q))
    return Record(params, variances, index, bin_index)


# chi-square

_RECIPROCAL = {}


def _reciprocal(va, vb):
    key = (va << 8) | vb
    entry = _RECIPROCAL.get(key)
    if entry is None:
        vs = DEC8[va] + DEC8[vb]
        if vs == 0:
            entry = (0, -1)
        else:
            p = vs.bit_length() - 1
            if p >= 4:
                m = (vs >> (p - 4)) & 15
            else:
                m = (vs << (4 - p)) & 15
            entry = (65536 // (16 + m), p)
        _RECIPROCAL[key] = entry
    return entry


def chi2_term(a, b, va, vb):
    reciprocal, p = _reciprocal(va, vb)
    if p < 0:
        return 65535
    r = a - b
    return min((r * r * reciprocal) >> p, 65535)


def chi2(its, tpc):
    total = 0
    for a, b, va, vb in zip(its.params, tpc.params, its.variances, tpc.variances):
        total += chi2_term(a, b, va, vb)
    return min(total, 65535)


# binning

class Placement(NamedTuple):
    bank: int
    address: int
    rule: int


class Binning:
    def __init__(self):
        self.next_free = [0] * SLICES
        self.open_page = [[None] * BINS for _ in range(SLICES)]
        self.open_fill = [[0] * BINS for _ in range(SLICES)]
        self.directory = [[0] * BINS for _ in range(SLICES)]
        self.written = [[False] * BINS for _ in range(SLICES)]
        self.banks = {}
        self.records = 0
        self.slice_drops = 0
        self.allocations = 0

    def place(self, record):
        s = record.slice
        b = record.bin
        opened = self.open_page[s]
        fills = self.open_fill[s]

        # rule 1: next slot of the bin's open page
        if opened[b] is not None and fills[b] < PAGE_RECORDS:
            owner = b
            rule = 1

        # rule 2: a free page becomes the bin's open page
        elif self.next_free[s] < PAGES:
            opened[b] = self.next_free[s]
            fills[b] = 0
            self.next_free[s] += 1
            self.allocations += 1
            owner = b
            rule = 2

        # rule 3: open page of the lowest bin with room
        else:
            owner = None
            for other in range(BINS):
                if opened[other] is not None and fills[other] < PAGE_RECORDS:
                    owner = other
                    break

            # rule 4: slice full
            if owner is None:
                self.slice_drops += 1
                return None
            rule = 3

        page = opened[owner]
        address = page * PAGE_RECORDS + fills[owner]
        fills[owner] += 1
        self.directory[s][b] |= 1 << page
        self.written[s][b] = True
        self.banks[(s, address)] = record
        self.records += 1
        return Placement(s, address, rule)

    def word(self, s, b):
        return self.directory[s][b] if self.written[s][b] else 0

    def page_fill(self, s, page):
        for b in range(BINS):
            if self.open_page[s][b] == page:
                return self.open_fill[s][b]
        return PAGE_RECORDS

    def page_list(self, s, bins):
        mask = 0
        for b in bins:
            mask |= self.word(s, b)
        mask &= (1 << self.next_free[s]) - 1
        return [page for page in range(PAGES) if (mask >> page) & 1]


# scoring

class Candidate(NamedTuple):
    chi2: int
    its_index: int
    tpc_index: int
    bank: int
    address: int

    @property
    def key(self):
        return (self.chi2, self.its_index, self.tpc_index)


def dispatch_order(its_count):
    return [bitrev10(j) for j in range(MAX_ITS) if bitrev10(j) < its_count]


def window(record, config):
    s = record.slice
    b = record.bin
    slices = range(max(0, s - config.window_slice), min(SLICES - 1, s + config.window_slice) + 1)
    bins = range(max(0, b - config.window_bin), min(BINS - 1, b + config.window_bin) + 1)
    return slices, bins


def score(its_records, binning, config):
    candidates = []
    scored = 0
    cut = config.chi2_cut
    for i in dispatch_order(len(its_records)):
        its = its_records[i]
        slices, bins = window(its, config)
        low = bins.start
        high = bins.stop - 1
        for s in slices:
            for page in binning.page_list(s, bins):
                for slot in range(binning.page_fill(s, page)):
                    address = page * PAGE_RECORDS + slot
                    tpc = binning.banks[(s, address)]
                    scored += 1
                    if not low <= tpc.bin <= high:
                        continue
                    value = chi2(its, tpc)
                    if value < cut:
                        candidates.append(Candidate(value, its.index, tpc.index, s, address))
    return candidates, scored


def arbitrate(candidates):
    its_used = set()
    tpc_used = set()
    matches = []
    for candidate in sorted(candidates, key=lambda c: c.key):
        if candidate.its_index in its_used or (candidate.bank, candidate.address) in tpc_used:
            continue
        its_used.add(candidate.its_index)
        tpc_used.add((candidate.bank, candidate.address))
        matches.append(candidate)
    return matches


# match stream

def match_word(candidate):
    return (candidate.chi2 << 32) | (candidate.tpc_index << 16) | candidate.its_index


def trailer_word(segment, matches, its_drops, tpc_drops, passes, reset=False):
    return ((1 << 62) | (int(reset) << 61) | ((segment & 0xFF) << 53)
            | (min(matches, 2047) << 42) | (min(its_drops, 1023) << 32)
            | (min(tpc_drops, 16383) << 18) | (min(passes, MAX_PASSES) << 4))


# scoring passes

def pass_bounds(candidates, lanes=LANES):
    """Fewest and most scoring passes of a segment with this many pairs under the cut."""

    # no store reaches the compaction level
    if candidates < COMPACT_ENTRIES:
        return 1, 1

    # Some lane must reach the compaction level once the others cannot hold
    # the rest, and every pass but the last arbitrates at least 128 pairs.
    fewest = 2 if candidates >= lanes * (COMPACT_ENTRIES - 1) + 1 else 1
    most = min(1 + candidates // KEPT_ENTRIES, MAX_PASSES)
    return min(fewest, MAX_PASSES), most


# stream alignment

class Segment(NamedTuple):
    number: int
    its_beats: list
    tpc_beats: list
    its_start: int
    tpc_start: int
    discarded: int


def _next_first(stream, position):
    while position < len(stream) and not beat_first(stream[position].data):
        position += 1
    return position if position < len(stream) else None


def _next_last(stream, position):
    while position < len(stream) and not stream[position].last:
        position += 1
    return position if position < len(stream) else None


def align(its_stream, tpc_stream):
    segments = []
    discarded = 0
    i = 0
    j = 0
    while True:
        i = _next_first(its_stream, i)
        j = _next_first(tpc_stream, j)
        if i is None or j is None:
            return segments, discarded
        difference = (beat_segment(its_stream[i].data) - beat_segment(tpc_stream[j].data)) % 256

        # open the segment on equal numbers
        if difference == 0:
            its_end = _next_last(its_stream, i)
            tpc_end = _next_last(tpc_stream, j)
            if its_end is None or tpc_end is None:
                return segments, discarded
            segments.append(Segment(
                beat_segment(its_stream[i].data), its_stream[i:its_end + 1],
                tpc_stream[j:tpc_end + 1], i, j, discarded))
            i = its_end + 1
            j = tpc_end + 1
            continue

        # drop the older segment
        if difference >= 128:
            end = _next_last(its_stream, i)
            if end is None:
                return segments, discarded
            i = end + 1
        else:
            end = _next_last(tpc_stream, j)
            if end is None:
                return segments, discarded
            j = end + 1
        discarded += 1


# block

class RingOp(NamedTuple):
    tag: int
    kind: str
    address: int = 0
    data: int = 0
    early: bool = False


class RingResult(NamedTuple):
    tag: int
    code: int
    address: int
    data: int
    status: int


class SegmentResult(NamedTuple):
    number: int
    config: Config
    its_records: list
    binning: Binning
    its_index_drops: int
    tpc_index_drops: int
    scored: int
    candidates: list
    passes: tuple
    matches: list
    beats: list
    counters: list


class Matcher:
    def __init__(self):
        self.staging = reset_registers()
        self.active = dict(self.staging)
        self.pending = False
        self.counters = [0] * len(COUNTER_NAMES)
        self.segments_done = 0

    def apply(self):
        self.active = dict(self.staging)
        self.pending = False

    def access(self, op, ingest_idle):
        code = OP_EARLY if op.early else 0

        # commit
        if op.kind == "commit":
            self.pending = True
            if ingest_idle:
                self.apply()
            return RingResult(op.tag, code | OP_COMMIT, REG_CONTROL, 1, STATUS_DONE)

        # staging write
        if op.kind == "write":
            if op.address not in STAGING_MASKS:
                raise ValueError(f"write to 0x{op.address:04x} is not modelled")
            if self.pending:
                return RingResult(op.tag, code | OP_REFUSED, op.address, op.data, STATUS_REFUSED)
            self.staging[op.address] = op.data & STAGING_MASKS[op.address]
            return RingResult(op.tag, code | OP_WRITE, op.address, op.data, STATUS_DONE)

        # read
        if op.address == REG_ID:
            data = ID_VALUE
        elif op.address in STAGING_MASKS:
            data = self.staging[op.address]
        elif REG_COUNTERS <= op.address < REG_COUNTERS + len(COUNTER_NAMES):
            data = self.counters[op.address - REG_COUNTERS]
            if data is None:
                raise ValueError(f"counter 0x{op.address:04x} is not known to the model")
        else:
            raise ValueError(f"read of 0x{op.address:04x} is not modelled")
        return RingResult(op.tag, code | OP_READ, op.address, data, STATUS_DONE)

    def run(self, its_stream, tpc_stream, operations=()):
        segments, _ = align(its_stream, tpc_stream)
        for op in operations:
            if op.tag > len(segments) or (op.early and op.tag == 0):
                raise ValueError(f"ring operation {op} has no segment to go with")
        results = []
        ring = []
        for k, segment in enumerate(segments):

            # apply a commit left pending by the previous segment
            if self.pending:
                self.apply()

            # serve operations between trailer k-1 and segment k
            for op in operations:
                if op.tag == k and not op.early:
                    ring.append(self.access(op, ingest_idle=True))

            result = self.process(segment, k)
            results.append(result)

            # serve operations made while segment k runs
            for op in operations:
                if op.tag == k + 1 and op.early:
                    ring.append(self.access(op, ingest_idle=False))
            self.counters = result.counters
        return results, ring

    def process(self, segment, position):
        config = decode_config(self.active)

        # ingest ITS
        its_records = []
        its_beats = 0
        for beat in segment.its_beats:
            if beat_null(beat.data):
                continue
            if its_beats < MAX_ITS:
                its_records.append(propagate(beat_fields(beat.data), config.its, config.edges, its_beats))
            its_beats += 1
        its_index_drops = its_beats - len(its_records)

        # ingest TPC
        binning = Binning()
        tpc_beats = 0
        for beat in segment.tpc_beats:
            if beat_null(beat.data):
                continue
            if tpc_beats < MAX_TPC:
                binning.place(propagate(beat_fields(beat.data), config.tpc, config.edges, tpc_beats))
            tpc_beats += 1
        tpc_index_drops = tpc_beats - min(tpc_beats, MAX_TPC)

        # score and arbitrate
        candidates, scored = score(its_records, binning, config)
        matches = arbitrate(candidates)
        tpc_drops = tpc_index_drops + binning.slice_drops

        # The pass count depends on the read order and on contention, so the
        # trailer carries the fewest passes and the counters only a certain count.
        fewest, most = pass_bounds(len(candidates))
        beats = [Beat(match_word(m), False) for m in matches]
        beats.append(Beat(trailer_word(segment.number, len(matches), its_index_drops, tpc_drops, fewest), True))
        single = most == 1

        # Every pair is scored in the first pass, so the pairs under the cut
        # are known whatever the number of passes.
        counters = [
            len(its_records), binning.records, its_index_drops, tpc_index_drops,
            binning.slice_drops, scored if single else None, 1 if single else None, None, None,
            None, len(matches), position + 1, segment.discarded,
            min(len(candidates), COUNTER_LIMIT),
        ]
        return SegmentResult(
            segment.number, config, its_records, binning, its_index_drops,
            tpc_index_drops, scored, candidates, (fewest, most), matches, beats, counters)
