Specification
=============

Arnprior-SSL locates a talker from eight microphones by GCC-PHAT and a steered
response search over 1,024 grid points. Samples arrive at 16 kHz on one TDM
port. Every 160 samples (one hop, 10 ms) whose short-term energy passes a
threshold, the chip transforms a 512-sample frame of every microphone, forms
the 28 pair cross-spectra, normalizes every bin to unit magnitude, transforms
back, keeps 33 lags a pair, scores the grid and updates a track. Reports and
configuration travel on a register ring. The chip is one flat level in IHP
SG13G2, with its pad ring, at 153.6 MHz. The pins, serial formats, registers
and report are in the Interface chapter.

The base revision tracks one talker (``TALKERS = 1``). The final revision adds
a second track with the same outline, pads, macros and power grid. ``LANES``
sets the number of transform lanes, 1 or 2.

Levels and names
----------------

=================================  =============================================
item                               name
=================================  =============================================
chip level, with pads              ``arnprior``
core below the pads                ``arnprior_core``
modes                              ``func``, ``shift``
clocks, SDC names as the ports     ``core_clk``, ``tdm_bclk``, ``ring_clk``
base configuration                 ``signoff/arnprior.toml``
final configuration                ``signoff/arnprior_dual.toml``
=================================  =============================================

Clocks and resets
-----------------

============  ===========  ==========  =========================================
clock         frequency    period      domain
============  ===========  ==========  =========================================
core_clk      153.6 MHz    6.5104 ns   processing, all 20 SRAMs, register file
tdm_bclk      4.096 MHz    244.14 ns   TDM receiver
ring_clk      10 MHz       100 ns      ring node
============  ===========  ==========  =========================================

The clocks are asynchronous to each other. In ``shift`` all three run at
25 MHz. Setup uncertainty is 0.2 ns and hold uncertainty 0.05 ns on every
clock, with 5% on-chip variation.

Each domain has a reset synchronizer on ``rst_n``: asynchronous assertion,
release after two clock edges. ``test_mode`` passes ``rst_n`` straight through.
The soft reset bit ``CONTROL[0]`` is combined with the core reset for the
sequencer, lanes, grid engine, tracker and sample writer only.

Crossings:

=========================  ==============================  ==========================
from                       to                              scheme
=========================  ==============================  ==========================
TDM frame (96 bits)        core sample writer              held data, toggle synchronized
TDM sync-error count       core register file              Gray count, bit synchronizers
ring request (address,     core register file              held data, toggle synchronized
write, data)
core read data             ring node                       held data, toggle synchronized
core ready                 ring node                       level synchronizer
report unread flag         ``report_ready``                level synchronizer
=========================  ==============================  ==========================

From release 1.1 the last crossing starts at ``ready_flag``, a register of the
register file that holds the unread flag or, with ``CONTROL[1]`` set, the event
unread flag (Interface, Event reports). It takes the place of the unread flag
at the same synchronizer, so no crossing is added.

The core side of the TDM and ring crossings is reset by ``rst_n`` alone, never
by soft reset. Through a soft reset each edge detector keeps following the
synchronized toggle, so no transfer is seen when the soft reset ends. After
the core domain's own reset, which may end long after the other domains' when
``core_clk`` is held, each edge detector follows the synchronized toggle
without acting on it until the synchronizer's first sample has passed: 64
cycles for ring requests, and from release 1.1 three cycles for TDM frames. A
toggle left from the reset is therefore never taken.

Clock gating
------------

