Interface
=========

Arnprior-SSL is seen from outside through a TDM receive port, a register ring
and a report-ready flag. This chapter gives what a verification engineer or a
host driver needs: pins, the two serial formats, the register map, the report,
the behaviour of each reset, and the outcome wherever two requests meet on one
resource.

Pins
----

Every signal pin passes through a pad of the kit's I/O library. Inputs are
sampled on the rising edge of their clock.

=================  =========  ===========  ==========================================
pin                direction  clock        function
=================  =========  ===========  ==========================================
``core_clk``       in                      processing clock, 153.6 MHz
``tdm_bclk``       in                      TDM bit clock, 4.096 MHz
``ring_clk``       in                      register ring clock, 10 MHz
``rst_n``          in         async        chip reset, active low
``tdm_data``       in         tdm_bclk     serial samples
``tdm_fsync``      in         tdm_bclk     frame sync, high for bit 0 of slot 0
``ring_in``        in         ring_clk     ring frames from the previous node
``ring_out``       out        ring_clk     ring frames to the next node
``report_ready``   out        ring_clk     a report is waiting to be read
``scan_en``        in         shift        high to shift (opens every clock gate), low for a capture, low in operation
``test_mode``      in         static       high in test (resets from ``rst_n``), low in operation
``scan_in[7:0]``   in         shift        scan chain inputs
``scan_out[7:0]``  out        shift        scan chain outputs, low after reset
=================  =========  ===========  ==========================================

Chains 0 to 5 are clocked by ``core_clk``, chain 6 by ``tdm_bclk`` and chain
7 by ``ring_clk``. The three clocks are asynchronous to each other. The chip
is timed with ``tdm_bclk`` at 4.096 MHz and ``ring_clk`` at 10 MHz. In
simulation the logic also works with either at any rate up to ``core_clk``.
``tdm_bclk`` and ``ring_clk`` may stop between frames.

TDM format
----------

A TDM frame has eight slots of 32 bit clocks, 256 bits in all. Slot ``s``
carries microphone ``s``. Its first 12 bits are the sample, two's complement,
most significant bit first. The remaining 20 bits are ignored. ``tdm_fsync`` is
high while bit 0 of slot 0 is sampled and low for the other 255 bits.

The receiver locks on the first bit sampled with ``tdm_fsync`` high and then
expects ``tdm_fsync`` every 256 bits. Either of the following is a frame-sync
error: ``tdm_fsync`` high at any other bit, or low at the bit where it is
expected. On an error the partial frame is discarded and the 8-bit saturating
count ``SYNC_ERRORS`` increments. If ``tdm_fsync`` was high, that bit starts a
new frame. If it was low, the receiver waits for the next ``tdm_fsync``.

A frame is complete when bit 255 has been sampled in lock. It then crosses to
``core_clk`` as a whole.

Hops
----

A hop is 160 consecutive frames, counted from the release of the core domain's
reset or of soft reset. From release 1.1 a frame that completes before the core
domain's release is dropped without a count. The hop number (16 bits, wrapping)
of the hop that ends with the ``160 * h``-th frame is ``h``. At the end of
every hop the chip decides whether to process it:

* The energy of a microphone is the sum of the squares of its 160 samples in
  the hop (unsigned, 32 bits).
* The hop is *processed* when the largest of the eight energies is at least
  ``ENERGY_THRESHOLD`` and no earlier hop is still being processed.
* A hop that passes the threshold while an earlier hop is still in flight is
  *skipped*. ``OVERRUN_COUNT`` increments, and the next report has the
  ``skipped`` flag.
* A hop below the threshold is *gated*. The tracker is updated without a
  candidate and the report is written at once.
* A gated hop that ends while an earlier hop is in flight is ignored: it
  writes no report and leaves the tracker as it is, so that reports keep
  their hop order.

A processed hop works on the 512 most recent samples of every microphone. Frame
positions that lie before the release of reset or soft reset are taken as
zero. The report of a processed hop is written when its grid search and
tracker update are complete. With ``tdm_bclk`` at 4.096 MHz and ``ring_clk``
at 10 MHz, the latency from the ``tdm_bclk`` edge that
samples bit 11 of slot 7 of the hop's last frame to the rising edge of
``report_ready`` is at most 15,360 ``core_clk`` cycles with two lanes and
24,576 with one.

Ring format
-----------

