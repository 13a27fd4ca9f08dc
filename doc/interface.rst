Interface
=========

mancos_tm is seen from outside through two track streams, one match stream, the
register ring, clocks and resets, and the scan pins. This page gives everything
that can be observed at those ports, and is complete enough to build a testbench
from. Sizes and algorithms behind the ports are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - clk
     - in
     - 1
     - 
     - south
     - Core clock, 709 ps
   * - rst_n
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ring_clk
     - in
     - 1
     - 
     - south
     - Register ring clock, 4.0 ns, asynchronous to clk
   * - ring_rst_n
     - in
     - 1
     - async
     - south
     - Ring reset, active low
   * - its_tvalid, its_tready, its_tdata[511:0], its_tlast
     - in, out, in, in
     - 
     - clk
     - west
     - ITS track stream (AXI4-Stream)
   * - tpc_tvalid, tpc_tready, tpc_tdata[511:0], tpc_tlast
     - in, out, in, in
     - 
     - clk
     - north
     - TPC track stream (AXI4-Stream)
   * - match_tvalid, match_tready, match_tdata[63:0], match_tlast
     - out, in, out, out
     - 
     - clk
     - east
     - Match stream to the refit block (AXI4-Stream)
   * - ring_in_valid, ring_in_data[7:0]
     - in
     - 
     - ring_clk
     - south
     - Register ring input
   * - ring_out_valid, ring_out_data[7:0]
     - out
     - 
     - ring_clk
     - south
     - Register ring output
   * - scan_en
     - in
     - 1
     - 
     - south
     - Scan shift enable, 0 in functional mode
   * - scan_in[15:0], scan_out[15:0]
     - in, out
     - 16
     - clk, ring_clk
     - south
     - Scan chains; scan_out is 0 in the RTL until chains are stitched

The streams follow AXI4-Stream. A beat moves on a rising edge of clk at which
TVALID and TREADY are both high. The block never makes TVALID wait for TREADY,
and once match_tvalid is high it holds match_tdata and match_tlast until the beat
moves. TREADY is driven from a register, so an input beat can still be taken in
the cycle after TREADY falls only if TREADY was high at that edge; the block takes
no beat while its TREADY is low.

Track beat
----------

Both input streams use the same 512-bit beat. Bits [479:0] hold 20 fields of
24 bits in two's complement, field k at bits [24k+23:24k].

.. list-table::
   :header-rows: 1

   * - Field
     - Name
     - Meaning
   * - 0
     - phi
     - Azimuth at the detector's reference plane, as a signed offset from the
       quadrant centre. One unit is (pi/2) / 2^23 rad, so the quadrant spans
       -2^22 to 2^22.
   * - 1
     - z
     - Longitudinal position
   * - 2
     - snp
     - Local azimuthal slope
   * - 3
     - tgl
     - Dip angle tangent
   * - 4
     - qpt
     - Signed curvature, q/pT
   * - 5 to 19
     - cov
     - Covariance, lower triangle in row order: c00, c10, c11, c20, c21, c22,
       c30, c31, c32, c33, c40, c41, c42, c43, c44

Bits [511:480] are the flags.

.. list-table::
   :header-rows: 1

   * - Flag bits
     - Name
     - Meaning
   * - 480
     - null
     - The beat carries no track. A segment with no track of one detector is a
       single null beat with first and TLAST set.
   * - 481
     - first
     - First beat of a segment
   * - 495:488
     - segment
     - Segment number, the same on every beat of a segment and on both streams
   * - others
     - 
     - Ignored

Segments and stream alignment
-----------------------------

A segment is the beats from one beat with first set up to and including the next
beat with TLAST, on each stream. It holds up to 1,024 ITS and 8,192 TPC tracks.
Tracks beyond those counts are dropped and counted.

Each azimuth slice stores at most 256 TPC tracks, and a TPC track whose slice is
full is dropped and counted in TPC_SLICE_DROPS. A segment therefore keeps all of
its TPC tracks only while no slice receives more than 256, which is a miss
against the capacity of 8,192 TPC tracks a segment. A full segment spread
uniformly over the quadrant loses 201 TPC tracks (2.5%) on average, the
expectation for 8,192 tracks spread at random over 32 slices, and more when the
tracks cluster in azimuth.

