Trial die, 2,640 um
===================

The first synthesis was placed in the trial outline: die 2,640 um, core
1,920 x 1,920.24 um, the eight macro rows as planned. The floorplan, the scan
swap and the power grid ran. Global placement stopped at once:

::

   [INFO GPL-0019] Utilization:                   111.438 %
   [INFO LPN-0111] In region top-level: the cells, with padding, take 1942993.87 um^2,
   and the rows have 1743562.11 um^2 beside taps, fixed cells and blockages:
   199431.76 um^2 are lacking
   [ERROR GPL-0301] Utilization 111.438 % exceeds 100% in region top-level.

The scan-inserted cells (1.943 mm2) do not fit the rows that the macros and
their halos leave (1.744 mm2). By the plan's definition the utilization is
1.943 / 2.075 = 94%.

The die was therefore sized from the first synthesis: 1.969 mm2 / 0.61 plus the
macros' 1.612 mm2 is a core of 4.84 mm2, 2,200 um square, and with the pad ring
and core ring a die of 2,920 um (8.53 mm2). This is over the 7 mm2 of the
requirements, a miss that stands until area is recovered or ``LANES`` changes.
