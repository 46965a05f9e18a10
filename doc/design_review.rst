Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix that the
plan now carries (or why there is none) and the test or run that covers it.
Rows R1 to R13 come from the first review of the plan, rows S1 to S4 from a
second one, rows D1 to D12 from the review of the final revision's plan, and
rows S5 to S19 from the review of the scan segments, rows E1 to E5 from
the review of release 1.1's event-driven ``report_ready``, and row F1 from a
fault found in release 1.0 after its release. Whether a test has
passed is recorded in the testbench and run records, not here.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The 20 macros take 1.612 mm2, not 1.34. A 7 mm2 die leaves a core of
       about 1,926 um, which holds 1.28 mm2 of cells at 61%. Two lanes need
       about 9,600 scan flip-flops and the kit has no full adder, so the
       bottom-up estimate of 1.45 mm2 needs a 7.4 mm2 die.
     - blocks a target
     - Cells and area per unit are counted at the first synthesis. At RTL
       freeze the die is sized from 61% of the measured area; that outline
       and 7 mm2 are both goals, and a miss stays listed with its cause.
     - first-synthesis table in runs/; die derivation in the floorplan
       chapter at RTL freeze
   * - R2
     - The spectrum-store double row (1,569 um) leaves no room in a
       1,920 um core for the frame-buffer or GCC macros beside it.
     - costs a redesign
     - Eight macro rows drawn to scale, lanes on either side of the
       spectrum-store spine, grid halves in the south and north bands.
     - floorplan script's row table; placement and global route without
       overflow in the macro channels
   * - R3
     - An SRAM read takes 5.15 to 5.39 ns of 6.51 ns at the slow corner. A
       read register clocked 0.55 ns before its macro fails setup.
     - costs a tree rerun
     - Read registers sit in the wrappers at the macro pins, on the same
       clock leaf, at most 0.25 ns apart.
     - post-tree timing of every macro-to-register path; own skew script
   * - R4
     - In the sustained run the next frame arrives about 260 cycles after
       the hop ends, while the snapshot still reads every frame-buffer
       macro. One port cannot serve both, and a lost sample spoils three
       hops.
     - costs a rerun
     - The sample writer holds the crossed frame while the snapshot owns the
       frame buffer (290-cycle budget row).
     - bench run ``sustained``, bit-exact over consecutive processed hops;
       front-end unit test with frames every 256 cycles
   * - R5
     - Gating the frame-buffer and delay-table clocks between hops stops the
       delay-table load over the ring and about 110 of every 160 frame
       writes.
     - blocks the sustained run
     - Those macros and their write paths stay on the free-running clock.
     - bench runs ``sustained`` and ``workload`` (table loaded while hops
       pass); idle-ratio measurement
   * - R6
     - A delay of 160 against 0 gives a pair lag of 20 samples, word 36,
       which is another pair's word or an unwritten one.
     - blocks gate simulation
     - Pair lags saturate to -128 to +128 eighths; +128 reads the high half
       of word 31.
     - bench run ``limits`` with lags of +-127, +-128, +-129 and +-255
       eighths; grid unit test
   * - R7
     - The bit-reversed inverse output brings up to four half-word writes to
       one GCC bank in two cycles.
     - costs a rerun
     - A write queue in each lane, with an assertion that no write is lost.
     - transform unit test; assertion in every bench run
   * - R8
     - The workload is busy for 0.8% of its cycles, so power and IR drop
       averaged over it read about a sixth of full load.
     - target unproven
     - The workload prints ``busy_start_ns`` and ``busy_end_ns``; sign-off's
       power window is set on them.
     - sign-off power and IR checks on that window
   * - R9
     - At 25 MHz in shift mode a 110 ns TDM input delay or a 40 ns ring
       output delay cannot be met.
     - blocks sign-off in shift
     - Locked port budgets bind in ``func``. The shift constraints give the
       functional ports budgets that fit 40 ns, with their reason.
     - sign-off timing in ``shift``
   * - R10
     - ``report_ready`` set in ``core_clk`` and cleared in ``ring_clk``: a
       read just after a new report clears the flag, the delayed set raises
       it again, and the host reads one report twice and misses another.
     - costs a redesign
     - An unread flag in ``core_clk`` beside the report; a new report wins a
       same-cycle meeting; ``report_ready`` is its synchronized copy.
     - bench run ``report_race``; ring unit test
   * - R11
     - With the lane and grid gates shut between hops, a soft reset never
       reaches the tracker or the stage counters.
     - costs a redesign
     - Every core clock gate is open while soft reset is active.
     - bench run ``soft_reset`` between hops and mid-frame
   * - R12
     - Clearing the frame buffer after reset loses a sample at the core TDM
       rate.
     - costs a rerun
     - No clear; a saturating count of stored frames makes the snapshot
       write zeros; the core side of the TDM crossing resets on ``rst_n``
       only.
     - bench runs ``reset`` and ``soft_reset`` in mid-traffic
   * - R13
     - The delay-table load at 10 MHz is 1.0 M core cycles and the real-rate
       workload 1.55 M; gate simulation and mutants repeat every run.
     - costs sign-off time-outs
     - Ring and TDM at the core rate in every run but the workload, which
       loads the table during its first hop.
     - recorded bench run times in the testbench notes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A ring write to the delay table meets a grid read of the same
       single-port macro; the outcome was not specified.
     - wrong result
     - The grid read wins. The ring write waits in a holding register and
       is written whole in the next cycle without a grid read on that
       macro. The outcome is in the interface chapter.
     - grid unit test with table writes during a grid pass
   * - S2
     - A ring node released from reset while a frame passes takes a data bit
       for a start bit and may decode a write.
     - wrong result
     - After reset the node accepts a start bit only after 64 idle bits;
       the host leaves that gap after reset.
     - ring unit test (ring reset mid-frame); bench run ``reset``
   * - S3
     - In the final drop two trackers fed by score rank exchange talkers
       whenever the loudness order changes, so both see a jump.
     - wrong result (final drop)
     - Before the trackers, the two refined points are assigned to the
       tracks by the smaller total distance, direct or exchanged; a tie
       keeps the direct assignment, and a single valid candidate goes to
       the nearer valid track. Not built yet: it is part of the final drop.
     - final-drop bench case with alternating loudness (planned)
   * - S4
     - The register estimate leaves out the pipelines, and ``LANES`` is
       chosen by cell count, which can keep two lanes whose 61% die exceeds
       7 mm2.
     - blocks a target
     - At the first synthesis the largest ``LANES`` whose 61% die fits 7 mm2
       is chosen first, and the latency bound for that lane count applies.
     - first-synthesis area table in runs/

