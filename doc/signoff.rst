======================
Own Sign-off Checks
======================

1 Design
========

The sign-off command judges each level of the filter on its own. A small set
of project scripts measures what it leaves out: timing across both levels at
once, and the targets of the TDISP Security Filter Implementation Plan
(section 9) for which the command gives no figure. The scripts read the same
layouts, netlists and parasitics as the command, measure in OpenSTA or
OpenROAD, and write nothing outside ``build/own``.

The checks are listed below.

=====================  ===============================================  =============================  =========================
Check                  Figure                                           Limit                          Sessions
=====================  ===============================================  =============================  =========================
``flat_timing``        setup and hold WNS and TNS, both levels flat     no negative slack              SS and FF, func and shift
``slvt_share``         SLVT standard cells over all standard cells      at most 35% at each level      one
``insertion_delay``    clock arrival at every flip-flop of both levels  at most 600 ps                 SS, func
``clock_skew``         latest minus earliest flip-flop arrival          at most 100 ps at SS           SS and FF, func
``tap_spread``         arrival at the four partition clock pins         at most 15 ps at SS            SS and FF, func
``hold_share``         hold repair cell area over standard-cell area    under 10% at each level        one
``partition_outline``  start utilization, aspect, channel at the top    52% +/- 3, 3:2 +/- 10%, 12 um  one
=====================  ===============================================  =============================  =========================

Every check runs from the project root with
``make -f scripts/signoff/signoff.mk own-checks``, at most four sessions at a
time. Each session writes its log to ``build/own/logs``, prints its table, a
``RESULT`` line and a ``PASS`` or ``FAIL`` line, and exits non-zero when it
fails. The target then writes ``build/own/summary.txt`` with one row per
session and fails if any session failed. A single check runs under its own
target (``flat-timing``, ``slvt-share``, ``insertion-delay``, ``clock-skew``,
``tap-spread``, ``hold-share``, ``partition-outline``).

2 Inputs
========

The inputs are make variables, so that the flow's own files or any other
copy can be named on the command line. Their defaults are listed below. A
``%`` in a SPEF path stands for the corner (``SS`` or ``FF``).

===================  ==================================================  ==================================
Variable             Routed (``STAGE=routed``, the default)              Placed (``STAGE=placed``)
===================  ==================================================  ==================================
``SLICE_ODB``        flow results of ``tdf_slice``, ``6_final.odb``      copy of the flow's ``3_place.odb``
``TOP_ODB``          flow results of ``tdf_top``, ``6_final.odb``        copy of the flow's ``3_place.odb``
``SLICE_FLOORPLAN``  flow results of ``tdf_slice``, ``2_floorplan.odb``  the same
``SLICE_NETLIST``    ``build/signoff/tdf_slice/layout/final.v``          written from the copy
``TOP_NETLIST``      ``build/signoff/tdf_top/layout/final.v``            written from the copy
``SLICE_SPEF``       ``build/signoff/tdf_slice/parasitics/%.spef``       placement estimate of the copy
``TOP_SPEF``         ``build/signoff/tdf_top/parasitics/%.spef``         placement estimate of the copy
===================  ==================================================  ==================================

The placed stage serves work before routing. Its parasitics come from
``estimate_parasitics -placement``, so every figure it gives is an estimate,
and the placed databases have no clock tree, so the clock checks fail there.

3 Flat design
=============

3.1 Loading
-----------

Each flat session reads the Liberty of one corner, the netlist of the top and
then that of the slice, and links ``tdf_top``. It then reads the top's SPEF,
and the slice's SPEF once for each copy with ``-path u_slice0`` to
``-path u_slice3``. OpenSTA joins the two parts of a net that crosses a
partition pin. The slice netlist is read last because a later module of the
same name replaces an earlier one, and a netlist of the top alone may carry an
empty ``tdf_slice``. A session fails when a copy links to an empty module, or
when a driver whose net has a load has no parasitics.

The memories have a typical view only, which is read at both corners. The
constraints are the top's own (``tdf_top.func.sdc`` and ``tdf_top.shift.sdc``),
so the SRAMs carry the 10% derate of the SDC, and the partition's budgets and
SDC play no part.

The sequential cells are read from run-time copies in ``build/own/liberty`` in
which the clock gate's CLK to GCLK arcs have no ``when`` condition. With the
kit's files OpenSTA passes no rising edge through a gate whose SE is held
high, and in shift mode 2,994 of the 4,066 registers of the placed slice went
untimed.

3.2 Clock tree
--------------

