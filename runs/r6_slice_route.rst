==========================================
R6 Partition on the Revised Floorplan
==========================================

1 Run
=====

The partition was run from synthesis with
``make -f flow/flow.mk LEVEL=tdf_slice views`` at commit ``51ae0ae``, at the
8 threads that flow.mk sets for every stage. It is the first run on the
revised floorplan of the Implementation Plan, section 5.1: 123.984 x 84.78 um
(314 rows), SRAM keep-outs on the pin sides only, the data banks two M4
pitches apart, 397 spine-edge pins on M5 tracks clear of every M5 strap, and
seven M6 bands placed symmetrically in database units. The whole run took
58 minutes, of which detailed routing took 44 in at most 11.9 GB (R4: 83
minutes in 20 GB). The views were then written one session per corner.

2 Results
=========

The flow's own slack at each stage and the sign-off figures are given below.

==========================  ===========  ==========  ==========  ==========
Stage                       SS setup     SS hold     FF hold     Markers
==========================  ===========  ==========  ==========  ==========
clock tree                  +5.4 ps      +19.8 ps    +10.0 ps
global route                +5.7 ps      +25.0 ps    +10.0 ps
final, extracted            +3.1 ps      +19.0 ps    +4.7 ps     0
``signoff`` slack           +3.1 ps                  +4.7 ps
==========================  ===========  ==========  ==========  ==========

Global routing had no overflow (M2 42.8%, M3 38.1%, M4 25.5%, M5 9.2%, M6
7.1%). Detailed routing fell from 8,544 markers to 28 in four iterations and
to none after six:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8544.
   [INFO DRT-0199]   Number of violations = 1397.
   [INFO DRT-0199]   Number of violations = 1135.
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

Both markers of R4 are gone. The M4 spacing at the bottom pin of data bank 1
had stood since R1; the 0.096 um gap between the banks cleared it. The M5
spacing at the end of a VSS strap had come from a pin beside the strap; no
pin is now within two M5 pitches of a strap.

``signoff run signoff/tdf_slice.toml`` passed every check but routing, which
failed only because its pending row was still listed after the markers had
gone. The row was removed at commit ``17d944f``. The figures were these:

==========================  =====================  ===================
Figure                      R6                     R4
==========================  =====================  ===================
Outline                     123.984 x 84.78 um     115.776 x 90.72 um
Aspect                      1.462                  1.276
Placed cells                20,221                 20,069
Cell area                   3,362.3 um2            3,347.9 um2
Utilization, routed         59.4%                  not recorded
Power (bench workload)      26.19 mW               26.15 mW
IR drop                     0.61%                  0.69%
Clock latency at SS         217 ps                 213 ps
Clock skew                  54.5 ps                51 ps
Hold cells                  2,181 (6.6% of area)   2,111 (6.4%)
Router markers, DRC         0, 0                   2, 0
==========================  =====================  ===================

3 Open
======

Setup at SS came out +3.1 ps, against +10.5 ps in R4, and hold at FF
+4.7 ps. Flat timing of both levels reads hold inside a partition a few ps
worse than the partition alone, so the flat check at FF is the one to watch.
The power and IR figures rest on the SRAMs' typical-only Liberty views and
are estimates.