Final revision
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The plan's 0.074 mm2 with the base's buffering (x1.040) places the
       final revision at 66.0% of the base core, and 8% more logic at
       68.7%, over the floorplan check's 66% placed limit, while the
       requirement's 66% is on the scan-inserted basis.
     - blocks a target
     - Utilization of the final revision is derived from the base core on
       the requirement's basis (63.8% with the measured 0.085 mm2), with the
       placed figure beside it (66.4%). The check's placed limit for the
       final revision is 69%.
     - floorplan chapter, Utilization; floorplan check on the final layout
   * - D2
     - The Size table's area column does not follow from its own unit areas
       (0.081 mm2, not 0.074, when cells include registers).
     - wrong estimate
     - The table now gives the figures measured at synthesis by unit: 731
       registers, 5,074 cells, 0.075 mm2 of cells and 0.085 mm2
       scan-inserted.
     - synthesis of both revisions from one tree
   * - D3
     - At S = 1 to 3 every fine point of ``c1`` is far, so one talker at
       azimuth 5 starts two tracks (p4 and p5) that follow it for good.
     - wrong result
     - A point within three points of a near candidate stays near. The
       smallest useful S is 8, and below it a talker's skirt can still be
       far, as stated.
     - model test ``test_two_candidate_search`` (S = 1, 3, 4, 5 on one
       talker); grid unit test cases ``peak`` at S = 1 and 4
   * - D4
     - A ``c1`` at azimuth 0 of row 1 scores azimuths 61 to 63 of row 0 as
       far, so S = 61 finds a second point from p64 but not from p0.
     - wrong result
     - Fixed by the rule of D3: those points are within reach of ``c1``.
     - model test ``test_two_candidate_search`` (S = 61 and 63 from p0
       and p64); grid unit test ``row_start`` at S = 61
   * - D5
     - Talkers who take turns share track 0, which jumps on every turn, and
       track 1 never starts.
     - wrong result
     - A single valid candidate beyond ``jump_dist`` of the only valid
       track starts the free track. With S = 0 the assignment stays direct.
     - model tests ``test_talkers_who_take_turns_keep_their_tracks``,
       ``test_a_talker_who_moves_far_starts_the_free_track``; bench run
       ``dual_alternate``
   * - D6
     - Track 0 given a second point below ``SCORE_MIN`` while the hop's best
       score passes: its report's ``detect`` is undefined.
     - ambiguous spec
     - ``detect`` in each report is the detection of that track's own
       tracker: processed, point exists, score at least ``SCORE_MIN``.
     - tracker unit test, two-track part; bench run ``dual_alternate``
   * - D7
     - A ``SCORE_MIN`` write between the assignment stage and the update
       gives validity and detection on different values, and a
       ``SEPARATION`` write near ``grid_start`` has no stated outcome.
     - ambiguous spec
     - ``SEPARATION``, ``SCORE_MIN`` and ``jump_dist`` are sampled together
       at ``grid_start`` and passed to the assignment and both trackers. A
       write within the crossing's 2 to 3 cycles of ``grid_start`` applies
       to that hop or the next (order free).
     - tracker unit test, two-track part (settings rewritten after
       ``grid_start``)
   * - D8
     - With S set back from 16 to 0, a point near track 1 goes to track 1,
       so ``REPORT0`` differs from the base for up to four hops.
     - wrong claim
     - With S = 0 the assignment is always direct, and the claim is
       limited to S held at 0 since ``rst_n`` or soft reset.
     - model test ``test_assignment_rules``; bench base runs on the final
       revision
   * - D9
     - "Far when the distance is at least S" makes every point far at S = 0.
     - wording
     - Far requires S > 0.
     - model test ``test_separation_zero_is_the_base_search``
   * - D10
     - ``c2``'s range from a ``c1`` at azimuth 60 was not rounded to a
       multiple of 4, "eight words after" should be seven, and the single
       write of both reports was only implied.
     - wording
     - Corrected in the specification and interface chapters.
     - bench run ``report_race`` on the final revision
   * - D11
     - A talker who crosses a quieter one swaps tracks without a ``jump``.
     - undocumented behaviour
     - Documented: talkers closer than S give one candidate, and crossing
       talkers can leave on exchanged tracks. No rule on the grid's
       azimuths can separate them.
     - model test ``test_crossing_talkers_can_exchange_tracks``
   * - D12
     - The die is 2,920 um square, 8.53 mm2, against 7 mm2, and the final
       revision keeps that outline.
     - blocks a target (base)
     - Handled with the base die, and listed in pending while it exceeds
       7 mm2.
     - base floorplan and die runs