The tree counts as built when no driver reaches more than 100 register clock
pins directly. Once it is built, the SDC is read with ``clock_tree_built`` set,
so the port budgets count from the propagated mean arrival as in the flow, and
the clocks are propagated. Without a tree, flat timing keeps ideal clocks, and
every flat check fails with the driver and its fanout in the message.

3.3 Flip-flop arrivals
----------------------

Insertion delay and skew use the late arrival of the active edge at every
flip-flop clock pin (cells ``DFF*``, ``SDF*`` and ``ASYNC_DFF*``), as timed with
the SDC's derates and its driving cell at ``clk``. The figures are therefore
about 5% above the tree's nominal delay. SRAM clock pins and clock gates are
left out. A flip-flop that receives no clock edge fails the session.

4 Checks
========

4.1 Flat timing
---------------

Four sessions cover SS and FF in both modes. Each reports WNS, TNS, the number
of violating endpoints and the worst endpoint for setup and for hold, followed
by the three worst paths of each. A session fails on any negative slack, on a
register clock pin without a clock edge, and on a check with no timed path.
A session of the placed design (about 85,000 standard cells) took under one
minute.

4.2 SLVT share
--------------

Each level's database is read on its own, so the top's count excludes the
partitions. Standard cells are all instances apart from macros and the
physical-only cells, which are taps (``TAPCELL*``), fill (``FILLER*``), decap
(``DECAP*``) and any other LEF well-tap or spacer. The log names the number
of each that was left out. The flavour is the suffix of the master name
(``_R``, ``_L`` or ``_SL``), and a standard cell with another suffix fails the
check. The share is counted in cells.

4.3 Insertion delay
-------------------

The figure is the latest flip-flop arrival over both levels at SS in the
functional mode. The log lists the latest flip-flop of the top and of each
partition copy.

4.4 Skew
--------

The figure is the latest minus the earliest flip-flop arrival over both
levels. It is judged at SS and reported at FF. It is a global figure, not the
skew of launching and capturing pairs, so it is never smaller than any
pairwise skew.

4.5 Tap spread
--------------

A hierarchical pin has no arrival in OpenSTA, so the arrival at each partition
clock pin is read at the earliest cell input behind it. The wire from the pin
to that input is the same in all four copies, mirrored ones included, so the
spread between copies equals that of the pins. The spread is judged at SS
and reported at FF.

4.6 Hold-buffer share
---------------------

Hold repair names every cell that it inserts ``hold<N>``, and the flow's own
report counts hold cells by that prefix, so the check does the same. The HB
delay cells are not counted by their master, because from the clock tree on
the flow frees them for every repair but the setup pass. Before the flow
barred them at placement, port buffering had taken 340 ``HB3xp67`` cells as
``input<N>`` and ``output<N>`` buffers in one placed slice. A hold fix made by
hand in an ECO must therefore carry the same prefix. The area of the hold
cells is divided by the standard-cell area of the same level, without macros,
taps, fill and decap.

4.7 Partition outline
---------------------

The start utilization is the area of standard cells and SRAMs over the
outline of the partition's floorplan database, taps left out, and must lie
within 3 points of 52%. The aspect is width over height, with the width along
the spine, and "about 3:2" is taken as 1.35 to 1.65. The outline of the final
database must equal that of the floorplan. At the top, the four ``tdf_slice``
instances must have the partition's outline, and the gap between the two
partitions of each row must be at most 12 um.

5 Failure rules
===============

A check passes only on a figure that it has measured. It fails on a missing
input, an incomplete link or annotation, a clock tree that is not built (for
the clock and flat timing checks), a report that it cannot parse, or a session
that gives no result within 1,800 s. The summary fails a session whose log
ends without a verdict line or is missing.

6 Self-tests
============

``make -f scripts/signoff/signoff.mk selftest`` runs one self-test per check.
Each plants one fault in a copy of the inputs under ``build/own/selftest``,
runs the check on the copy, and passes only when the check fails with a line
that names the planted fault. Before routing, the clock checks have no tree
to judge, so their self-tests use copies of the placed levels on which the
tree builder has built its default tree (``stock_tree.tcl``). Those copies
miss the clock targets even undamaged, which is why the self-test looks for the
planted object in the failure line and not only for a failure.

The self-tests below ran on the placed databases. The clean figure is that of
the same input without the fault.

=====================  ==================================================  ==============  ==============
Check                  Bad input                                           Clean           With the fault
=====================  ==================================================  ==============  ==============
``flat_timing``        slice netlist with the D pin of ``reset_n``         +20.7 ps        -2,875.5 ps
                       behind 30 ``HB4xp67`` cells, setup WNS at SS