Each stream is aligned before a segment opens. A stream discards beats until it
holds a beat with first set. When both streams hold such a beat, their segment
numbers are compared. If they are equal, the segment opens with both beats. If
not, the stream whose number is older (the difference, taken modulo 256, lies in
128 to 255) discards up to and including its next beat with TLAST, and the
comparison is made again. At a difference of exactly 128 both streams fit that
rule, and the ITS stream discards. Each discarded segment increments
SEGMENTS_DISCARDED.
In normal operation both finders start at the same segment number and nothing is
discarded. After rst_n the alignment starts afresh, so a segment that a reset cut
short on one stream is never paired with the other stream's next segment.

A beat with first set that arrives inside a segment is taken as an ordinary beat.

Match beat
----------

Bits 63:62 give the beat type: 00 for a match, 01 for a trailer.

.. list-table:: Match beat
   :header-rows: 1

   * - Bits
     - Content
   * - 63:62
     - 00
   * - 47:32
     - chi-square, unsigned with 4 fraction bits
   * - 28:16
     - TPC arrival index
   * - 9:0
     - ITS arrival index
   * - others
     - 0

.. list-table:: Trailer beat
   :header-rows: 1

   * - Bits
     - Content
   * - 63:62
     - 01
   * - 61
     - 1 on the reset trailer, else 0
   * - 60:53
     - segment number
   * - 52:42
     - matches sent in the segment (0 to 1,024)
   * - 41:32
     - ITS drops (index beyond 1,023), saturating at 1,023
   * - 31:18
     - TPC drops (index beyond 8,191, or slice full), saturating at 16,383
   * - 17:4
     - scoring passes of the segment (1 unless a store compacted), saturating at
       16,383
   * - others
     - 0

Each segment sends its matches best first, in ascending order of the key
{chi-square, ITS index, TPC index}, then one trailer beat with TLAST. A match
beat never has TLAST. A segment with no match sends the trailer alone. The reset
trailer has the reset bit set and every other field zero except the type. The
reset trailer is a one-beat packet with TLAST.

After every release of rst_n the match stream first sends one reset trailer, so
that the receiver can discard a packet that the reset cut short.

Register ring
-------------

The ring is a daisy chain of 8-bit nodes on ring_clk. A frame is seven
consecutive bytes with ring_in_valid high, header first. Frames may follow each
other without a gap. The node forwards every frame that is not addressed to it
with a delay of two ring_clk cycles, and after decrementing the hop count of a
request.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Content
   * - 0
     - 7:6
     - type: 01 write request, 10 read request, 11 response, 00 not used
   * - 0
     - 5:4
     - status in a response: 00 done, 01 refused, 10 no such register,
       11 core in reset
   * - 0
     - 3:0
     - hop count in a request, 0 in a response
   * - 1, 2
     - 
     - register address, low byte first
   * - 3 to 6
     - 
     - data, low byte first

A request with hop count 0 is taken by this node and does not travel on. The node
carries it out in the core domain and then sends a response frame with the same
address, the status, and the read data (a read) or the written data (a write).
The controller must have at most one request outstanding on the ring and must
wait for its response. A frame whose first byte arrives after the last byte of a
request to this node, up to the ring_clk edge that samples byte 4 of the
response on ring_out, is dropped whole: it is neither taken nor forwarded, and
the request and its response keep their address and data. A frame that arrives
later is taken or forwarded as usual. A write to a read-only register and an
access to an address outside the map complete with status 10 and change nothing.
A read answered with status 10 or 11 carries no register data. A response frame
or a request with a hop count above 0 is forwarded (the count decremented by one
in a request). A byte with ring_in_valid low ends an incomplete frame. One addressed
to this node is dropped. One for another node is forwarded as far as it came,
and the next node drops it.

Register map
------------

