Early sign-off on the placed design
===================================

``signoff run signoff/arnprior.toml --early build/flow/placed.def`` on the DEF
of run place-2920-c.

The first run failed in sdc, constrained and exceptions:

::

   fail views: 2 cells or macros on signal nets have no Liberty view: sg13g2_IOPadIn, sg13g2_IOPadOut16mA
   fail clock/func: 18489 register clock pins have no clock
   fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0] ...
   fail output_delay/func: report_ready: no [[timing.port]] gives output_ns
   fail paths: 14 of 21 exceptions match no path in any mode

Sign-off reads only the kit's standard-cell and SRAM Liberty, so the clocks
stopped at the clock pads and nothing was timed. The configuration now gives
each corner the pads' Liberty as ``extra_lib``. The configuration also gives
``report_ready`` the 40 ns budget of ``ring_out``, the shift budgets of 16 ns,
and the port drivers and loads. In ``func`` the scan ports had false paths,
which left them without a delay; they are now bounded by one shift period with
``set_max_delay`` and have no hold relation.

The second run:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  exceptions   3 of 3 items passed, 117 s
   PASS  constrained  19 of 19 items passed, 118 s
           note: timed by set_max_delay alone, with no port budget: rst_n
   PASS  sdc          22 of 22 items passed, 118 s
   SIGNOFF PARTIAL arnprior (not signed off): 4 passed

An early run judges no slack, placement legality, clock latency or crossing, so
these remain unchecked on this layout.
