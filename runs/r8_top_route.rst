==========================================
R8 Top on the Revised Floorplan
==========================================

1 Run
=====

The top was run from synthesis with
``make -f flow/flow.mk LEVEL=tdf_top final`` at commit ``441830e``, on the
views of partition run R6 written with the corrected edge strip. It repeats
run R7 in every other respect, and it reached the same figures up to global
routing (+7.7 ps SS setup, +10.1 ps FF hold, no overflow).

2 Detailed routing
==================

Detailed routing fell from 6,375 markers to none in seven iterations, in 38
minutes and at most 15.5 GB (R5: 56 minutes, 21 GB):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6375.
   [INFO DRT-0199]   Number of violations = 948.
   [INFO DRT-0199]   Number of violations = 677.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The extracted design met timing at +5.2 ps SS setup and +4.7 ps FF hold in
the flow's final report.

3 Sign-off
==========

``signoff run signoff/tdf_top.toml`` passed 26 checks, among them drc,
routing, lvs and clocks. The 259 DRC errors of R5 at the spine edges are gone,
and so is the 61.0 ps TT clock slew: the worst register clock-pin slew is
43.1 ps. Four checks failed:

.. code-block:: text

   ERROR ir      error drop/VDD: power.sources: ['M9', 9.576, 5.7] lies on no wire of VDD
   FAIL  electrical  fail slew/func/FF: 38 pins over; worst _21529_/A2 0.3478 ns (at most 0.32)
   FAIL  levels  fail tdf_slice: no run of its own has judged this GDS
   FAIL  record  fail wire_length_um: 2.5532e+05, recorded as 2.5016e+05 (within 5e+03)

The power sources in the configuration still held the bumps of the old die;
they are generated again from this run (commit ``a1f8159``). The 38 slew
misses (13 at TT, none at SS) all lie on one net of 115 loads in the egress
unit, driven by a BUFx24 placed by the repair at global route, whose
estimate had kept it under the limit. The repair at global route now aims
15% below the limit, which top run R9 checks. Levels failed because the
partition's own sign-off of R6 was still FAIL on its stale pending row, and
record because the wire length moved 2% with the new die.

==========================  =====================  ===================
Figure                      R8                     R5
==========================  =====================  ===================
Die                         269.568 x 236.79 um    253.152 x 248.40 um
Placed cells                20,873                 20,926
Cell area                   3,297.9 um2            3,302 um2
SS setup / FF hold          +4.6 / +6.0 ps         +6.1 / +6.0 ps
Clock latency at SS         342 ps                 342 ps
Worst clock-pin slew        43.1 ps                61.0 ps (TT)
Router markers, DRC         0, 0                   0, 259
==========================  =====================  ===================

4 Own checks
============

The own checks ran on partition run R6 and this run. All pass but flat
timing at SS in the functional mode:

.. code-block:: text

   SS     func   setup       -21.9        -781.9          93  u_egress.skid0_header[148]$_DFF_P_/D

   394.4  394.4   clock network delay (propagated)
   380.0  774.4 v input external delay
   ...
    50.3 1032.0 v place3815/Y (BUFx24_ASAP7_75t_L)      115 loads
   152.4 1184.4 ^ _21487_/Y (NAND2x1_ASAP7_75t_R)
   318.1 1259.1   clock network delay (propagated)      capture

The 93 failing endpoints take ``egress_ready`` through the same 115-load net
into the egress skid registers. The fill_req_ready paths of R5 no longer
fail. Two causes add up. The net's far loads are 152 ps from its driver, and
the capturing registers are clocked at 318 ps against the 394 ps that the
port budget refers to. That reference is the mean clock arrival of all
registers, four fifths of which lie in the partitions, and the spine's
registers come out about 40 ps earlier routed than on the estimate that the
clock scripts balance. The 5% derate on both clocks adds about 35 ps
more. The other figures were skew 85.9 ps at SS and 49.1 ps at FF,
insertion delay 421.7 ps, tap spread 1.1 ps at SS and 0.9 ps at FF, SLVT
16.2% and 10.0%, hold cells 6.62% and 6.37% of cell area, and the partition
outline at 54.8% utilization and aspect 1.462.
