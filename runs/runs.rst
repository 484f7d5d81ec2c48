=========
Run Table
=========

1 Runs
======

Every flow run that decided something is listed below, one row a run, with
the commit whose files it ran. Slack is the worst at SS for setup and at FF
for hold, in picoseconds. Before the clock tree it is taken with ideal clocks,
and hold is not yet repaired. Area is the synthesized area of standard cells
and SRAMs, in square micrometres, and from routing on the flow's final design
area. Overflow and DRC count apply from global and
detailed routing on.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

2 Records
=========

The record of each run is a file of its own in this folder.

==========  =============================  =========================================================
Run         Record                         Subject
==========  =============================  =========================================================
P1          ``p1_slice_place.rst``         first synthesis and placement, partition
P2          ``p2_top_place.rst``           first placement of the top level
R1          ``r1_slice_route.rst``         partition scan, clock tree, routing and sign-off
R2a to R2c  ``r2_top_route_early.rst``     top level routed on early partition views
R3          ``r3_top_route.rst``           top level on the routed partition views, stopped
S1          ``s1_signoff.rst``             first sign-off of both levels and the own checks
R4          ``r4_slice_route.rst``         partition with widened M6 pins, routed and signed off
R4, R5      ``r5_top_route.rst``           top level on the final partition views, with the new grid
R6          ``r6_slice_route.rst``         partition on the revised floorplan, signed off
R7          ``r7_top_route.rst``           top on the revised floorplan, stopped at 820 markers
R8          ``r8_top_route.rst``           top on the corrected partition abstract
R9          ``r9_top_route.rst``           top with a slew margin at global route
C1          ``c1_clean_signoff.rst``       ``make signoff`` from a clean clone at ``441830e``
R10, R11    ``r10_top_eco.rst``            ECO stage on the routed top, signed off
C3          ``r10_top_eco.rst``            clean clone at ``42103ed``, stopped in its ECO stage
C4          ``c4_clean_signoff.rst``       ``make signoff`` from a clean clone at ``a5f00dc``, release 1.0
E1a, E1b    ``e1_top_eco1.rst``            functional ECO 1 on the released top, trials
C5          ``c5_clean_signoff.rst``       clean clone at ``37c9134``, stopped at the ECO's resynthesis
C6          ``c6_clean_signoff.rst``       ``make signoff`` from a clean clone at ``e544e95``, with ECO 1
C7          ``c7_clean_signoff.rst``       ``make signoff`` from a clean clone at ``efa17ef``, release 1.1
R12 to R14  ``r12_release_1_2.rst``       release 1.2: both levels laid out again, and ``make signoff`` (S2)
\-          ``tap_spread_hold_share.rst``  tap spread and hold-buffer share of the last runs
==========  =============================  =========================================================

The layout pictures are made by ``scripts/layout_picture.py`` from the DEF of
the run, with the M1 rails, the SRAM pins and the reserved M6 bands shown.
``tdf_filter.png``, the README's picture, is drawn by ``make picture``
from the final databases of partition run R13 and of the top's ECO stage in
run R14, release 1.2. ``tdf_slice_routed.png`` shows run R6 and
``tdf_top_routed.png`` run R11, drawn from R11's DEF with the kit's LEF
files, the two SRAM LEF files and the partition abstract. The top's picture
shows the die, the partition abstracts with their M6 power pins, the SRAMs,
the cell rows and the M4 to M7 wiring, with the H-tree trunk on M7 and its
legs on M6. A first redraw for R11 gave an empty die, because every one of
those LEF files names a FOREIGN cell, which KLayout leaves as an empty
placeholder for a GDS cell. The script now takes the LEF geometry and stops
when a master has none.
