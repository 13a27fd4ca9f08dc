mancos_tm specification
=======================

mancos_tm matches tracks of the inner tracking system (ITS) with tracks of the
time projection chamber (TPC) for one azimuthal quadrant of the online
reconstruction processor. It is one flat ASAP7 block clocked at 1.41 GHz
(709 ps), with 117,615 synthesized standard cells and 38 + LANES = 40 SRAM
macros at LANES = 2 (see the sizing paragraph under Units). The processor
carries four instances.

Each time-frame segment is taken in from two 512-bit streams, reduced to
128-bit records, binned by azimuth slice and curvature, scored pair by pair in
LANES scorer lanes, and arbitrated best first. Accepted matches leave on a 64-bit
stream to the refit block. The ports, formats, registers and resets are given in
:doc:`interface`; this page gives what is behind them.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Stream inputs
     - ``tm_axis_in``
     - 2-entry skid buffer at the pins of each input stream; TREADY from a flop
   * - Ingest control
     - ``tm_ingest``
     - Stream alignment, segment open and close, arrival indices, commit point
   * - Propagators
     - ``tm_propagator`` (DETECTOR 0 ITS, 1 TPC)
     - First-order transport to the matching radius; 128-bit record out
   * - Binning unit
     - ``tm_binning``
     - ITS record store, TPC page allocation, directory and its update queue
   * - Dispatcher
     - ``tm_dispatch``
     - ITS tracks in bit-reversed order, window, page lists to free lanes
   * - Crossbar
     - ``tm_xbar``, ``tm_xbar_group``
     - Bank allocation, read requests to the 32 banks, read data back with
       fixed latency; the groups hold the banks
   * - Scorer lanes
     - ``tm_lane`` (LANES copies)
     - One pair scored per cycle; candidates under the cut written to the store
   * - Candidate sorters
     - ``tm_cand_sorter`` (LANES copies)
     - Candidate store, compaction, and sweeps that deliver the store in key order
   * - Arbiter
     - ``tm_arbiter``
     - Merge of the sorters, used flags, match stream and trailers
   * - Ring node
     - ``tm_ring_node``
     - Ring frames on ring_clk, the ring side of the crossing
   * - Configuration
     - ``tm_cfg``
     - Staging and active configuration, counters, core side of the crossing
   * - Wrappers
     - ``tm_sram_256x128``, ``tm_sram_256x64``, ``tm_sram_256x32``,
       ``tm_clock_gate``, ``tm_sync``, ``tm_reset_sync``
     - Every macro, clock gate and synchronizer

LANES is the sizing parameter, with a range of 2 to 6, and is set to 2, the
lowest of the range. The first plan gave an estimate of about 88,000 cells.
At LANES = 2 synthesis gives 117,615 standard cells (the sign-off's
synthesized cell count, run r32) and 38 + LANES = 40 SRAM macros. The
first-order propagators take about 16,300 of them more than release 2.0's
101,302. Each lane with its crossbar port and sorter comes to about 19,800
cells (run r09), so a third lane would give about 137,000, beyond what the
sign-off fits on this machine in one level. The whole sign-off of this netlist
runs with four jobs (run r32). A segment with more than 478 pairs under the
cut is always scored in several passes (see Scoring passes).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Count
     - Macro
     - Size (um)
   * - TPC banks, one per azimuth slice
     - 32
     - fakeram_256x128
     - 16.72 x 84.0
   * - ITS record store
     - 4
     - fakeram_256x128
     - 16.72 x 84.0
   * - Candidate store, one per lane
     - LANES
     - fakeram_256x64
     - 16.72 x 42.0
   * - Directory, two copies
     - 2
     - fakeram7_256x32
     - 8.36 x 42.0

The macros are single-port, read with one cycle of latency, and have no write
mask. Their read data is valid only in the cycle after a read and must be
registered or used then. Each macro's clock passes through ``tm_clock_gate``,
enabled by the macro's chip enable. The macros have a typical view only, so
their timing is derated by 10% and every figure that rests on them is an
estimate.

Records
-------

