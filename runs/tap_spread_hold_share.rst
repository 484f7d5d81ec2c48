=====================================
Tap Spread and Hold-Buffer Share
=====================================

1 Databases
===========

The figures below were measured on the final databases of partition run R6
(commit ``51ae0ae``) and top run R11 (the ECO stage of commit ``a5f00dc`` on
top run R9), the last routed pair.
The flat sessions read the netlists and SPEF that ``signoff`` wrote for both
runs. The kit's extraction rules have a single corner, so one SPEF serves SS
and FF.

2 Tap spread
============

The H-tree ends at the ``clk`` pin of each partition. The arrival at a pin is
read at the first cell input behind it (``delaybuf_26_clk/A``, the same cell
in every copy), as late arrival with the 5% OCV derate of the top's
functional SDC. The wire from the pin to that cell is the same in all four
copies, so the spread between copies equals that of the pins. The limit of
15 ps binds at SS, and FF is reported beside it.

The arrivals at the four taps are listed below.

==========  ===========  ============  ============
Partition   Orientation  SS (ps)       FF (ps)
==========  ===========  ============  ============
u_slice0    R0           172.7         100.9
u_slice1    R0           172.5         100.7
u_slice2    MX           171.7         100.1
u_slice3    MX           171.6         100.0
Spread                   1.0           0.9
==========  ===========  ============  ============

The two mirrored copies below the spine see their taps about 1 ps earlier
than the two above it at both corners. The cause was not traced. At a
fifteenth of the limit it needs no correction.

Each session printed these lines:

.. code-block:: text

   u_slice0       2         172.7  u_slice0/delaybuf_26_clk/A
   u_slice1       2         172.5  u_slice1/delaybuf_26_clk/A
   u_slice2       2         171.7  u_slice2/delaybuf_26_clk/A
   u_slice3       2         171.6  u_slice3/delaybuf_26_clk/A
   RESULT tap spread 1.0 ps, limit 15 ps
   PASS tap_spread SS func

   u_slice0       2         100.9  u_slice0/delaybuf_26_clk/A
   u_slice1       2         100.7  u_slice1/delaybuf_26_clk/A
   u_slice2       2         100.1  u_slice2/delaybuf_26_clk/A
   u_slice3       2         100.0  u_slice3/delaybuf_26_clk/A
   RESULT tap spread 0.9 ps, limit 15 ps at SS only
   PASS tap_spread FF func

The FF session runs the same script as the SS session, which judges the
limit at SS only, as ``clock_skew`` does.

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
tdf_slice   2,181       222.6       3,362.3               6.62%
tdf_top     2,102       214.5       3,310.6               6.48%
==========  ==========  ==========  ====================  ==========

Both lie under the limit of 10%. The share of the four partitions and the
spine together is 10,826 cells, or 1,104.9 um2 of 16,759.8 um2 (6.59%). The
ECO left the clock tree as it was (its frozen check), so the tap arrivals
equal those of run R9, and its 45 hold buffers raised the top's share from
6.35%.

4 Commands
==========

Both checks ran from the project root as part of the own checks, after
``signoff run`` of both levels had written their netlists and SPEF:

.. code-block:: text

   make -f scripts/signoff/signoff.mk own-checks

The FF session was seen to fail once, on a copy of the run R5 netlist in
which the ``clk`` pin of ``u_slice2`` was left open:

.. code-block:: text

   FAIL no clock arrival behind u_slice2/clk
   FAIL tap_spread FF func: 1 failures

5 Not measured
==============

The tap spread was not measured at TT.
