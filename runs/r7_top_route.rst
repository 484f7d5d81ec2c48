==========================================
R7 Top on the Revised Floorplan, Stopped
==========================================

1 Run
=====

The top was run from synthesis with
``make -f flow/flow.mk LEVEL=tdf_top final`` at commit ``17d944f``, on the
views of partition run R6. It is the first top run on the revised die
(269.568 x 236.79 um) and on the repaired clock scripts. An early run on
views from the partition's clock-tree database had routed globally with no
overflow beforehand (M2 20.8%, M4 21.5%, M5 11.4%, M6 13.7%, M7 1.2%), which
was read from the congestion report; no congestion picture was made.

2 Results to global route
=========================

The clock tree and global route met timing at both corners, as listed below.

==========================  ===========  ==========  ==========  ==========
Stage                       SS setup     SS hold     FF hold     Overflow
==========================  ===========  ==========  ==========  ==========
clock tree                  +9.8 ps      +25.1 ps    +9.3 ps
global route                +7.7 ps      +21.4 ps    +10.1 ps    0
==========================  ===========  ==========  ==========  ==========

Nine clock sinks were moved to a nearer leaf and their leaves repaired, and
32 delay chains put 1,153 port registers at a mean of 403.5 ps against the
407.0 ps target.

3 Detailed routing
==================

Detailed routing fell from 7,789 markers to 820 in six iterations and then
stayed there for five more:

.. code-block:: text

   Viol/Layer          M3     M4     M5
   Recheck              0      0      1
   Short                2      2      0
   eolKeepOut           0      0    816

   violation type: Lef58EolKeepOut
       srcs: inst:u_slice0 net:net7413
       bbox = (74.0400, 146.5600) - (74.0400, 146.5970) on Layer M5

Each marker lies 0.192 to 0.229 um inside a partition's spine edge, on the
track of one of its pins. The partition abstract listed, as an obstruction,
the M5 enclosure of the partition's own via 0.037 um above each pin, on the
pin's net. The top's wire ends inside the pin, and its line-end keep-out
(0.048 um beyond the end, M5) fell on that shape, which the router took for
another object and could not move away from. The four shorts are the top's
M3 and M4 via enclosures 8 to 13 nm into the partition at two pins, where
the router had tried other ways in.

The run was stopped after the eleventh iteration. The abstract now leaves
out M5 of a pin's own net on the pin's own track (commit ``441830e``), and
the strip along the spine edge holds 35 M5 shapes instead of 186. Top run R8
repeats R7 on those views.
