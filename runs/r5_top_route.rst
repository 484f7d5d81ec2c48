===============================================
R4 and R5 Top Level on the Final Partition Views
===============================================

1 Changes since R3
==================

Four changes went into the top before these runs, each from a figure of run
R2c or R3:

- The power grid. R2c dropped 3.50% on VDD and 3.06% on VSS against 2.0%.
  The grid of R2c was rebuilt in a separate session and solved by
  ``analyze_power_grid`` with the feed points and instance powers of the
  sign-off run, once for each variant below. Only one core M5 strap of each
  net crossed a tracker SRAM's M4 rails, the 2 um halo of the SRAM grid cut
  the M1 and M2 rails of the first cell row beside each SRAM, and the M7
  straps at 10.8 um carried the SRAMs' and partitions' current down from the
  mesh. Wider M8 and M9 straps gained little.
- The scan ports. Each partition's scan inputs and outputs moved to the die
  edge nearer to its scan pins, after flat timing of R2c missed setup by
  89.9 ps on ``scan_in[17]``, which ran from the west edge to ``u_slice3``.
- A second hold repair on the routes of the first one's buffers, after R3
  ended global routing at -4.9 ps of FF hold on spine scan paths.
- The top's synthesized database is written again whenever the partition
  abstract is newer, because it keeps the LEF that was read with it.

The drop of each grid variant on the R2c database is given below.

================================================  ==========  ==========
Grid variant                                      VDD         VSS
================================================  ==========  ==========
R2c as routed (signoff)                           3.50%       3.06%
SRAM M5 straps every 1.08 um                      2.24%       2.95%
and M6 and M7 straps over the SRAMs               \-          2.86%
SRAM straps, SRAM grid halo 0.54 um               2.23%       2.11%
and M8 and M9 straps 2.0 um wide                  \-          2.02%
SRAM straps, halo 0.54 um, M7 every 5.4 um        1.59%       1.54%
================================================  ==========  ==========

The last variant was taken.

2 Run R4
========

Run R4 (commit ``2aea760``, ``make -f flow/flow.mk LEVEL=tdf_top NUM_CORES=8
final``) used the views of partition run R4. It reached global routing with
no overflow, -6.4 ps of SS setup (TNS -75.3 ps, ``fill_req_ready`` into the
fill queue) and +10.0 ps of FF hold. Detailed routing fell from 7,030
markers to 55 in five iterations and stayed there. The report of the fifth
iteration held 38 metal spacing markers, 12 shorts and 5 end-of-line markers,
almost all on M7 at the partitions' spine edges (y = 96.0 and 152.1 um):

.. code-block:: text

   violation type: Short   srcs: net:dispatch_data\[141\] net:VSS
       bbox = (25.0540, 95.9890) - (25.0560, 96.2350) on Layer M7

The M7 straps at a 5.4 um pitch (84.375 tracks) had their edges at every
fraction of a track. The VSS strap at 25.054 um overlapped the wire on track
391 (25.024 to 25.056 um) by 2 nm. At 10.8 um there were half as many
straps, and R2c routed without a marker. The straps are now centred on M7 tracks at 84 tracks (5.376 um), so
that the track beside each edge keeps its spacing, and R4 was stopped in its
sixth iteration.

3 Run R5
========

Run R5 (commit ``72fb31f``, ``make -f flow/flow.mk LEVEL=tdf_top
WORK=build/flow/tdf_top_r5 NUM_CORES=6 final``) differs from R4 only in the
M7 straps. It took about 80 minutes, of which detailed routing took 56. The
flow was stopped by hand in detailed routing's seventh iteration, which
turned out to be its last: the router had written its database with no
marker. The remaining steps (fill, final report, GDS) were run by the same
command with ``NUM_CORES=12 DETAILED_ROUTE_END_ITERATION=5``, which found the
route done and left it as it was. The slack at each stage is given below.

==================  ===========  ==========  ==========  ==========
Stage               SS setup     FF hold     Overflow    Markers
==================  ===========  ==========  ==========  ==========
clock tree          +7.1 ps      +4.3 ps
global route        +11.4 ps     +10.1 ps    0
final, extracted    +6.1 ps      +6.0 ps                 0
``signoff``         +6.1 ps      +6.0 ps                 0
==================  ===========  ==========  ==========  ==========