Arithmetic below is on integers. ``>>`` is an arithmetic shift (floor
division by a power of two). ``sat14(v)`` limits v to -8192 to 8191.

A propagator works on the fields of one beat: x = phi, z, s = snp, t = tgl,
q = qpt, and the covariance terms cij. It uses its detector's configuration:
the distance D and coefficient K (signed, 16 bits) and the material entry of
the track's curvature bin (ms_s, ms_t, E, ev).

The curvature bin is the number of bin edges e0 to e6 for which
``sat14(q >> 10) >= ek``, so it lies in 0 to 7. Edges are meant to rise, but
the rule holds for any values.

Transport::

    x1 = x + ((D * s) >> 12)
    z1 = z + ((D * t) >> 12)
    s1 = s + ((K * q) >> 12)
    t1 = t
    q1 = q + ((E * q) >> 16)
    v_x = c00 + ((D * c20) >> 11) + ((D * ((D * c22) >> 12)) >> 12)
    v_z = c11 + ((D * c31) >> 11) + ((D * ((D * c33) >> 12)) >> 12)
    v_s = c22 + ((K * c42) >> 11) + ((K * ((K * c44) >> 12)) >> 12) + ms_s
    v_t = c33 + ms_t
    v_q = c44 + ((E * c44) >> 15) + ((E * ((E * c44) >> 16)) >> 16) + ev

Each parameter p1 becomes ``sat14(p1 >> 10)`` in the record. Each variance
becomes an 8-bit floating-point code, ``enc8(v)``, with a 4-bit exponent e and a
4-bit mantissa m:

* v at or below 0 gives code 0.
* v below 16 gives code v (e = 0).
* Otherwise, with p the position of the leading one of v, e = p - 3 and
  m = (v >> (p - 4)) & 15. An exponent above 15 gives code 0xFF.

A code decodes as ``dec8 = m`` for e = 0 and ``(16 + m) << (e - 1)`` otherwise,
so the largest variance is 507,904.

.. list-table:: Record, 128 bits
   :header-rows: 1

   * - Bits
     - Field
   * - 13:0
     - phi
   * - 27:14
     - z
   * - 41:28
     - snp
   * - 55:42
     - tgl
   * - 69:56
     - qpt
   * - 77:70, 85:78, 93:86, 101:94, 109:102
     - variance codes of phi, z, snp, tgl, qpt
   * - 122:110
     - arrival index (10 bits used for ITS)
   * - 125:123
     - curvature bin
   * - 127:126
     - 0

The arrival index of a track is the number of beats without the null flag that
came before it in its segment on its stream. ITS tracks at index 1,024 and above
and TPC tracks at 8,192 and above are dropped and counted, so an index never
wraps and every key is unique.

The azimuth slice of a record is ``clamp((phi + 4096) >> 8, 0, 31)``. The
quadrant spans phi from -4096 to 4095 in 32 slices of 256. Tracks outside it are
placed in slice 0 or 31. Residuals and windows never wrap.

Chi-square
----------

For each of the five parameters, with a and b the ITS and TPC fields and va and
vb their variance codes::

    r   = a - b
    sq  = r * r
    vs  = dec8(va) + dec8(vb)
    p   = position of the leading one of vs
    m   = (vs >> (p - 4)) & 15          if p >= 4
        = (vs << (4 - p)) & 15          otherwise
    R   = 65536 // (16 + m)             a 16-entry table
    term = min((sq * R) >> p, 65535)    and 65535 if vs = 0

The chi-square is the sum of the five terms, limited to 65,535. The covariance
fields of a beat, and so the variances of a record, count in units of 1/256 of
the square of a record field's unit (2^10 beat units). With that scale each term
is 16 r^2 / (var_ITS + var_TPC), so the chi-square carries 4 fraction bits, with
the reciprocal taken on a 5-bit mantissa. A pair is a candidate when the TPC
record's bin lies in the ITS track's bin window and its chi-square is below
CHI2_CUT. Its slice always lies in the slice window, since only pages of those
slices are read.

Segment pipeline
----------------