Addresses are word addresses. Staging registers read back their staged value.
Bits outside a register's fields read as 0.
Configuration written to them takes effect only through a commit.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x4D540002
     - Block identifier and version (0x4D540001 in release 1.3)
   * - 0x0001
     - CONTROL
     - WO
     - 
     - bit 0: write 1 to request a commit. Reads as 0 with status 00.
   * - 0x0002
     - STATUS
     - RO
     - 0
     - bit 0 commit pending; bits 15:8 segment number (from its beats) of the
       last closed segment; bits 19:16 LANES
   * - 0x0010
     - CHI2_CUT
     - staging
     - 0x0100
     - bits 15:0: a pair is a candidate if its chi-square is below this value
   * - 0x0011
     - WINDOW
     - staging
     - 0x11
     - bit 0 slice half-width (0 or 1); bits 5:4 bin half-width (0 to 3)
   * - 0x0012
     - BIN_EDGE_01
     - staging
     - see below
     - bits 13:0 edge 0, bits 29:16 edge 1, signed
   * - 0x0013
     - BIN_EDGE_23
     - staging
     - 
     - edges 2 and 3
   * - 0x0014
     - BIN_EDGE_45
     - staging
     - 
     - edges 4 and 5
   * - 0x0015
     - BIN_EDGE_6
     - staging
     - 
     - bits 13:0 edge 6
   * - 0x0018
     - ITS_TRANSPORT
     - staging
     - 0
     - bits 15:0 distance D, bits 31:16 curvature coefficient K, signed
   * - 0x0019
     - TPC_TRANSPORT
     - staging
     - 0
     - as ITS_TRANSPORT
   * - 0x0020 + 2e
     - ITS_MATERIAL_e_A
     - staging
     - 0
     - entry e (0 to 7): bits 15:0 scattering on snp, bits 31:16 scattering
       on tgl, unsigned
   * - 0x0021 + 2e
     - ITS_MATERIAL_e_B
     - staging
     - 0
     - bits 15:0 energy-loss coefficient E (signed), bits 31:16 energy-loss
       variance (unsigned)
   * - 0x0030 + 2e
     - TPC_MATERIAL_e_A
     - staging
     - 0
     - as ITS
   * - 0x0031 + 2e
     - TPC_MATERIAL_e_B
     - staging
     - 0
     - as ITS
   * - 0x0040
     - ITS_TRACKS
     - RO
     - 0
     - ITS tracks stored in the last segment (index below 1,024)
   * - 0x0041
     - TPC_TRACKS
     - RO
     - 0
     - TPC tracks written to banks in the last segment
   * - 0x0042
     - ITS_INDEX_DROPS
     - RO
     - 0
     - ITS tracks beyond 1,023
   * - 0x0043
     - TPC_INDEX_DROPS
     - RO
     - 0
     - TPC tracks beyond 8,191
   * - 0x0044
     - TPC_SLICE_DROPS
     - RO
     - 0
     - TPC tracks dropped because their slice was full
   * - 0x0045
     - CANDIDATES_SCORED
     - RO
     - 0
     - pairs scored by all lanes, in every pass
   * - 0x0046
     - SCORING_PASSES
     - RO
     - 0
     - scoring passes of the last segment scored
   * - 0x0047
     - SCORING_CYCLES
     - RO
     - 0
     - cycles from the start of the first scoring pass to the end of the last,
       compactions and the arbitration of earlier passes included
   * - 0x0048
     - LANE_BUSY_CYCLES
     - RO
     - 0
     - lane cycles with a pending record outside a compaction, summed over lanes
   * - 0x0049
     - LANE_CONTENTION_CYCLES
     - RO
     - 0
     - lane cycles with a pending record, outside a compaction and with no grant,
       summed over lanes
   * - 0x004A
     - MATCHES
     - RO
     - 0
     - matches sent
   * - 0x004B
     - SEGMENTS_DONE
     - RO
     - 0
     - segments whose trailer has been sent since rst_n (live)
   * - 0x004C
     - SEGMENTS_DISCARDED
     - RO
     - 0
     - segments discarded by stream alignment since rst_n (live)
   * - 0x004D
     - CANDIDATES_UNDER_CUT
     - RO
     - 0
     - pairs of the last segment scored whose chi-square is below CHI2_CUT,
       each pair counted once, summed over lanes (from ID 0x4D540002)

The bin edges reset to -3072, -2048, -1024, 0, 1024, 2048 and 3072. Counters are
32 bits and saturate. Each per-segment counter shows the last segment that
finished the phase it counts: ITS_TRACKS to TPC_SLICE_DROPS change when a segment
closes, CANDIDATES_SCORED to LANE_CONTENTION_CYCLES and CANDIDATES_UNDER_CUT
when its scoring ends, and MATCHES when its trailer is sent. Since scoring of
segment N+1 ends only after the trailer of segment N, the scoring counters of
segment N can be read from its trailer until the next scoring ends.