Detailed routing went from 6,999 markers to 940, 635, 37, 30, 30 and 0. The
tree matched the spine to the routed partition latency: spine registers at
374.5 ps and partition registers at 380.1 ps (SS, underated) after the tap
correction on the global routes.

4 Sign-off
==========

``signoff run signoff/tdf_top.toml`` on R5 passed 23 checks, among them
timing at every corner and mode, lvs, equiv, gatesim, bench, coverage,
mutants, routing and ir. The figures are given below.

==========================  ===================
Figure                      Value
==========================  ===================
Setup at SS                 +6.1 ps
Hold at FF                  +6.0 ps
IR drop VDD / VSS           1.58% / 1.37%
Power (bench workload)      38.8 mW
Placed cells                20,926
Clock latency               342 ps
Clock skew (top registers)  44 ps
Router markers              0
DRC errors                  259
==========================  ===================

It failed on these:

.. code-block:: text

   drc | rule/M5.S.2 fail 192 of 'Min. vertical spacing between M5 : 40nm'
         at (170.70, 95.98) in tdf_top, (170.70, 95.99) in tdf_top ...
   drc | rule/V4.S.1-2-3 fail 53 of 'Min. spacing between V4 : 33nm'
         at (29.39, 152.34) in tdf_top ...
   drc | rule/V5.S.1-2-3 fail 14 of 'Min. spacing between V5 : 33nm'
   clocks | slew/func/TT fail 61.027 ps (at most 60),
         u_context.stage4_reason[2]$_DFF_P_/CLK; 2 of 4065 pins over

Every DRC marker lies at a partition's spine edge (y = 96.0 um below the
spine, 152.1 to 152.4 um above it), in the 0.2 um strip where the abstract
opens M5 over the pins. The router saw no marker there, so the likely cause,
not yet confirmed, is the partition's own M5 and V4 and V5 cuts in that strip,
which the abstract does not show. The clock slew is over at two pins of one
leaf net, one of whose sinks was moved 47 um to a nearer leaf after the
tree. The stale pending rows of the macros LEF, the port slack and the IR
drop were removed, as ``signoff`` asks. Each miss stands in
``signoff/pending``.

The picture of the routed R5 top was replaced in ``tdf_top_routed.png`` by
one of R11. The power and IR figures are
estimates, because the SRAMs' power is only what their Liberty views state.

The scan shift simulation of the R5 netlist with the R4 partition passed all
20 chains in 2,098 cycles, and failed on a copy with a cut chain.

5 Own checks
============

``make -f scripts/signoff/signoff.mk own-checks`` on R4 and R5 gave these
results (``build/own/summary.txt``):

.. code-block:: text

   flat_timing SS func      FAIL     WNS / TNS setup -7.5 / -39.1 ps, hold 22.0 / 0.0 ps
   flat_timing SS shift     PASS     WNS / TNS setup 5586.6 / 0.0 ps, hold 22.0 / 0.0 ps
   flat_timing FF func      PASS     WNS / TNS setup 166.5 / 0.0 ps, hold 2.9 / 0.0 ps
   flat_timing FF shift     PASS     WNS / TNS setup 5762.4 / 0.0 ps, hold 2.9 / 0.0 ps
   insertion_delay SS func  PASS     insertion delay 421.8 ps, limit 600 ps
   clock_skew SS func       PASS     skew 81.5 ps, limit 100 ps
   clock_skew FF func       PASS     skew 52.8 ps, limit 100 ps at SS only
   tap_spread SS func       PASS     tap spread 1.5 ps, limit 15 ps
   slvt_share               PASS     SLVT tdf_slice 16.3%, tdf_top 10.0%, limit 35%
   hold_share               PASS     hold cells tdf_slice 6.44%, tdf_top 6.85%, limit under 10%
   partition_outline        FAIL     utilization 54.9%, aspect 1.276, channels 10.80 and 10.80 um

Against R1 and R2c, the scan input paths no longer appear among the worst
(the scan ports moved, and the spine is balanced to the routed partition
latency), and the skew at SS fell from 103.4 to 81.5 ps. Flat setup misses
by 7.5 ps on ``fill_req_ready``: the port's budget refers to a fill-queue
register clocked at 393.1 ps, and the capturing register of the same queue
is clocked at 313.5 ps. The top alone met the port with its view of the
tree. Flat FF hold is +2.9 ps, 3.1 ps less than the top alone and 0.7 ps less
than the partition alone.