A segment passes through ingest, scoring and arbitration. Ingest N can overlap
the arbitration of segment N-1 when N-1 was scored in one pass, and nothing else
overlaps. Each phase ends on a condition, not a
count of cycles.

Ingest
~~~~~~

An ingest opens after rst_n, and again when the previous segment's scoring ends
if that segment took one pass, or when the arbitration of its last pass ends if it
took several (see Scoring passes). Both streams are aligned as :doc:`interface` describes, and then both
are taken at up to one beat per cycle each. A pending commit is applied in the
first cycle of an open ingest in which no beat of the segment has passed into a
propagator; no beat passes in that cycle. A stream holds TREADY low from the
cycle after its TLAST beat passes into the propagator until the next ingest
opens. Between its TLAST beat and the next ingest it takes at most one more beat,
at any edge, and that beat waits in the input buffer.

ITS track i goes to ITS macro i / 256 at address i mod 256.

A TPC record goes to the bank of its slice s. Each bank holds 32 pages of 8
records, and the binning unit keeps, for every slice, the next free page, and for
every slice and bin, an open page with its fill. A record of bin b is placed as
follows, and its address is page * 8 + slot:

1. If bin b has an open page with fewer than 8 records, the record takes the
   next slot of that page.
2. Otherwise, if the slice has a free page, that page becomes bin b's open page
   and the record takes slot 0. The directory word of (s, b) gets the page's bit.
3. Otherwise, the record takes the next slot of the open page of the lowest bin
   of slice s whose open page has fewer than 8 records, and the directory word
   of (s, b) gets that page's bit.
4. Otherwise the record is dropped and counted as a slice drop.

A slice therefore holds at most 256 records.

The directory copy of a segment alternates between the two macros with every
segment that closes, starting from macro 0 after rst_n. Segment N below is the
N-th segment closed since rst_n, not the segment number of its beats, which can
skip values when alignment discards a segment, and its copy is macro N mod 2. It holds one 32-bit word for
each slice and bin, at address s * 8 + b, with a bit for each page that holds a
record of that bin. Updates pass through a queue and are applied one at a time.
A written flag for each slice and bin is cleared when the ingest opens. The first
update of a word in a segment is a plain write that sets the flag; later updates
are a read and a write. Words not written in a segment are never read, so stale
masks and the used bitmap of an earlier arbitration stay invisible.

TPC TREADY is held low while the queue's free entries are no more than the
number of records that can be in flight between the input buffer and the queue
plus two, so no record ever lacks an entry.

The segment closes when both streams have delivered TLAST into the propagators
and both propagators, all record writes and the directory queue are empty. The
ingest counters are snapshotted then, and scoring starts.

Scoring
~~~~~~~

The dispatcher takes ITS indices in bit-reversed order: for j from 0 to 1,023,
index bitrev10(j), skipping indices at or above the segment's ITS count. This
spreads the lanes in azimuth even when the ITS finder sends tracks in azimuth
order. For each track it reads the ITS record, and forms the window: slices from
s - WINDOW.slice to s + WINDOW.slice and bins from b - WINDOW.bin to
b + WINDOW.bin, each clipped to its range. For each slice in the window it ORs
the directory words of the bins in the window (an unwritten word reads as 0),
and masks off pages at or above the slice's next free page. The pages left are
the track's page list, read once each, with each page's fill taken from the
binning unit's open-page registers (8 for a page that is no bin's open page).

A lane holds two tracks, the current one and the next, each with its page list.
The dispatcher hands a track to the lowest-numbered lane with a free slot.

The dispatcher forms one track's page list at a time, in C = S x B + 11 cycles
for a window of S slices and B bins after clipping. C is 12 under WINDOW = 0x00,
20 under 0x11 and 32 under 0x31, and 19 and 27 on average over tracks spread
evenly in azimuth. A lane takes R + 2 cycles for a track of R records, so every
lane stays busy only while tracks read at least LANES x C - 2 records (about 36
under the default window). With fewer, a lane idles and you get about
R / (LANES x C) candidates per lane-cycle, 0.45 at 17 records a track against
0.991 for full one-pass segments.