``slvt_share``         slice database with every cell that has an SLVT     18.0%           100.0%
                       twin swapped to it
``insertion_delay``    top netlist with the clock pin of                   1,034.7 ps      1,850.1 ps
                       ``u_context.drain_ok`` behind 15 ``HB4xp67`` cells
``clock_skew``         slice netlist with the clock pin of ``reset_n``     522.7 ps        1,805.5 ps
                       behind 15 ``HB4xp67`` cells
``tap_spread``         top netlist with ``u_slice2/clk`` behind 4          51.9 ps         340.5 ps
                       ``HB4xp67`` cells
``hold_share``         slice database with an ``HB4xp67`` named            0.00%           12.25%
                       ``hold<N>`` in front of every flip-flop D pin
``partition_outline``  top database with ``u_slice1`` moved 3.24 um east   10.80 um        14.04 um
=====================  ==================================================  ==============  ==============

Each check failed with the line below.

=====================  ===================================================================================
Check                  Failure line
=====================  ===================================================================================
``flat_timing``        ``FAIL setup WNS -2875.5 ps, TNS -11117.7 ps at SS, func, worst endpoint
                       u_slice3/reset_n$_DFF_P_/D``
``slvt_share``         ``FAIL tdf_slice SLVT share 100.0% exceeds 35% (17175 of 17175 cells)``
``insertion_delay``    ``FAIL insertion delay 1850.1 ps at u_context.drain_ok$_SDFF_PN0_/CLK exceeds 600 ps``
``clock_skew``         ``FAIL skew 1805.5 ps exceeds 100 ps, earliest u_fill.g_queue[1].input_data[33]$_DFF_P_/CLK,
                       latest u_slice0/reset_n$_DFF_P_/CLK``
``tap_spread``         ``FAIL tap spread 340.5 ps exceeds 15 ps, earliest u_slice3, latest u_slice2``
``hold_share``         ``FAIL tdf_slice hold cells cover 12.25% of the standard-cell area, limit under 10%``
``partition_outline``  ``FAIL channel of 14.04 um between u_slice0 and u_slice1 exceeds 12 um``
=====================  ===================================================================================

7 Results
=========

The checks ran in run S2, ``make signoff`` on the final databases of
partition run R13 and top run R14 of release 1.2, with the netlists and SPEF
that ``signoff`` wrote for both levels in the same run. Both levels passed
``signoff`` in S2. The results are listed below.

==========================  =======  ==============================================================
Session                     Verdict  Result
==========================  =======  ==============================================================
flat_timing SS func         PASS     setup +1.4 ps, hold +17.5 ps
flat_timing SS shift        PASS     setup +5,588.2 ps, hold +17.5 ps
flat_timing FF func         PASS     setup +198.3 ps, hold +4.6 ps
flat_timing FF shift        PASS     setup +5,752.4 ps, hold +4.6 ps
insertion_delay SS func     PASS     435.9 ps, limit 600 ps
clock_skew SS func          PASS     81.5 ps, limit 100 ps
clock_skew FF func          PASS     63.0 ps, judged at SS only
tap_spread SS func          PASS     0.4 ps, limit 15 ps
tap_spread FF func          PASS     0.5 ps, judged at SS only
slvt_share                  PASS     ``tdf_slice`` 13.9%, ``tdf_top`` 12.9%
hold_share                  PASS     ``tdf_slice`` 6.61%, ``tdf_top`` 6.93%
partition_outline           PASS     utilization 54.9%, aspect 1.462, channels 10.80 um
==========================  =======  ==============================================================

Every TNS is 0.0 ps. The worst flat setup endpoint at SS lies inside a
partition (``u_slice1/u_miss_tracker.ready_request[63]``), at the
partition's own slack of +1.4 ps, so the flat design has almost no setup
margin at SS. The worst flat hold endpoint at FF is an input of data bank 0
in ``u_slice2``, also at the partition's own slack. The worst hold endpoint
at SS is a scan input in the top's dispatch logic.

The latest flip-flop at SS lies in a partition, and the skew inside one
partition copy is 79.3 ps of the 81.5 ps over both levels. The counts behind
the two shares are listed below.

=============  ==============  ==========  ==================  ==========
Level          Standard cells  SLVT cells  Hold cells          Hold share
=============  ==============  ==========  ==================  ==========
``tdf_slice``  20,162          2,801       2,181 (222.6 um2)   6.61%
``tdf_top``    21,321          2,749       2,278 (232.5 um2)   6.93%
=============  ==============  ==========  ==================  ==========

The self-tests of section 6 ran again in S2 on the routed databases and
passed, each with a failure line that names its planted fault.