Five clock gates (kit cell ``sg13g2_slgcp_1`` behind ``clock_gate``) sit near
the root of ``core_clk``: one for each lane, one for each grid-engine half (the
tracker is on half 0's), and one for the spectrum-store and GCC-store
interfaces. Each opens one cycle before its logic's first use in a hop and
closes when the hop's report is written. Every gate is open while soft reset is
active and while ``scan_en`` is high. The frame-buffer and
delay-table macros and their write paths, the TDM receiver, the sample writer
with its energy accumulators, the sequencer, the register file and the ring
node stay on the free-running clocks. This keeps idle standard-cell power below
15% of full load.

Data flow
---------

1. **TDM receiver** (``tdm_bclk``). Assembles eight 12-bit samples a frame and
   hands each complete frame to ``core_clk`` in a 96-bit holding register with
   a toggle.
2. **Sample writer**. Writes each microphone's sample into the frame buffer
   with a 12-bit mask, accumulates the hop energies, keeps a saturating count
   of frames stored since reset (0 to 512) and signals the hop end after every
   160th frame. While the snapshot owns the frame buffer, it holds the crossed
   frame.
3. **Snapshot**. Copies the 512 samples ending at the hop's last sample, oldest
   first, from the frame buffer into the spectrum store in 256 cycles, all four
   macros in parallel. Positions older than the stored-frame count are written
   as zero.
4. **Forward transforms**. Each lane windows a microphone's frame, transforms
   it in a 512-point radix-2² single-path delay-feedback FFT and writes bins 0
   to 255 back into the spectrum store over the microphone's own words.
5. **Pairs**. Each lane forms ``X_i conj(X_j)`` bin by bin, normalizes it to
   unit magnitude, builds the conjugate-symmetric 512-point sequence, runs it
   through the same FFT (conjugated at the input, so it transforms backwards)
   and writes the real output at lags -16 to +16 into the GCC store.
6. **Grid engine**. Scores points by summing, over the 28 pairs, the GCC
   interpolated at the pair lag that the delay table gives. A coarse pass
   scores every fourth point; a fine pass scores the three neighbours on either
   side of the four best coarse points.
7. **Tracker**. Updates the track with the best point, and the sequencer
   writes the report.

Arithmetic
----------

The reference model (``model/kernels.py``) defines every value bit for bit.
All shifts of signed values are arithmetic (towards minus infinity), and
"saturate" clips to the 16-bit two's-complement range.

* Window: ``w[n] = floor(32767 (0.5 - 0.5 cos(2 pi n / 512)) + 0.5)`` for
  ``n <= 256`` and ``w[512 - n]`` above. The windowed sample is
  ``(x w[n]) >> 11``, 16 bits.
* Twiddles: ``Q[m] = floor(32767 cos(2 pi m / 512) + 0.5)`` for ``m`` from 0
  to 128. ``W^m`` is ``(Q[m], -Q[128-m])`` in the first quadrant and follows
  by symmetry in the others, so every stage uses one quarter-wave table.
* FFT: decimation in frequency, radix 2², in stages of span 256 and 128, 64
  and 32, 16 and 8, 4 and 2, then 1. Every butterfly halves its outputs. The
  second butterfly of a pair multiplies the lower quarter of the difference
  half by ``-j`` (negation saturated). After each pair, position
  ``n3 + (size/2) k1 + quarter k2`` is multiplied by ``W^(step n3 (k1 + 2 k2))``
  with ``step = 512 / size``, as ``saturate((a c - b s) >> 15)`` and
  ``saturate((a s + b c) >> 15)``, for every position including ``m = 0``.
  Output position ``p`` holds bin ``bitrev9(p)``.
* Cross-spectrum: ``(ar br + ai bi, ai br - ar bi)``, 33 bits a part.
* Unit magnitude: zero stays zero. Otherwise the pair is shifted so that the
  larger magnitude has 15 bits, turned into the right half plane, and a 12-step
  CORDIC vectoring its angle rotates ``(9949, 0)`` the opposite way, step by
  step, to about 16,384 in magnitude. DC and bin 256 are zero.
* Inverse: the sequence is conjugated (saturated) and transformed; the real
  part of output ``n`` is the GCC at lag ``n`` (``n < 256``) or ``n - 512``.
* Interpolation: the pair lag ``d_i - d_j`` in eighths is saturated to
  ``[-128, 128]``; word ``w = min((lag >> 3) + 16, 31)``, fraction
  ``f = lag - 8 (w - 16)`` (0 to 8), value ``lo + (((hi - lo) f) >> 3)``.
* Score: the sum of the 28 pair values, 24 bits signed. Ties go to the lower
  point number, both when ranking coarse candidates and for the best point.

Memories
--------

Every macro sits behind a wrapper that ties its BIST inputs off and its delay
select to 1 and registers its read data with no logic in between. A read
issued in cycle ``t`` is in the wrapper's ``rdata`` in cycle ``t + 2``. A write
with ``we`` needs no read and leaves ``rdata`` unchanged.

==============  ====================  =====  ======================================================
store           macros                word   contents
==============  ====================  =====  ======================================================
frame buffer    4 x 1P 256x48         48     macro m: microphone 2m in words 0 to 127, 2m+1 in
                                             128 to 255; frame f's sample of a microphone in word
                                             ``(f >> 2) mod 128``, bits ``[12t+11:12t]``, ``t = f mod 4``
spectrum store  4 x 1P 256x64         64     macro m: microphone 2m in words 0 to 127, 2m+1 in
                                             128 to 255. Raw: frame sample ``4q+t`` in word q, bits
                                             ``[16t+15:16t]``, sign-extended. Bins: bin ``2q`` in
                                             ``[31:0]``, ``2q+1`` in ``[63:32]``, real part low
delay lines     4 x 2P 256x32         32     two for each lane, the span-256 and span-128 stages;
                                             one complex value, real part low
GCC store       4 x 1P 256x32         32     pair p in bank ``2 (p >= 14) + (p mod 2)``, words
                                             ``32 ((p mod 14) >> 1)`` onward; word w holds lag
                                             ``w - 16`` in [15:0] and ``w - 15`` in [31:16]
delay table     4 x 1P 256x64         64     point p in macro ``p[9:8]``, word ``p[7:0]``;
                                             microphone m's delay in ``[8m+7:8m]``
==============  ====================  =====  ======================================================

At the slow corner the read access is 5.15 to 5.39 ns of the 6.51 ns period,
so each read register is placed at its macro's pins and clocked from the same
clock leaf, at most 0.25 ns apart.

Schedule
--------

With two lanes, lane 0 transforms microphones 0, 2, 1, 3 (macros 0 and 1) and
lane 1 microphones 4, 6, 5, 7 (macros 2 and 3), so that each lane reads one
macro while it writes the other. Input runs one sample a cycle; the FFT runs
without stalls and a frame's bins leave it a fixed latency after its samples.
Then both lanes run their pairs in lockstep, lane 0 pairs 0 to 13 and lane 1
pairs 14 to 27, on the same bin index: in every two cycles each spectrum macro
reads the word of bins ``2q`` and ``2q+1`` of both its microphones, and both
lanes take what they need. With one lane, lane 0 transforms microphones 0, 2,
4, 6, 1, 3, 5, 7 and runs all 28 pairs. The inverse input of a pair is bin 0
(zero), bins 1 to 255, zero, then the conjugates of bins 255 down to 1.

The grid engine reads one delay-table word a point and sends it to both halves.
Half 0 reads GCC banks 0 and 1, half 1 banks 2 and 3, each bank one word a
cycle, so the four banks sum four pairs a cycle and a point takes seven
cycles. The halves' sums are added once a point. The coarse pass covers points
0, 4, ... 1020; the fine pass covers ``c - 3`` to ``c + 3`` (without ``c``,
and within 0 to 1023) for each of the four best coarse points ``c`` in rank
order.

=============================================  ============  ============
phase (core_clk cycles)                        LANES = 2     LANES = 1
=============================================  ============  ============
frame crossing, energy decision, snapshot      290           290
forward transforms, with pipeline fill         2,650         4,700
28 pairs, with pipeline fill                   7,870         15,040
grid coarse and fine passes                    2,000         2,000
``c2`` and fifth candidate (final revision)    60            60
tracker, report, ``report_ready``              60            60
total                                          about 12,870  about 22,090
total, final revision                          about 12,930  about 22,150
bound                                          15,360        24,576
=============================================  ============  ============

At 4.096 MHz the end of slot 7 adds up to about 750 cycles before the frame
crosses, which both bounds hold.

Units
-----

=====================  ===========================================================
module                 function
=====================  ===========================================================
``arnprior``           pads and the core
``arnprior_core``      units, clock gates, reset synchronizers
``tdm_receiver``       TDM deserializer and frame sync (``tdm_bclk``)
``sample_writer``      crossing, frame-buffer writes, energy, hop end
``frame_buffer``       four 256x48 wrappers and the port multiplexer
``snapshot``           frame copy into the spectrum store
``sequencer``          hop decision, phases, clock-gate enables, report writing
``spectrum_store``     four 256x64 wrappers, ports from snapshot and lanes, fan-out
``transform_control``  microphone and pair schedule for ``LANES``
``lane``               window, FFT, cross-spectrum, normalizer, lag capture, write queue
``fft512``             radix-2² SDF FFT with its two 2P delay lines
``gcc_store``          four 256x32 banks, lane writes, grid reads
``delay_table``        four 256x64 wrappers, ring write holding register
``grid_engine``        coarse and fine passes, candidate ranking, best point
``grid_half``          pair lags, interpolation and accumulation for two banks
``tracker``            one track, instantiated ``TALKERS`` times
``register_file``      registers, report register, read latch, unread flag
``ring_node``          ring framing and the crossing to the register file
=====================  ===========================================================

Final revision
--------------

The final revision (``TALKERS = 2``) follows two talkers. Beside the best
coarse point, the coarse pass keeps the best coarse point that lies at least
``SEPARATION`` azimuth steps away from it. The fine pass refines the
neighbourhoods of both, the two refined points are assigned to two tracks, and
a second report carries the second track. No memory and no pin is added, and
the outline, pads, macro placement, power grid and report bound are those of
the base. ``SEPARATION`` and the second report are in the Interface chapter.

Separation
~~~~~~~~~~

The distance between two points is their azimuth distance ``|a1 - a2|``, with
``a = p[5:0]``, whatever their elevation and range. The azimuth index is a
line from 0 to 63 without wrap-around, as in the tracker's jump distance, so
azimuths 0 and 63 are 63 steps apart. Elevation and range are left out
because the grid resolves them poorly (about a quarter of the points share
their delays with the next range out). A distance in point numbers, or in all
three indices, would let the second candidate be the first talker at another
range or elevation.

With ``S`` the value of ``SEPARATION`` and ``c1`` the best coarse point, a
point is *apart* when ``S > 0`` and its distance to ``c1`` is at least ``S``.
With ``S = 0``, the reset value, no point is apart and the second track is
off. A coarse candidate is *near* when it is not apart, so ``c1`` is always
near. A scored point is *far* when it is apart and lies more than three
points from every near candidate, and *near* otherwise. A point within reach
of a near candidate therefore stays near whatever its own azimuth, and this
includes the neighbours of a ``c1`` at azimuth 0 in the previous row (azimuths
61 to 63). A far point is always a far candidate or a fine point of one.

Coarse points lie on azimuths ``4k``, so coarse candidates are 4 to 60 steps
apart and an ``S`` above 60 finds no far point. The smallest useful ``S`` is
8. Below it the skirt of one talker's peak can be far: a talker at azimuth 5
with ``c1`` at azimuth 4 gives a far point at azimuth 8 for any ``S`` up to
4, and the second track then follows the same talker. Values from 1 to 7 are
accepted and behave by the same rules.

Coarse pass
~~~~~~~~~~~

The coarse pass scores the base's 256 points in the base's order and ranks
its four best points as the base does. The grid engine also keeps, for each of
the 16 coarse azimuths ``4k``, the best coarse point of that azimuth over all
elevations and ranges. A later point replaces an entry only with a higher
score, so ties keep the lower point. After the pass the 16 entries are
scanned once, one a cycle, and ``c2`` is the best entry that is apart from
``c1``, ties to the lower point. It is therefore the best coarse point at
least ``S`` from ``c1``. There is no ``c2`` when ``S = 0`` or when ``S``
exceeds the distance from ``c1`` to both azimuth 0 and azimuth 60. A ``c1``
at azimuth 0 finds ``c2`` at azimuths from ``S`` rounded up to a multiple of
4 to 60, and a ``c1`` at azimuth 60 from 0 to ``60 - S`` rounded down to a
multiple of 4.

Ties follow the rank rule under Arithmetic. A far point that scores exactly
as high as ``c1`` has the higher number, so it becomes ``c2``. The scan runs
also when ``S = 0``.

Fine pass
~~~~~~~~~

The candidates are the base's four best coarse points in rank order,
followed by ``c2`` when none of the four is apart. When any of the four is
apart, ``c2`` is among them. Each candidate ``c`` is refined exactly as in the
base, over ``c - 3`` to ``c + 3`` without ``c`` and within 0 to 1023.

The *first refined point* is the best near point and the *second refined
point* the best far point over all scored points, candidates and fine points,
each with ties to the lower point. The first refined point always exists,
because ``c1`` is near. The second exists (it is *found*) when any scored
point is far. The two are different points, and the second is at least ``S``
steps from ``c1``.

With ``S = 0`` the candidates, fine points and first refined point are those
of the base, so the first refined point is the base's best point. The fine
pass scores at most 30 points (210 cycles) where the base scores 24
(168 cycles). With the 17 cycles of the entry scan the grid row of the
schedule grows by at most 59 cycles.

Track assignment
~~~~~~~~~~~~~~~~

``SCORE_MIN``, ``SEPARATION`` and ``jump_dist`` are sampled together at
``grid_start``, and the assignment and both trackers use the sampled values
for the hop. A refined point is a *valid candidate* when the hop was
processed, the point exists and its score is at least the sampled
``SCORE_MIN`` (signed). The distance from a candidate at azimuth ``a`` to a
track is ``|a - (az_f >> 4)|``, on the track's state before the hop. The
*direct* assignment gives the first refined point to track 0 and the second
to track 1, and the *exchanged* one gives them the other way round. The cost
of an assignment is the sum of its two candidate-to-track distances, in which
a track that is not valid counts zero. With ``S = 0`` the assignment is
always direct. Otherwise:

================  ==============================================================
valid candidates  assignment
================  ==============================================================
both              exchanged when its cost is smaller than the direct one's,
                  otherwise direct
one               with both tracks valid, to the nearer track (track 0 at equal
                  distance). With one track valid, to that track when the
                  candidate is within ``jump_dist`` of it, else to the free
                  track. With no track valid, to track 0. The other track gets
                  the other refined point
none              direct
================  ==============================================================

Talkers who take turns therefore keep one track each. While A talks alone,
track 0 follows A. When B talks alone beyond ``jump_dist``, B starts track 1
and track 0 is held without detection, and it is lost only if A stays silent
for more than ``hold_hops`` hops. A single talker who moves beyond
``jump_dist`` with one track valid starts the other track in the same way,
so the report shows ``new`` on one track and later ``lost`` on the other
instead of ``jump``. With both tracks valid a single candidate joins the
nearer track and jumps after ``jump_hops`` as in the base. When the loudness
order of two talkers changes, the exchanged assignment costs about zero, so
both tracks keep their talkers.

Two talkers closer than ``S`` give one candidate, because the quieter one is
near. When a moving talker crosses a quieter one, the quieter talker's track
misses while the two are unresolved and can be lost. The moving talker can
then take either track, so the two talkers can leave the crossing on
exchanged tracks. No rule on the grid's azimuths can separate two talkers
closer than ``S``.

Trackers
~~~~~~~~

The two trackers are instances of the base tracker, on ``clk_grid[0]``, with
the same ``TRACK_PARAMS`` (``jump_dist`` as sampled), and both are reset by
soft reset. Each updates with the refined point assigned to it, by the rules
under Tracker in the Interface chapter. A tracker sees a detection exactly
when its point is a valid candidate. A refined point that does not exist
reaches its tracker with ``processed`` low, and one below ``SCORE_MIN`` as a
hop without detection. A gated hop updates both trackers without a candidate.

The assignment is registered before the trackers. The refined points and the
track states stay still from ``grid_done`` to the update, so the register
takes them in the cycle of ``grid_done`` (or of the gated hop's decision) and
the update keeps the base's cycle.

Reports and registers
~~~~~~~~~~~~~~~~~~~~~

``REPORT0`` carries track 0 and ``REPORT1`` track 1, each with the refined
point and score assigned to it. ``REPORT1`` also records whether the points
were exchanged and whether a second refined point was found. Both reports are
written in one cycle, which sets the unread flag once. A read of
``REPORT0_W0`` latches both reports at once, so it and the seven words read
after it belong to one hop. The formats are in the Interface chapter.

Units and the base
~~~~~~~~~~~~~~~~~~

======================  =======================================================
unit                    change with ``TALKERS = 2``
======================  =======================================================
``grid_engine``         azimuth entries, entry scan, ``c2``, the fifth candidate,
                        near and far sides, ``SEPARATION`` sample, second point
``grid``                ``TALKERS`` and the second point's ports
``track_assign`` (new)  sampled settings, validity, the two costs and the
                        exchange decision, one register stage before the trackers
``tracker``             second instance
``arnprior_core``       second report fields
``register_file``       ``SEPARATION``, the second report register and latch
======================  =======================================================

Every addition sits in a generate branch on ``TALKERS = 2``. With
``TALKERS = 1`` the RTL elaborates to the base design, in which ``SEPARATION``
reads zero, ``REPORT1`` is reserved, and the schedule and reports are
unchanged, and it synthesizes to the same netlist as before the additions.
The define ``ARNPRIOR_TALKERS`` sets the default of the top's ``TALKERS``
(1 when it is not defined). The final revision gives the base's reports in
``REPORT0`` and a ``REPORT1`` with no valid track while ``SEPARATION`` has
stayed 0 since ``rst_n`` or soft reset, so every base case also runs on it.
When ``SEPARATION`` is set back to 0, track 0 takes every point from the next
processed hop on, and track 1 is lost after ``hold_hops`` + 1 hops.

Size
~~~~

Measured at synthesis, ``TALKERS = 2`` against ``TALKERS = 1`` of the same
tree, by unit. Cells include registers. The scan swap adds 14.5 um2 a
register (Floorplan, Utilization).

========================================  =========  =====  =========
addition                                  registers  cells  area mm2
========================================  =========  =====  =========
grid engine (entries, scan, sides, c2)    514        3,296  0.0505
``track_assign``, second report fields    35         801    0.0084
second tracker                            31         404    0.0049
``SEPARATION``, second report and latch   151        573    0.0109
cells                                     731        5,074  0.0747
scan swap                                                   0.0106
scan-inserted                                               0.0853
========================================  =========  =====  =========

This is 4.9% of the 103,624 cells of the ``TALKERS = 1`` synthesis and 4.3%
of the base's 1.969 mm2 of scan-inserted cells, which puts the final
revision at about 63.8% on the requirement's basis (Floorplan, Utilization).
The requirements allow about 8% more logic, which would give 65.9%, and
nothing is added to reach it. The azimuth entries dominate. Keeping them in
flip-flops is cheaper than storing the 256 coarse scores, which would need
6,144 flip-flops or a port on a macro of another unit.

Tests
~~~~~

The model's tests cover ``c1`` at azimuths 0 and 60 and at the start of a
row, ``S`` at and one above the distance of a far point, ``S`` above the
largest distance (no ``c2``), ``S`` from 1 to 5 on one talker, fine points
of near candidates, equal scores on both sides, one and no valid candidate
with each track state, talkers who take turns, a talker who moves far, a
talker who crosses another, and two talkers whose loudness alternates from
hop to hop, in which neither track may jump. The grid unit test runs every
base case at ``S = 0`` and further cases at ``S`` from 1 to 61 against the
model, and the tracker unit test runs the assignment with both trackers
against the model with settings written after ``grid_start``. The bench adds
two generated cases: talkers who take turns and then alternate in loudness
(``dual_alternate``), and two talkers closer than ``S`` (``dual_close``), in
which the quieter talker falls on the near side. Every base case also runs
on the final revision with ``SEPARATION`` at its reset value.

Verification
------------

The self-checking testbench drives the pins only and compares every report
with the reference model's. Its runs:

==================  ============================================================
run                 purpose
==================  ============================================================
``sustained``       delay table loaded over the ring, TDM and ring at the core
                    rate, at least four consecutive processed hops bit-exact,
                    largest report latency
``workload``        every clock at its functional period, the table loaded
                    during the first hop, one processed hop, FIGURE lines for
                    the power window
``reset``           ``rst_n`` in mid-traffic, an access in the first cycle after
                    release
``soft_reset``      soft reset between hops and in the middle of a frame
``limits``          energy at the threshold and one below, lags of +-127,
                    +-128, +-129 and +-255 eighths
``errors``          frame-sync loss, overrun with ``tdm_bclk`` faster than
                    ``core_clk``
``report_race``     report reads at every offset around a new report
``event_ready``     from release 1.1: ``event_ready`` and the event unread flag,
                    reads around an event report, each change of ``event_ready``
``event_resets``    from release 1.1: each reset alone with an event report
                    unread, and an access in the first cycle after each; TDM
                    frames that end while the core domain is held in reset
==================  ============================================================