Every cycle the lane requests each bank in which its current track has a pending
record. Banks are allocated by two iterations of request, grant and accept. Each
bank grants one requesting lane by rotating priority. A lane with several grants
accepts one in rotating order. A pointer moves only when its grant is accepted in
the first iteration. The second iteration matches lanes and banks left free by
the first. The lane moves to its next track once every record of the current one
has been requested; reads still in flight are tagged with their track.

A read returns at the lane's input register exactly five cycles after its grant
is registered, from every bank. Each record read is scored: this is one
candidate scored. A candidate under the cut whose key lies in the pass interval
(see below) is written to the lane's store.

With no contention a lane scores one candidate in every cycle in which it holds a
pending record and is not held for a compaction, so candidates scored equal lane
busy cycles.

Scoring passes
~~~~~~~~~~~~~~

The key of a candidate is {chi-square, ITS index, TPC index}, 39 bits, and no two
candidates of a segment share a key. A store holds 256 candidates, fewer than a
segment can have, so scoring runs in one or more passes over successive key
intervals. Each interval is chosen during its pass so that every lane holds every
candidate of the interval among the tracks it scored, and the arbitration of a pass takes exactly the
candidates of its interval. The matches of a segment are therefore the greedy
assignment over every pair under the cut, in ascending key order, whatever their
number.

Pass p has a floor F (no floor in the first pass) and each lane has a ceiling C.
At the start of every pass each ceiling returns to the largest key and each store
is emptied (its count returns to 0; sorter sweeps read only the addresses below
the count, since the macros hold arbitrary data after power-up). A lane writes a candidate to its store only if
its key is above F and not above C. The dispatcher runs through the ITS tracks
in the same bit-reversed order in every pass, and from the second pass on it
skips every track whose ITS used flag is set, since none of its pairs can be
accepted.

When a lane's store holds 240 entries, the lane compacts it:

1. The lane stops requesting banks. The 16 free entries take the candidates
   still in flight between grant and store: at most one a cycle over the grant
   register, five cycles of read latency (six if a sixth is added), the eight
   scoring stages and the write, so at most 15. Each lane checks by assertion
   that its store never takes a write when full.
2. Once the last of them is written, the sorter finds the 128th smallest key in
   the store in 16 sweeps of its 8-entry insertion register, and that key
   becomes the lane's ceiling.
3. The sorter copies the 128 entries at or below the ceiling to addresses 0 to
   127 in one further sweep, and the lane resumes at address 128.

A compaction takes about 4,700 cycles, counted from the cycle in which the lane
stops requesting to the cycle in which it resumes; these cycles count neither as
busy nor as contention cycles. Every candidate of the pass with a key in
(F, C] has then been written and kept, since any candidate that was not written
or was discarded lies above the ceiling that excluded it.

A pass ends when the dispatcher has passed the last index of the bit-reversed
order, every lane is empty, no read is in flight, the last candidate write has
completed and no compaction is running. Its bound B is the smallest
ceiling of all lanes. The pass is the last one if no lane compacted (B is the
largest key). Otherwise the arbitration of the pass takes the stored candidates
with keys in (F, B], and the next pass starts with F = B once that arbitration
has ended. A lane whose ceiling lies above B also holds candidates above B, which
its sorter skips, and which the next pass scores again.

Every pass but the last arbitrates at least the 128 candidates that the lane with
the smallest ceiling kept, so a segment with N pairs under the cut (each counted
once, in the pass that arbitrates it) takes at most 1 + N / 128 passes. With the
largest window (3 slices of up to 256 records), N is at most 786,432. A pass
takes the scoring cycles of the tracks it dispatches, plus about 4,700 cycles for
each compaction and the cycles of its arbitration. In the workload no store
compacts and a segment takes one pass. With one lane a segment takes one pass
exactly when it has fewer than 240 pairs under the cut, so a full segment with a
pair for every ITS track always takes several. A segment in which each of the
1,024 ITS tracks has one pair at chi-square 2 and one at chi-square 20 takes about
seven passes with one lane, 17 compactions and about 1.1 million cycles, against
0.29 million for one pass with an unlimited store, since every pass before the
last arbitrates between 128 and 239 of the pairs at chi-square 2 and the tracks
so matched are skipped afterwards. The worst case, a cut near 65,535 with all
1,024 ITS tracks seeing the same 768 TPC records, takes over a thousand passes
and about 270 million cycles (0.19 s). Both input streams are held meanwhile,
because the next ingest waits for the last arbitration. The figures of the test
cases are in their run record.