The ring is a chain of nodes, each of which forwards ``ring_in`` to
``ring_out`` through one register. A frame has 64 bits, sent most significant
field first:

==========  ==================================================
bits        field
==========  ==================================================
0           start, always 1
1           write (1) or read (0)
2 to 9      register address, most significant bit first
10 to 31    reserved, sent as 0 and forwarded unchanged
32 to 63    data, most significant bit first
==========  ==================================================

Between frames ``ring_in`` is low. A new frame may start in the bit after bit
63 of the previous one.

* A write frame is forwarded unchanged. Its data is written to the register
  after bit 63 has been received.
* In a read frame the host sends zero data. The node replaces bits 32 to 63 on
  ``ring_out`` with the register's contents.

The node has no address and acts on every frame, so any other node on the
ring must forward frames unchanged.

After a reset of the ring domain the node forwards bits but accepts no frame
until it has seen ``ring_in`` low for 64 consecutive bits, counted from the
release of its reset synchronizer two ``ring_clk`` edges after ``rst_n``
rises. The host must leave at least 68 idle bits after ``rst_n`` rises before
its first frame. A node that
is released in the middle of traffic therefore never takes a data bit for a
start bit. While the ring domain is in reset, ``ring_out`` and
``report_ready`` are low.

A ring access that arrives while the core domain is in reset and the ring
domain is not (the core's synchronizer not yet released) is dropped: a write
has no effect, a read returns zero, and the ring node's ``RING_DROPS`` count
increments. The core takes no access until 64 ``core_clk`` cycles after its
synchronizer releases, and the node learns of the core's state two or three
``ring_clk`` cycles late, so accesses in that time are dropped in the same way.
The node handles every access to ``RING_DROPS`` and to addresses from 0x18 up
by itself, so these are never dropped or counted.

Registers
---------

Registers are 32 bits wide. Writes to read-only or reserved addresses are
ignored, and reads of reserved addresses return zero. Bits outside the listed
fields are ignored on writes and read as zero. The reset values hold
after ``rst_n``. Soft reset changes no register except as stated.

=======  ====================  ======  ============  ================================================
address  name                  access  reset         contents
=======  ====================  ======  ============  ================================================
0x00     ``ID``                RO      0x41525031    chip identifier
0x01     ``CONTROL``           RW      0             [0] ``soft_reset``, [1] ``event_ready`` (from
                                                     release 1.1)
0x02     ``ENERGY_THRESHOLD``  RW      0xFFFFFFFF    hop energy threshold, unsigned
0x03     ``SCORE_MIN``         RW      0             [23:0] smallest score that is a detection, signed
0x04     ``TRACK_PARAMS``      RW      0x00023204    [5:0] ``jump_dist``, [11:8] ``jump_hops``,
                                                     [15:12] ``hold_hops``, [18:16] ``smooth_shift``
0x05     ``DT_ADDR``           RW      0             [9:0] delay-table point of the next load
0x06     ``DT_DATA_LO``        RW      0             delays of microphones 0 to 3, microphone m in [8m+7:8m]
0x07     ``DT_DATA_HI``        RW      0             delays of microphones 4 to 7, microphone 4+m in [8m+7:8m];
                                                     a write stores the point and increments ``DT_ADDR``,
                                                     which wraps from 1023 to 0
0x08     ``STATUS``            RO      0             [0] a hop is in flight (from its end until its
                                                     report is written, gated hops included),
                                                     [1] a report is unread,
                                                     [2] ``event_unread`` while ``event_ready`` is 1
                                                     (from release 1.1)
0x09     ``OVERRUN_COUNT``     RO      0             [15:0] skipped hops, saturating
0x0A     ``DROP_COUNT``        RO      0             [15:0] TDM frames dropped, saturating
0x0B     ``SYNC_ERRORS``       RO      0             [7:0] TDM frame-sync errors, saturating
0x0C     ``SEPARATION``        RW      0             [5:0] smallest azimuth distance of the second
                                                     candidate, 0 turns it off, 8 or more is useful;
                                                     in the base revision it reads 0 and ignores writes
0x0D     ``RING_DROPS``        RO      0             [15:0] ring accesses dropped, saturating
0x10     ``REPORT0_W0``        RO      0             report word 0; a read latches the whole report
0x11     ``REPORT0_W1``        RO      0             report word 1, from the latch
0x12     ``REPORT0_W2``        RO      0             report word 2, from the latch
0x13     ``REPORT0_W3``        RO      0             report word 3, from the latch
0x14-17  ``REPORT1_W0-W3``     RO      0             second report, from the latch; reserved in the
                                                     base revision
=======  ====================  ======  ============  ================================================

``soft_reset`` holds the sequencer, the lanes, the grid engine, the tracker and
the sample writer in reset for as long as it is 1. The host writes
``soft_reset`` as 1 and then as 0. A write of ``CONTROL`` sets both of its
bits, so from release 1.1 both writes must carry the wanted ``event_ready``. Registers, the delay table, the frame-buffer contents and the core side of
both clock-domain crossings are kept. While ``soft_reset`` is 1 every core
clock gate is open.

A TDM frame is dropped, and counted in ``DROP_COUNT``, when it crosses while
the sample writer is in soft reset, or while the frame before it is still held
because the snapshot owns the frame buffer. The second case cannot happen with
``tdm_bclk`` at or below the core rate.

``SYNC_ERRORS`` is counted in the ``tdm_bclk`` domain and read through a Gray
code crossing, so a read may return a count up to a few frames old.
``RING_DROPS`` is kept in the ring node.

Report
------

Every hop writes one report into the report register of the core. A report
that is written sets the *unread* flag. A read of ``REPORT0_W0`` copies the
whole report into the read latch, returns word 0 and clears the flag. Words 1
to 3 are read from the latch. ``report_ready`` is the unread flag synchronized
into ``ring_clk`` and driven from a register, so it can stay high for up to
three ring cycles after the read of word 0 has ended.

====  =========  ==============================================================
word  bits       contents
====  =========  ==============================================================
0     [31:24]    flags (below)
0     [15:0]     hop number
1     [9:0]      track point, ``{range[1:0], elevation[1:0], azimuth[5:0]}``
1     [19:10]    track azimuth in sixteenths of an azimuth step
1     [29:20]    best point of this hop
2     [31:0]     best score of this hop, sign-extended from 24 bits
3     [31:0]     largest microphone energy of this hop
====  =========  ==============================================================

Fields of a gated hop that belong to the grid search (best point, best score)
are zero.

====  ===============  ===========================================================
flag  name             set when
====  ===============  ===========================================================
0     ``valid``        the track is valid after this hop
1     ``processed``    the hop was processed
2     ``detect``       the best score reached ``SCORE_MIN``
3     ``jump``         the track jumped to the new point
4     ``held``         the track was kept without taking the new point
5     ``new``          the track started at this hop
6     ``skipped``      a hop was skipped since the previous report
7     ``lost``         the track was dropped at this hop
====  ===============  ===========================================================

Event reports
~~~~~~~~~~~~~

From release 1.1 the host can ask to be woken only by reports that change a
track. An *event report* is one whose flags include ``new``, ``jump`` or
``lost``. In the final revision a report is an event report when the flags of
``REPORT0`` or of ``REPORT1`` include one of them.

Beside the unread flag the core keeps an *event unread* flag. It is set when
an event report is written, whatever ``event_ready`` is, and cleared by the
read of ``REPORT0_W0`` that latches the report. An event report written in the
same cycle as that read sets the flag, and the latch takes the old report, as
for the unread flag.

``report_ready`` carries the unread flag while ``event_ready`` is 0 and the
event unread flag while it is 1. The choice is made in a core register whose
next value is taken from the next values of ``event_ready`` and of both flags,
so that the register always equals the flag that ``event_ready`` selects. That
register crosses into ``ring_clk`` through the synchronizer that carried the
unread flag in release 1.0, with the same lag. With ``event_ready`` at 0,
``report_ready`` and every register read are as in release 1.0: ``STATUS[2]``
reads 0 while ``event_ready`` is 0.

=====================================  ============================================================
case                                   outcome
=====================================  ============================================================
report without an event written        The new report replaces the event report, which is lost.
while an event report is unread        Both flags stay set, so with ``event_ready`` at 1
                                       ``report_ready`` stays high, and the read returns the newer
                                       report, whose flags show no event. Every report carries the
                                       track's ``valid`` flag and point, so the host still learns
                                       the track as it stands after the event.
``event_ready`` set to 1 while the     ``report_ready`` falls, and rises again at the next event
unread flag is set and the event       report.
unread flag is clear
``event_ready`` set to 0 while the     ``report_ready`` rises.
unread flag is set
``event_ready`` changed while both     ``report_ready`` stays high.
flags are set
read of ``REPORT0_W0`` while           Both flags are cleared, so an event that the host did not
``event_ready`` is 0                   ask to be woken by is counted as read.
=====================================  ============================================================

A write of ``event_ready`` reaches ``report_ready`` at the latest 5 ring
cycles and 6 ``core_clk`` cycles after the ring edge that samples bit 63 of
the write frame. At 10 MHz that is the fifth ring edge after it.

Resets and the event bits:

=====================================  ============================================================
reset                                  outcome
=====================================  ============================================================
chip reset (``rst_n``)                 ``event_ready``, both flags and the selecting register are
                                       0. ``report_ready`` is low until the first report after
                                       the reset sets the selected flag.
ring domain in reset while the core    ``report_ready`` is low. The core keeps writing reports and
runs (``ring_clk`` held after          setting its flags. Three ring cycles after the node's
``rst_n``, so its synchronizer has     release ``report_ready`` shows the selected flag. Because
not released)                          ``rst_n`` reset the core too, ``event_ready`` is 0 then and
                                       the selected flag is the unread flag.
core domain in reset while the ring    ``event_ready``, both flags and the selecting register are
runs (``core_clk`` held, so its        0, and ``report_ready`` is low, until the core's
synchronizer has not released)         synchronizer releases. Ring accesses are dropped as for any
                                       core reset, and TDM frames without a count.
soft reset                             Both flags, the report register and the latch are kept.
                                       ``event_ready`` takes bit 1 of the two ``CONTROL`` writes
                                       and nothing else changes it. The first detection after the soft reset
                                       starts a track, so its report is an event report. A track
                                       that was valid when the soft reset began is not reported
                                       as lost.
=====================================  ============================================================

A ring access in the first ring cycle after a reset ends has the outcome that
the Ring format section gives for any reset. After a chip reset or a reset of
the ring domain, a frame that starts before 64 idle bits is forwarded and not
taken. While the core domain is held in reset and in its first cycles after
release, an access is dropped and counted in ``RING_DROPS``. After soft reset
the register file has never been in reset, and every access is performed.

Second report
~~~~~~~~~~~~~

In the final revision the report register holds one report for each track.
``REPORT0`` describes track 0 in the format above, and ``REPORT1`` track 1 in
the format below. In both, word 1 bits [29:20] and word 2 hold the refined
point and score assigned to the track instead of the best point of the hop.
They are zero when the hop was gated or when the track was assigned a second
refined point that does not exist. How the two refined points are found and
assigned is given in the Final revision section of the Specification chapter.

====  =========  ==============================================================
word  bits       contents
====  =========  ==============================================================
0     [31:24]    flags of track 1, with ``processed`` and ``skipped`` as in
                 ``REPORT0``
0     [15:0]     hop number
1     [9:0]      track 1 point
1     [19:10]    track 1 azimuth in sixteenths of an azimuth step
1     [29:20]    refined point assigned to track 1
2     [31:0]     its score, sign-extended from 24 bits
3     [0]        ``exchanged``: track 0 was given the second refined point
3     [1]        ``found``: a second refined point exists
====  =========  ==============================================================

Other bits are zero. Both reports are written in the same cycle, which sets
the unread flag once. A read of ``REPORT0_W0`` copies both reports into the
read latch and clears the unread flag. The other seven words are read from
the latch, so all eight belong to the hop of the last ``REPORT0_W0`` read,
even when a new report is written while they are read. A read of ``REPORT1``
before any read of ``REPORT0_W0`` returns zero. The eight reads take 512
``ring_clk`` cycles (51.2 us at 10 MHz).

In each report of the final revision, ``detect`` is set when the hop was
processed, the refined point assigned to that track exists, and its score is
at least ``SCORE_MIN`` as sampled for the hop. It is the detection that the
track's own tracker saw, so ``REPORT0`` can show no detection while
``REPORT1`` does.

While ``SEPARATION`` has stayed 0 since ``rst_n`` or soft reset, the final
revision writes the base's report into ``REPORT0``, and ``REPORT1`` shows a
track that never starts. When ``SEPARATION`` is set back to 0 with track 1
valid, track 0 takes every point from the next processed hop on and track 1
is lost after ``hold_hops`` + 1 hops, but track 0 keeps the state that the
two-track hops gave it.

Point numbering
---------------

The grid has 1,024 points. Point ``p`` has azimuth index ``p[5:0]``,
elevation index ``p[7:6]`` and range index ``p[9:8]``. The delay table holds,
for each point, the arrival delay of every microphone in eighths of a sample
(unsigned, 0 to 255). The microphone pairs are numbered in the order
(0,1), (0,2), ... (0,7), (1,2), ... (6,7), from 0 to 27.

Tracker
-------

The tracker keeps a valid bit, the azimuth in sixteenths (``az_f``), the
elevation and range indices, a miss count and a jump count. A hop is a
*detection* when it was processed and its best score is at least
``SCORE_MIN``. With ``a``, ``e`` and ``r`` the indices of the best point:

* Detection and no valid track: the track starts at the point, ``az_f = 16a``,
  both counts are zero. Flags ``new`` and ``valid``.
* Detection within ``jump_dist`` azimuth steps of ``az_f >> 4``:
  ``az_f += (16a - az_f) >>> smooth_shift`` (arithmetic shift), elevation and
  range are taken, both counts are zero.
* Detection further away: the jump count increments. When it reaches
  ``jump_hops`` the track moves to the point as a new one would, with flag
  ``jump``, and the jump count is zero. Otherwise flag ``held``.
* No detection: with a valid track the miss count increments (saturating at
  15) and the jump count is zero. When the miss count exceeds ``hold_hops``
  the track is dropped, with flag ``lost``. Otherwise flag ``held``.

The track point is ``{range, elevation, az_f >> 4}``. The jump count is
compared after its increment, so ``jump_hops`` = 0 jumps at the first far
detection. A far detection leaves the miss count as it is. A dropped track
keeps its point and ``az_f``, which later reports show with ``valid`` clear.
``detect`` is set only for a processed hop, and ``SCORE_MIN`` and the score
are compared as signed 24-bit values.

Where requests meet
-------------------

===========================  ================================================================
resource                     outcome
===========================  ================================================================
frame-buffer port            The snapshot has the port for its 256 cycles. A frame that
                             crosses meanwhile is held by the sample writer and written when
                             the snapshot ends. The next frame is at least 256 cycles away.
spectrum store, in place     A microphone's raw words are all read before its first bin is
                             written. Lanes read from one macro while they write the other.
GCC write queue              Each lane queues its lag writes in four entries. The bit-reversed
                             lag order leaves at most three waiting, so the queue is never
                             full when a lag arrives; an overflow is an assertion failure.
delay table                  A grid read wins. A ring write waits in a holding register and is
                             written whole, all 64 bits, in the next cycle without a grid
                             read on that macro. A second ring write arrives at least
                             64 ring cycles after the first.
report register and latch    A new report and a read of word 0 in one cycle: the latch takes
                             the old report (both old reports in the final revision), and the
                             flag stays set for the new one.
event unread flag            From release 1.1, as for the unread flag: an event report and a
                             read of word 0 in one cycle leave the event unread flag set for
                             the new report.
soft reset and a report      A report that the sequencer writes within two ``core_clk``
                             cycles after the write of ``soft_reset`` reaches the register
                             file is still written with its flags, and may be an event
                             report (``lost``, say). The ring crossing places the write only
                             to within 2 to 3 cycles, so the order is free.
hop settings and a grid      In the final revision ``SEPARATION``, ``SCORE_MIN`` and
pass                         ``jump_dist`` are sampled together at ``grid_start``, and the
                             hop's assignment and both trackers use the sampled values. A
                             write applies from the next processed hop whose ``grid_start``
                             follows it. The ring crossing places a write only to within 2
                             to 3 ``core_clk`` cycles, so for a write that completes that
                             close to ``grid_start`` the order is free: it applies to that
                             hop or to the next. The base reads ``SCORE_MIN`` and
                             ``TRACK_PARAMS`` at the tracker update.
soft reset and a hop         The hop in flight is abandoned without a report. The tracker,
in flight                    hop number and sample count restart.
hop end during a frame       The hop is skipped and counted, as under Hops.
lags beyond 16 samples       A pair lag is saturated to -128 to +128 eighths before the GCC
                             word is chosen; +128 reads the high half of word 31.
ring access and core reset   An access already on its way when the core reset asserts is
                             either performed or dropped. A read returns its data only if
                             the data reached the node while the core was ready; otherwise
                             it returns zero and is counted. A write is counted as dropped
                             when the node sees the core not ready within 9 ``ring_clk``
                             cycles after bit 63, whether or not the core performed it.
===========================  ================================================================