Scan segments
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S5
     - A 1 shifted through ``CONTROL[0]`` would assert the soft reset and
       clear the lanes and the sequencer in mid-shift.
     - none
     - None needed. The soft reset is registered in the sequencer, and
       ``test_mode`` selects ``rst_n`` as the processing reset, so no
       shifted bit reaches a reset pin.
     - ``make scan-sim`` (every chain shifted with ``test_mode`` high)
   * - S6
     - ``scan_en`` OR ``test_mode`` drives SCE of all five clock gates, so
       every gate is open in capture. A stuck-at on an enable net from the
       sequencer to a GATE pin passes every pattern.
     - test escape
     - Fixed: SCE takes ``scan_en`` alone (``arnprior_core``), so in
       capture each gate follows its functional enable. The gate pins are
       stated in the floorplan chapter, and synthesis adds no other gate.
     - clocking unit test (``test_mode`` high with ``scan_en`` low leaves
       every gate closed at idle; fails on the earlier OR)
   * - S7
     - A buffer on a segment link before the stitch would end the segment
       early and leave its later line flip-flops on no chain.
     - none
     - None needed. The stitcher runs on the global placement, which adds no
       cell, and stops if a plain flip-flop is not reached. The shift
       simulation traces through buffers and fails unless every flip-flop
       of the netlist is on a chain.
     - ``make scan-sim``, seen to fail with one flip-flop added to the
       netlist and with one removed from the description; shift simulation
       of the routed netlist
   * - S8
     - After clock buffering a segment spans several clock nets, so a later
       query by clock net finds shorter segments.
     - none
     - None needed. The swap, the stitcher and the floorplan check run
       before the clock tree, and later checks trace data pins only. The
       final revision is rebuilt from synthesis.
     - swap log (384 segments, 7,680 plain flip-flops); floorplan check
   * - S9
     - Skew between adjacent line flip-flops could fail hold on every link
       and cost 7,680 delay cells.
     - none
     - None needed. Links are timed and repaired like any path. The base
       needed 966 hold buffers on 873 of the 7,680 links, under 1% of the
       cells.
     - sign-off hold in ``func`` and ``shift`` at every corner; shift
       simulation of the routed netlist
   * - S10
     - With cuts only between elements of up to 64 flip-flops, two chains
       can differ by about 128, not by one segment.
     - wording
     - The cut rule and the bound are stated: a ``core_clk`` chain is within
       65 flip-flops of a sixth of the domain. No check holds a tighter
       limit.
     - stitch log (3,004 to 3,021 in the base)
   * - S11
     - Macro read data is unknown in capture, and the plan named no X source.
     - undocumented behaviour
     - Every wrapper registers its read data with no logic in between, so
       the logic after the macros is fed from scan flip-flops. The read
       registers are the X sources, and the logic that drives the macro
       inputs is observed only through the macros. Stated, not counted.
     - not covered
   * - S12
     - Pulsing all three clocks in one capture races across the crossings,
       and ``tdm_bclk`` and ``ring_clk`` paths are not timed at 40 ns.
     - undocumented behaviour
     - One domain is pulsed per capture, at least 244.14 ns (``tdm_bclk``)
       or 100 ns (``ring_clk``) after the last shift edge. No capture mode
       is added to the constraints.
     - not covered, no capture patterns in this revision
   * - S13
     - The chain description does not state its order, pads, plain
       flip-flops or inversions, and it is not handed off.
     - hand-off gap
     - The format is stated in the floorplan chapter. Handing off the file
       or a ScanDEF needs a flow change and is open.
     - ``make scan-sim`` holds the netlist to the description; hand-off not
       covered
   * - S14
     - ``scan_en`` is called static but changes for every capture, the test
       settings are not given, and no mode times the ``scan_en`` tree.
     - undocumented behaviour
     - A test-setup table and the ``scan_en`` settling rule (one shift
       period from a capture edge) are in the floorplan chapter, and the
       pin table is corrected. The scan pins already have 16 ns budgets in
       the shift constraints. Timing of the ``scan_en`` tree stays open.
     - sign-off timing in ``shift`` for ``scan_in`` and ``scan_out``;
       ``scan_en`` not covered
   * - S15
     - New flip-flops of the final drop would stay off the chains if the
       drop were an ECO.
     - none
     - None needed. The final revision is a full rebuild by the same flow,
       swap and stitch included, and is shifted with its own description.
     - ``make signoff-dual`` (``scan-sim``)
   * - S16
     - The serpentine starts at the south edge, but the scan pads are on the
       north, so the chain ends need long leads.
     - none
     - Accepted. The base's leads are up to about 3.9 mm, 34 mm in all, and
       are routed and timed like any net.
     - detailed routing without overflow; sign-off timing in ``shift``
   * - S17
     - "The plain flip-flops are untouched" reads as if the line flip-flops
       hold in capture.
     - wording
     - Corrected: each segment moves one place and its head takes the
       butterfly result.
     - not covered, no capture patterns in this revision
   * - S18
     - Six of the eight chains end on a flip-flop without a reset, so
       ``scan_out`` is unknown after reset. The reset check on the routed
       netlist fails (``scan_out`` 0xx0xxxx), while ``make xcheck`` runs
       before stitching, where ``scan_out`` is tied low.
     - check gap
     - Fixed: the stitcher ends every chain on a single scan flip-flop with
       a functional reset, and the reset check also runs on the stitched
       netlist of the placed database.
     - ``make xcheck-stitched`` (part of ``make xcheck``)
   * - S19
     - The plan routes signals on Metal2 to Metal5, the requirements on
       Metal1 to Metal5.
     - wording
     - The router's tracks are on Metal2 to Metal5 and it reaches the cell
       pins on Metal1, so signals use Metal1 to Metal5. The floorplan
       chapter is corrected.
     - floorplan check (routing layers)