Scoring ends when the last pass ends. The scoring counters are snapshotted then.

Each lane flags every record it scores whose pair is a candidate, that is, whose
bin lies in the window and whose chi-square is below CHI2_CUT, before the pass
interval is tested. In the first pass every ITS track is dispatched and every
pair of the segment is scored once, so the dispatcher sums these flags over the
lanes in the first pass only, and ignores them in later passes, which score
pairs again. The sum is N above, the pairs under the cut, each counted once. It
is snapshotted with the other scoring counters as CANDIDATES_UNDER_CUT, which
release 1.4 (ID 0x4D540002) adds. Release 1.3 (ID 0x4D540001) has no such
counter.

In a segment of one pass the next ingest opens at once. In a segment of several
passes it opens when the arbitration of the last pass has ended, because that
arbitration uses the other directory copy (see Arbitration).

Arbitration
~~~~~~~~~~~

A segment is arbitrated once for each pass. The TPC used bitmap is a directory
copy: address = bank address, bit = bank number. In a segment of one pass it is
the segment's own copy, N mod 2, which is no longer needed once scoring ends.
In a segment of several passes the segment's own copy is still read by the next
pass, so the bitmap is the other copy, (N + 1) mod 2, which no ingest writes
until the last pass has been arbitrated. The bitmap is cleared (256 cycles)
before the first arbitration of the segment. The ITS used flags are 1,024 flops,
also cleared before the first arbitration. Both are kept from pass to pass.

Each lane's sorter sweeps its store and keeps, in an 8-entry insertion register,
the smallest keys above the last key it emitted and not above B. A LANES-way
merge takes the smallest head each time. A pair whose ITS or TPC track is used is
dropped, and any other pair is accepted, marked used and sent. After the last
pair of the last pass the trailer goes out with TLAST. It carries the counters
snapshotted at segment close and at scoring end, never live counters of the next
ingest.

The result is the greedy assignment over all pairs under the cut in ascending key
order, and does not depend on which lane scored which pair, nor on the number of
passes.

Crossbar and bank latency
-------------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 0
     - grant and request
     - lane core, centre band
   * - 1
     - request at the bank group, driving the macro pins
     - edge of the bank row
   * - 2
     - macro samples the address
     - bank
   * - 3
     - group response, 8:1 for each lane
     - edge of the bank row
   * - 4
     - centre response, 4:1 for each lane
     - centre band
   * - 5
     - lane input register
     - lane

The latency is five cycles from every bank, within the bound of seven, so two
reads granted in consecutive cycles never meet at a lane. A sixth cycle, if
routed timing calls for one, goes into every path at the same edge together with
the tag pipeline. Every lane checks by assertion that each read returns in
exactly this number of cycles and from the bank it asked.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup uncertainty
   * - clk
     - clk
     - 709 ps
     - 21.3 ps
   * - ring_clk
     - ring_clk
     - 4.0 ns
     - 120 ps
   * - both, scan shift
     - same ports
     - 10 ns
     - 300 ps

Hold uncertainty is 8 ps. The two clocks are asynchronous. Either clock may run
at any frequency up to its rated one, at any ratio to the other. ring_clk may
stop while no frame is on the ring and no request is outstanding, and each clock
must run during its reset. Setup closes at SS (0.63 V, 100 C) and hold at SS and
FF, with 5% OCV.

Each reset passes as data through a two-stage ``tm_sync`` chain with no
asynchronous clear, inside ``tm_reset_sync``. The port handshake flops (both
TREADYs and the match output valid) are reset by the synchronizer output, and the
rest of the domain by a copy delayed by one flop. A beat taken at the edge where
TREADY falls is therefore taken while the logic behind it still runs, and is then
cleared. Every flop but the synchronizers has a synchronous reset or none, so it
can be a scan flop. A ``tm_clock_gate`` whose registers have a reset is enabled
while its domain is in reset, so that those registers see the reset. A gated
register loads only when its gate is enabled, so its enable is not repeated in
its own logic.

