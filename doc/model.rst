Reference model
===============

The reference model in ``model/`` computes every report of the chip bit for bit
from the TDM frames, the delay table and the configuration registers. It is
written in Python on integers, and it is the source of the expected reports in
the test cases.

========================  ==========================================================
file                      contents
========================  ==========================================================
``kernels.py``            window, FFT, cross-spectrum, unit magnitude, GCC words,
                          interpolation and the score of one point
``search.py``             coarse and fine passes of the grid engine, best point,
                          and the two refined points of the final revision
``tracker.py``            the tracker of the Interface chapter, ``TRACK_PARAMS``,
                          the track assignment and the two trackers
``arnprior_model.py``     hops, energy decision, snapshot, GCC store, report packing
``test_model.py``         tests of the model against numpy and against hand values
``test_dual.py``          tests of the final revision's search, assignment and reports
========================  ==========================================================

Operation
---------

``ArnpriorModel`` starts at the release of reset with the delay table loaded
and the configuration given. ``run(frames)`` takes the frames in arrival order
(eight 12-bit samples each) and returns one ``Hop`` for every complete hop of
160 frames. A hop carries its energies, its decision, the best point and score
of the grid search, the tracker's flags and state, and the four report words.
With ``talkers=2`` and a ``separation`` the model is the final revision: a hop
then also carries the two refined points, whether they were exchanged, and
the four words of the second report.

For each hop the model forms the eight energies and compares the largest with
``ENERGY_THRESHOLD``. Hops numbered below ``threshold_hop`` use the reset value
0xFFFFFFFF instead, which no hop can reach, so the case can describe a
configuration write that lands in the middle of traffic. A processed hop takes
the 512 samples that end with its last frame, with zeros for positions before
the first frame, and the model computes the spectra of all eight microphones,
the GCC words of all 28 pairs, the grid search and the tracker update. A gated
hop updates the tracker without a candidate and reports zero best point and
score.

The model does not cover timing. It assumes that every hop finishes before the
next one ends, so no hop is skipped and the ``skipped`` flag is never set. Soft
reset, the ring, frame-sync errors and dropped frames are not modelled, and
the configuration, ``SEPARATION`` included, stays the same for the whole
case.

Running
-------

The tests run with ``python3 -m pytest model`` from the top of the repository
and need numpy. Most checks are also run against a faulty input (a wrong bin
order, swapped microphones, a wrapped lag, other tracker parameters, a changed
case file) and must reject it. Note that the FFT is compared with numpy within
10 LSB for inputs up to half of full scale, because a full-scale complex input
can saturate in the rotations.

The test cases are written by ``python3 tests/cases/generate.py``, which
prints each hop's decision, flags, best point and the talker's point. The
cases come from noise generated with fixed seeds, so they can change with the
numpy version. The tests compare the committed cases with a fresh run.

Test cases
----------

The talker is band-limited noise (250 Hz to 5 kHz) with an RMS of 300, delayed
to each microphone by its table delay in the frequency domain, with
independent noise of RMS 6 on every microphone, rounded and clipped to
12 bits. The table comes from eight microphones on a circle of 8 cm radius.
Azimuth index a is ``a * 180 / 64`` degrees, the elevations are 0, 15, 30 and
45 degrees, and the ranges 0.6, 1.0, 1.8 and 3.2 m. Delays are taken from the
earliest microphone, at 343 m/s and 16 kHz, rounded to eighths and offset by
4. They run from 4 to 64 eighths, so every pair lag of the geometry is within
60 eighths. About a quarter of the points have the same delays as the point
one range further out, and the lower number then wins.

==================  ====  ==========  ============================================================
case                hops  TDM rate    exercises
==================  ====  ==========  ============================================================
``sustained``       6     core        a static talker at point 340, every hop processed, track
                                      started and smoothed, latency and idle power
``workload``        2     4.096 MHz   threshold hop 2: hop 1 gated while the delay table loads,
                                      hop 2 processed on a frame that is 320 samples long
``limits``          5     core        hop 2 exactly at ``ENERGY_THRESHOLD`` (processed), hop 3 one
                                      below (gated), a negative ``SCORE_MIN``, two table points
                                      with pair lags of +-127, +-128, +-129 and +-255 eighths that
                                      win in turn, and a jump between them
``tracking``        6     core        a talker that moves and pauses with ``TRACK_PARAMS``
                                      0x00011204: new, smoothed, held on a far detection, jump,
                                      held on a gated hop, lost
``dual_alternate``  10    core        final revision, ``SEPARATION`` 12: talkers at points 332
                                      and 552 take turns of three hops, so track 1 starts while
                                      track 0 is held, then talk together with the louder one
                                      alternating every hop, and neither track jumps
``dual_close``      6     core        final revision, ``SEPARATION`` 16: talkers at points 340 and
                                      538, six azimuth steps apart, merge into one near peak, so
                                      track 1 never starts although a far point is found
==================  ====  ==========  ============================================================

In ``limits`` the talker sits on point 1000 (delays 255, 128, 127, 126, 0,
255, 64 and 192) and then on point 972, which has the delays of 1000
subtracted from 255. Pairs whose lag is beyond the GCC window read lag +16 or
-16, and their values are part of the winning score. Hop 3 is scaled and two
samples of its loudest microphone are changed so that its largest energy is
exactly one below that of hop 2.