Release 1.1
-----------

The planned change (``CONTROL[1]`` ``event_ready``, the event unread flag in
``STATUS[2]``, and a registered select that feeds the existing ``report_ready``
synchronizer) was reviewed with the requirements and the Interface chapter
only, before its RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The plan said that ``report_ready`` follows a write of
       ``event_ready`` within three ring cycles. The write is performed after
       bit 63, then crosses the request toggle, the command and select
       registers and the new register, and then the two ring synchronizer
       stages and the output register. At 10 MHz that is the fifth ring edge,
       and far later in ring cycles at the core rate.
     - costs a rerun
     - The Interface chapter bounds it as 5 ring cycles and 6 ``core_clk``
       cycles after the edge that samples bit 63.
     - bench run ``event_ready`` (monitor on every ``event_ready`` change)
   * - E2
     - The ECO splices three flip-flops into a ``core_clk`` chain, but the
       shift simulation reads the release's chain description, whose chain is
       three elements short.
     - costs a rerun
     - The ECO stage writes a new chain description in its own build folder,
       with the new elements in place, and the shift simulation of the ECO
       layout reads it.
     - ``make eco-checks`` (``scan-sim``)
   * - E3
     - A host that pulses ``soft_reset`` by writing 1 and then 0, as the
       chapter said, clears ``event_ready`` and is woken at every hop
       afterwards.
     - minor
     - Both writes must carry the wanted ``event_ready``. The chapter says so
       where it describes the pulse.
     - bench run ``event_resets`` (writes 0x3, then 0x2)
   * - E4
     - A write of ``soft_reset`` that reaches the core one cycle before the
       sequencer writes a report still lets that report through, with its
       flags. If it is ``lost`` it is an event report, against the claim that
       a track is never reported lost by a soft reset.
     - minor
     - The chapter states the case under Where requests meet: a report due
       within two cycles of the write is still written, and the order is
       free.
     - not covered by a directed run, since the ring places the write only
       to within 2 to 3 cycles
   * - E5
     - The table of resets had no row for the core domain held in reset while
       the ring runs.
     - minor
     - Row added: the event bits stay 0, ``report_ready`` stays low and
       accesses are dropped until the core's synchronizer releases.
     - bench run ``event_resets`` (``core_clk`` held)

Fault found after release 1.0
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - With ``core_clk`` held after ``rst_n`` rises, an odd number of TDM
       frames completed before the core's release left the frame toggle
       changed. The sample writer's edge detector, cleared by the core reset,
       took it as a new frame on the third core edge, so hop 1 held a frame
       from the reset and every hop boundary was one frame early. The
       specification's rule that an edge detector follows its toggle through
       reset held for soft reset only.
     - major
     - Release 1.1: a two-bit settle count masks the detector until the third
       ``core_clk`` edge after the core's release. Every other crossing was
       checked: the ring request crossing already waits 64 cycles, and the
       others are levels or answers.
     - bench run ``event_resets`` (frames in a held core reset, and a sweep
       of the last frame's end around the release)
