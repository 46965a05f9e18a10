Sign-off timing of the routed placement h
=========================================

``signoff run --only slack,electrical,clocks`` was run on the final DEF of run
route-2920-h (placement h, one ECO round on parasitics extracted by the flow).
The first rounds used a copy of the configuration whose ``[files]`` named the
back end's DEF and GDS and whose ``[platform] lef`` added the I/O cells' and
the bond pad's LEF, which sign-off does not read by itself. The configuration
now carries both, and the last run below was made with it
(``-D layout=...``).

First round
-----------

::

   PASS  clocks       19 of 19 items passed, 504 s
   FAIL  electrical   17 of 19 items passed, 298 s
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer89985/X 327.3 fF (at most 300), rebuffer90063/X 302.2 fF (at most 300)
   FAIL  slack        35 of 36 items passed, 299 s
         fail setup/func/slow_1p08V_125C: -0.28498 ns (at least 0), u_core/u_snapshot/snap_we$_DFF_PN0_/Q to u_core/u_transform/u_store.g_macro[2].u_macro.u_macro/A_DIN[16]; 5 of 38679 endpoints miss, by 0.5734 ns in all

The ECO had read +0.024 ns on its own extraction. Sign-off extracts the slow
corner at maximum RC, about 11% over the nominal rules that the flow uses, and
the long wires from the snapshot to the spectrum macros lose 0.3 ns by it.

Second round
------------

The ECO stage was run again on its own result, with sign-off's SPEF of the
slow and the fast corner (``ECO_FROM``, ``ECO_SPEF_SLOW``, ``ECO_SPEF_FAST``).
With those it read -0.467 ns before repair. It resized 18 cells, added 303
hold buffers (fast-corner hold at the SRAMs read 0.013 ns against the 0.1 ns
margin), routed 621 nets again in one round, and left no router or antenna
violation.

==========================  ==============  ==============
figure (sign-off)           first round     second round
==========================  ==============  ==============
setup, func, slow           -0.285 ns       +0.031 ns
setup, shift, slow          +3.677 ns       +3.674 ns
hold, func, fast            +0.032 ns       +0.129 ns
hold, func, slow            +0.335 ns       +0.406 ns
electrical                  2 pins over     pass
clocks                      pass            pass
clock latency (mean)        2.190 ns        2.197 ns
clock skew                  0.263 ns        0.263 ns
port skew                   0.213 ns        0.210 ns
clock slew                  67 ps           67 ps
==========================  ==============  ==============

Sign-off on the second round:

::

   PASS  electrical   19 of 19 items passed, 240 s
   PASS  slack        36 of 36 items passed, 242 s
   PASS  clocks       19 of 19 items passed, 405 s
   figures: period_ns=6.5104 setup_slack_ns=0.030539 hold_slack_ns=0.1292

One round from the routed database
----------------------------------

To bring a single round of ``make eco`` nearer sign-off, the stage now keeps
margins when it extracts the wires itself. Each was run from the routed
database of run route-2920-h and judged by sign-off:

================================  ===============  ====================  ========
margins of the ECO                setup (slow)     electrical            clocks
================================  ===============  ====================  ========
none (first round above)          -0.285 ns        2 pins over 300 fF    pass
setup 0.3 ns                      -0.092 ns        2 pins over 300 fF    pass
setup 0.4 ns, load limits 15%     -0.087 ns        pass                  not run
================================  ===============  ====================  ========

The last misses on four endpoints, led by
``u_core/u_grid/u_delay_table.g_macro[3].u_macro.rdata[23]`` to
``read_data[23]``, by 0.205 ns in all. A second round on sign-off's SPEF, as
above, remains the way to close it, and the final database is that of the
second round.
