=====================================
Tap Spread and Hold-Buffer Share
=====================================

1 Databases
===========

The figures below were measured on the final databases of partition run R4
(commit ``8556389``) and top run R5 (commit ``72fb31f``), the last routed pair.
The flat sessions read the flow's final netlists and SPEF of both runs. They
are identical to the netlists and SPEF that ``signoff`` wrote for its R4 and
R5 runs, apart from the date line of the SPEF. The kit's extraction rules
have a single corner, so one SPEF serves SS and FF.

2 Tap spread
============

The H-tree ends at the ``clk`` pin of each partition. The arrival at a pin is
read at the first cell input behind it (``delaybuf_18_clk/A``, the same cell
in every copy), as late arrival with the 5% OCV derate of the top's
functional SDC. The wire from the pin to that cell is the same in all four
copies, so the spread between copies equals that of the pins. The limit of
15 ps binds at SS, and FF is reported beside it.

The arrivals at the four taps are listed below.

==========  ===========  ============  ============
Partition   Orientation  SS (ps)       FF (ps)
==========  ===========  ============  ============
u_slice0    R0           176.6         103.7
u_slice1    R0           176.5         103.7
u_slice2    MX           175.0         102.2
u_slice3    MX           175.1         102.4
Spread                   1.5           1.5
==========  ===========  ============  ============

The two mirrored copies below the spine see their taps 1.5 ps earlier than
the two above it at both corners. The cause was not traced. At a tenth of the
limit it needs no correction.

Each session printed these lines:

.. code-block:: text

   u_slice0       2         176.6  u_slice0/delaybuf_18_clk/A
   u_slice1       2         176.5  u_slice1/delaybuf_18_clk/A
   u_slice2       2         175.0  u_slice2/delaybuf_18_clk/A
   u_slice3       2         175.1  u_slice3/delaybuf_18_clk/A
   RESULT tap spread 1.5 ps, limit 15 ps
   PASS tap_spread SS func

   u_slice0       2         103.7  u_slice0/delaybuf_18_clk/A
   u_slice1       2         103.7  u_slice1/delaybuf_18_clk/A
   u_slice2       2         102.2  u_slice2/delaybuf_18_clk/A
   u_slice3       2         102.4  u_slice3/delaybuf_18_clk/A
   RESULT tap spread 1.5 ps, limit 15 ps at SS only
   PASS tap_spread FF func

The FF session is new. It runs the same script as the SS session, which now
judges the limit at SS only, as ``clock_skew`` does. It was run once on a
copy of the R5 netlist in which the ``clk`` pin of ``u_slice2`` is left
open, and failed:

.. code-block:: text

   FAIL no clock arrival behind u_slice2/clk
   FAIL tap_spread FF func: 1 failures

3 Hold-buffer share
===================

Hold repair names every cell that it inserts ``hold<N>``, and the share is the
area of those cells over the standard-cell area of the same level, without
SRAMs, partitions, taps, fill and decap. Each level is counted in its own
database, so the top's figure holds the spine only. Neither level has an
``HB`` delay cell outside hold repair.

The shares are listed below.

==========  ==========  ==========  ====================  ==========
Level       Hold cells  Area (um2)  Standard cells (um2)  Share
==========  ==========  ==========  ====================  ==========
tdf_slice   2,111       215.4       3,347.9               6.44%
tdf_top     2,215       226.1       3,302.3               6.85%
==========  ==========  ==========  ====================  ==========

Both lie under the limit of 10%. The share of the four partitions and the
spine together is 10,659 cells, or 1,087.7 um2 of 16,693.9 um2 (6.52%).

4 Commands
==========

Both checks ran from the project root on the R4 and R5 folders:

.. code-block:: text

   S=build/flow/tdf_slice_r4/results/asap7/tdf_slice/base
   T=build/flow/tdf_top_r5/results/asap7/tdf_top/base
   make -f scripts/signoff/signoff.mk -j3 tap-spread hold-share OWN=build/own_dev \
     SLICE_ODB=$S/6_final.odb TOP_ODB=$T/6_final.odb SLICE_FLOORPLAN=$S/2_floorplan.odb \
     SLICE_NETLIST=$S/6_final.v TOP_NETLIST=$T/6_final.v \
     SLICE_SPEF=$S/6_final.spef TOP_SPEF=$T/6_final.spef

The failing run was the session ``tap_spread.FF.func`` alone, with the same
netlist and SPEF variables, ``TOP_NETLIST`` naming the copy and ``LOGS`` a
folder of its own. The SS tap spread and the hold shares agree
with the own checks of the R4 and R5 record, which read the sign-off
netlists and SPEF.

5 Not measured
==============

The tap spread was not measured at TT. Both levels are being placed again on
the revised floorplan, so these figures hold for R4 and R5 only and are to be
measured again on the next routed pair.
