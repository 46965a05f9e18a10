Scan segments through the FFT delay lines
=========================================

Run die-scan placed the committed netlist (104,289 cells, 18,465 registers) on
the 2,920 um die with the FFT delay lines as scan segments, to measure how much
of the die overrun the scan swap accounts for.

Cause
-----

The die is sized from 61% of the scan-inserted cell area, and the swap to scan
twins adds 14.5 um2 to every register. The delay stages of span 2 to 64 in
both lanes are plain shift registers on the lane clocks, with no reset, no
enable and no logic between their stages. Each bit lane is already a shift
path, so a scan multiplexer is needed only at its head.

Change
------

The swap finds every shift link by query (D net driven by the Q of a flip-flop
on the same clock net, with no other load) and keeps the delay-line flip-flops
plain. It stops if one of them has no link from its own stage. The query also
showed that the head of each bit lane is the stage's store register, not
``line[0]``, so every line flip-flop stays plain:

::

   scan segments: 384, with 7680 inner flip-flops kept plain; 897 shift links elsewhere stay on scan flip-flops
   scan swap: 10785 flip-flops

The stitcher chains segments as single elements, cuts each domain by flip-flop
count and writes the chain description that the shift simulation checks:

::

   scan chain 1: 3022 flip-flops in 816 elements, u_core/u_transform/g_lane[0].u_lane/u_fft.u_span_16.store_im[2]$_DFF_P_ to ...
   scan chain 4: 2978 flip-flops in 957 elements, u_core/u_transform/g_lane[1].u_lane/u_fft.u_span_64.store_im[6]$_DFF_P_ to ...

Results
-------

Cell areas are of the standard cells in the database after the scan swap,
before placement buffering. The die follows the floorplan chapter's formula,
cells / 0.61 + 1.612 mm2 of core and 720 um of pad and core ring.

================================  ==============  ==============
figure                            flow2           die-scan
================================  ==============  ==============
flip-flops swapped                18,465          10,785
plain flip-flops in segments      0               7,680
cells after scan swap             1.982 mm2       1.871 mm2
derived die side at 61%           2,925 um        2,883 um
derived die area                  8.56 mm2        8.31 mm2
placed cells                      2.074 mm2       1.952 mm2
placed utilization (2,920 die)    64.4%           60.6%
placed WNS / TNS, slow            0.00 / 0.00 ns  -0.15 / -0.26 ns
placed hold, ideal clocks         -0.65 ns        -0.65 ns
global-route overflow             19 tracks       19 tracks
chains on core_clk (flip-flops)   6 x 3,019       2,978 to 3,042
chain 6, chain 7                  220, 131        220, 131
================================  ==============  ==============

The saving is 0.111 mm2, 14.5 um2 on each of 7,680 flip-flops. It takes 42 um
off the die side, and the die at 61% stays 1.3 mm2 over the specification's
7 mm2.

The setup miss is outside the lanes, in the tracker, where a slow gate drives
a repair buffer's load:

::

   0.46    0.79 v max_cap74908/X (sg13g2_buf_2)
   0.74    1.53 ^ u_core/g_tracker[0].u_tracker/_464_/Y (sg13g2_nor2b_1)
                 -0.15   slack (VIOLATED)

The same seed gave a different placement, since the lanes are smaller. The
flow2 placement met setup by 0.00 ns, so this is placement variation and
not a path through a segment.

Checks
------

The shift simulation passed on every chain in the placed netlist, and the
floorplan check passed. The equivalence proof of the placed netlist against
the synthesized one, with ``scan_en`` and ``test_mode`` low, passed. Each new
check was also run once on a bad input and failed:

=================================  ==============================================  =====================================
check                              bad input                                       result
=================================  ==============================================  =====================================
swap cross-check                   segment cells widened to a whole stage          stops, stage registers with no link
chain description                  two flip-flops of a segment swapped             fails, flip-flop 1714 of chain 0
chain description                  chain 3 header one flip-flop long               fails, 3042 listed against 3043
shift simulation                   chain 3 length one flip-flop long               SCAN FAIL, 106 wrong bits
floorplan check                    one line flip-flop moved to lane 1's clock net  fails, segment on another clock net
=================================  ==============================================  =====================================

Placement repair put slew buffers on three segment links in lane 1
(``load_slew75537`` on ``u_span_64.g_flops.line[62][0]``). They are on the
functional path, so the segment still shifts through them.

Not run: clock tree, routing and hold repair on this placement, and the
shift-mode timing of the segments with a real clock tree.
