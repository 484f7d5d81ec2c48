==========================================
R4 Partition with Widened M6 Pins
==========================================

1 Run
=====

The partition was run again from the floorplan with
``make -f flow/flow.mk LEVEL=tdf_slice NUM_CORES=8 final`` at commit
``8556389``, on the synthesized netlist of run R1. The only change is at the
spine-edge pins. Each M6 pin now reaches 0.032 um past its outermost M5
track on both sides, and the abstract opens M5 over the M6 pins as it already
did over the M4 pins. The run took 95 minutes, of which detailed routing took
83 in at most 20 GB. The views were then written by the ``views`` target, one
session per corner.

2 Results
=========

The flow's own slack at each stage and the sign-off figures are given below.

==========================  ===========  ==========  ==========  ==========
Stage                       SS setup     SS hold     FF hold     Markers
==========================  ===========  ==========  ==========  ==========
clock tree                  +4.5 ps      +20.2 ps    +10.0 ps
global route                +7.4 ps      +21.5 ps    +10.0 ps
final, extracted            +10.5 ps     +22.0 ps    +3.6 ps     2
``signoff`` slack           +10.5 ps                 +3.6 ps
==========================  ===========  ==========  ==========  ==========

Detailed routing fell from 8,907 markers to 74 in four iterations, to 11
after ten and to 2 after 62. The two left are these:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:fill_rsp_data[77] net:VSS
       bbox = (60.0240, 0.2270) - (60.0720, 0.2470) on Layer M5
   violation type: Metal Spacing
       srcs: inst:u_lookup.u_data_bank0.u_macro net:u_lookup.bank1_rdata\[0\]
       bbox = (99.0560, 45.3600) - (99.0800, 45.4080) on Layer M4

No Rect Only marker is left at any M6 pin, and the deck of ``signoff``
reports no DRC error (R1: 3 M6.AUX.3 and 3 M6.W.3). The data-bank marker is
the one of R1 at the same place. The other lies where an M5 VSS strap ends
0.227 um above the spine edge beside the M5 wire into an M6 pin.

``signoff run signoff/tdf_slice.toml`` passed 26 checks. Routing stays open
with the two markers, and every other group passed, among them lvs, drc,
equiv, gatesim, bench, coverage, mutants and ir:

==========================  ===================
Figure                      Value
==========================  ===================
Placed cells                20,069
Cell area                   3,347.9 um2
Power (bench workload)      26.15 mW
IR drop                     0.69%
Clock latency at SS         213 ps
Clock skew                  51 ps
Hold cells                  2,111 (6.4% of area)
Router markers              2
==========================  ===================

3 Repair attempt
================

A script that destroys the wires of the nets named in the router's last report
and routes them again was tried on the saved route database in a session of
its own. Its first iteration opened at 242 markers, because the rest of the
design is read back without the router's own state, and it was stopped. The
two markers stand in ``signoff/pending``.