CANDIDATES_UNDER_CUT counts the pairs of a segment, an ITS record and a TPC
record inside the ITS track's slice and bin window, whose chi-square is below
CHI2_CUT. These are the candidates of the segment, whether a store kept them or
not. Every pair is scored in the first pass, so only the first pass is counted
and the count does not depend on the number of passes, on contention or on
LANES. It is the register to read when you tune CHI2_CUT, since
CANDIDATES_SCORED counts every pair read, in every pass.

The register exists from release 1.4 on, whose ID reads 0x4D540002. Release 1.3
reads 0x4D540001 and has no register at 0x004D, so a read there completes with
status 10. Read ID first if your software must serve both releases.

Configuration commit
--------------------

Writes to staging registers go to a staging copy. Writing 1 to CONTROL bit 0 sets
commit pending. The staged copy becomes active at the first cycle in which an
ingest is open and neither stream has passed a beat of the segment into the
propagators; beats wait in the input buffers for that cycle. Every segment
therefore runs under one configuration, and a commit made while the streams are
idle, before the first segment, or between segments applies to the next segment.
While a commit is pending, a write to a staging register is refused (status 01)
and changes nothing; reads are served.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - rst_n
     - 64 cycles of clk and 8 cycles of ring_clk, whichever is longer
     - Clears the segment state, stream alignment, counters, and the active and
       staged configuration (to the values above). Both TREADYs and
       match_tvalid fall at the third clk edge after rst_n falls at the latest,
       and stay low until the block is out of reset. A beat that moves at the
       edge at which TREADY falls is discarded. TREADY rises at the earliest at
       the fourth clk edge after rst_n rises. The reset trailer is the first
       match beat after the release. A ring request that the core was serving
       completes with status 11.
   * - ring_rst_n
     - 8 cycles of ring_clk and 16 cycles of clk, whichever is longer
     - Clears the ring node and its side of the crossing. A frame being
       received or sent is lost. The core runs on and keeps its configuration;
       a request that the core was serving completes there with no effect on
       the ring. The node may drop a frame whose first byte arrives at one of
       the first three ring_clk edges after ring_rst_n rises, and takes every
       later frame. A request outstanding when ring_rst_n falls gets no
       response, so the controller, reset with the ring, must not wait for it.

Both resets are taken synchronously in their own domain through a two-stage
synchronizer, so each clock must run during its reset. A reset shorter than its
minimum can leave the other domain's view of it unseen.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Directory update to a word that an update in flight is changing
     - Updates are applied one at a time as read-modify-write, so both pages
       are set. A page is added to a word at most once per allocation, and a
       record placed in another bin's open page adds that page to its own
       bin's word.
   * - A bank written by the binning unit while a lane wants to read it
     - Cannot occur: scoring starts only after the last record write of the
       segment has completed, and the next ingest opens only after scoring ends
       (after the last arbitration of a segment of several passes).
   * - Two lanes request one bank in one cycle
     - One is granted by the bank's rotating priority; the other waits. Only
       the order of scoring changes, never the candidates found.
   * - Ring write and ring read to one register
     - Requests are served one at a time in ring order, since only one may be
       outstanding. A read after a write returns the written value.
   * - Commit during traffic
     - Takes effect at the next segment, as in Configuration commit.
   * - Staging write while a commit is pending
     - Refused with status 01, the staging copy unchanged.
   * - Two candidates with equal chi-square
     - The lower ITS index goes first, then the lower TPC index.
   * - Two candidates of one ITS or TPC track
     - The first in key order is accepted; the other is dropped in arbitration.
   * - More candidates for one lane than its store holds
     - No candidate is lost. The lane compacts its store and the segment is
       scored in further passes over higher keys, so the matches are the same
       as with an unlimited store. The number of passes depends on bank
       contention when LANES is above 1, and on the order in which a track's
       records are read. A segment with N pairs under the cut takes one pass if
       N is below 240, and otherwise at most 1 + N / 128 passes; with LANES = 1
       it takes at least two once N reaches 240.