The ring crossing is a four-phase request and acknowledge with held data. Only
the request and acknowledge levels are reset. The held address, write data, read
data and status have no reset and load only at the start of a handshake, so a
reset on one side never changes data that the other side is about to capture.
Each side sees the other's reset through a synchronizer. A request met by the
other side's reset completes with status 11, and neither side starts a new
request until the other's level is low.

The modes are ``func`` (scan_en = 0) and ``shift`` (scan_en = 1). Chains never
mix clocks, and no chain ends on a synchronizer's first stage. Clock gates take
scan_en on their test enable. Every register group wider than 8 bits with an
enable is clock gated.

Floorplan
---------

The die is a rectangle sized for 56% utilization of macros and cells, with an
aspect ratio between 1 and 1.3. The outline was fixed at the first RTL freeze
from the measured cell area: 16,087 um2 of cells and 52,668 um2 of 40 macros
gave a core of 387.018 x 317.520 um and a die of 389.178 x 319.680 um
(124,412 um2, aspect 1.217). The outline stays fixed, so the first-order
propagators raise the netlist's utilization to 57.9% (18,512 um2 of cells),
a miss against the starting 56% that the pending list holds open.

.. list-table::
   :header-rows: 1

   * - Region
     - Height
     - Contents
   * - North band
     - 31.6 um
     - TPC input registers, TPC propagator, binning unit, TPC pins
   * - North bank row
     - 84 um
     - 2 ITS macros (west end) and banks 0 to 15
   * - Centre band
     - 97.4 um
     - ITS input registers and propagator (west), dispatcher, lanes, crossbar
       centre, directory macros, candidate macros, arbiter and match registers
       (east)
   * - South bank row
     - 84 um
     - 2 ITS macros (west end) and banks 16 to 31
   * - South band
     - 20.5 um
     - ring node, configuration, reset synchronizers, scan pins

The centre band must be at least 92 um high. In each bank row the macros stand
in facing pairs, one R0 and one MY, so that their pin edges share a channel of
at least 8 um. Nine pairs take 9 x (2 x 16.72 + 8) = 373 um of the width, and
the spare width widens the channels to 9.416 um. Every macro keeps a halo of
1.08 um, and the outer and inner 4.32 um of each channel are kept free of
cells for the wires that leave the pins. The channel holds the write data
register and clock gates of its two banks. The groups sit at the row's quarter
points, next to the centre band. M5 to M7 over the rows carry the crossbar.
Slices run in order along each row, so neighbouring slices are neighbouring
banks.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside
     - Inside
   * - ITS data in, its_tready out
     - 460 ps
     - 249 ps, so the ITS registers sit within about 30 um of the west pins
   * - TPC data in, tpc_tready out
     - 320 ps
     - 389 ps
   * - match out, match_tready in
     - 285 ps
     - 424 ps
   * - ring in and out (ring_clk)
     - 1.6 ns
     - 2.4 ns
   * - scan and other pins
     - 30% of the period
     - 70%

match_tready steers a 2-entry output skid buffer directly, since a registered
ready would send a beat twice. Every other input drives a register near its pin,
and every output comes from a flop.

Power and layers
----------------

Signals and clocks use M1 to M7. The grid uses M8 and M9 straps with M1 and M2
follow-pins and via stacks to the rails, and joins the macros' M4 pins through
stacks from M8. Static drop must stay under 3% per rail. Sign-off adds 4 mW for
each 256x128 macro and 2 mW for each smaller one on top of the macros' Liberty
power at the workload (about 3.9 mW each with the clock running), so the grid is
sized for up to 8 mW per 256x128 macro and 6 mW per smaller one, 312 mW for the
36 large and 4 small macros, with the logic's workload power on top. SLVT stays
under 25% of the cells and goes only where slack needs it.
