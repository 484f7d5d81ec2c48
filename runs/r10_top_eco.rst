==========================================
R10 and R11 ECO on the Routed Top
==========================================

1 Runs
======

Runs R10 and R11 are the ECO stage (Implementation Plan, section 7.1) on the
final database of top run R9, with partition run R6:
``make -f flow/flow.mk LEVEL=tdf_top eco`` on a work tree whose base
variant holds R9. R10 ran the stage of commit ``42103ed``; R11 adds the
move of input port buffers to their pins. Both ran at 8 threads.

The reference sessions gave the following early and late clock arrivals at
the register from which the port budgets count, in ps.

============  =====================  =====================
Scope         SS early / late        FF early / late
============  =====================  =====================
Top alone     316.3 / 368.2          189.1 / 217.7
Flat          335.2 / 392.3          198.8 / 232.4
============  =====================  =====================

The ECO's own session, with both corners loaded, chose another reference
register (late arrival 371.1 ps at SS), and the budgets were shifted by
+21.2 ps on input setup, +1.9 ps on input hold, +0.8 ps on output setup and
+14.3 ps on output hold. With that SDC the ECO's session showed -16.1 ps
(TNS -564.9 ps, 71 endpoints) before any change, where the flat check of
R9 had -16.0 ps (TNS -561.9 ps, 71 endpoints): the shifted budgets time the
top as the flat design does.

2 R10
=====

The stage split the 115-load net of the egress skid registers behind four
BUFx12f buffers, which cleared every pin within 10% of the slew limit.
Setup repair by threshold swaps and sizing resized 61 cells (46 swaps, 15
sizes) and ended at +0.4 ps, under its 10 ps margin, at two clock-gate
enables in the fill queue. Hold repair added 45 buffers. 49 cells were new
and 198 changed; 195 nets were routed again. The detailed router went from
597 markers after its first pass to none in five passes and 28 minutes; the
session took 33 minutes and the final report and GDS steps 2 minutes.

A first try of the stage opened an incremental global route on the
database as read; it gave no guides to the 49 new nets, and the router left
them open (FLW-0977). The stage now routes the whole design globally once.
Earlier tries showed that the resizer's buffering moves follow the global
routes that a routed database holds only as guides (RSZ-0074, then a crash
in the estimate after buffer removal), so setup repair uses threshold swaps
and sizing only.

``signoff run signoff/tdf_top.toml`` on R10 passed 29 checks: setup
+25.5 ps at SS and hold +8.4 ps at FF, worst slew 0.2487 ns at FF (R9:
0.3259 ns), IR 1.41% (VSS) and 1.30% (VDD), 143.5 mW with the partitions.
Electrical failed only on the two pending rows of the slew, under which
nothing failed any more; they were removed. The own checks passed but for
flat setup at SS in the functional mode, -0.8 ps at one endpoint
(``u_fill.g_queue[0].u_entry1_gate.u_icg/ENA``, from ``fill_req_ready``),
where the ECO's session had +2.0 ps; the flat reference itself had moved
to 394.6 ps. Every cell on that path was SLVT already. Its first 77 ps lie
between the port and the port buffer's output: the buffer stood 72 um from
the pin, so the port's own driver charged the long wire (46 ps on the port
net, 81.6 ps slew).

3 R11
=====

R11 moved ``fill_req_ready``'s buffer 73.7 um to its pin. The repair then
resized the same 61 cells and added 45 hold buffers, and a second round
after the global route resized one more cell while setup stayed under the
margin. The router went from 778 markers to none in five passes; the
session took 33 minutes. The final report of the flow gives:

.. code-block:: text

   CORNER slow  setup WNS     26.4 ps  TNS        0.0 ps  hold WNS     14.7 ps  TNS        0.0 ps
   CORNER fast  setup WNS    212.1 ps  TNS        0.0 ps  hold WNS      9.9 ps  TNS        0.0 ps

``signoff run signoff/tdf_top.toml``, with the new ``[frozen]`` table
against R9's routed database, ends:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   SIGNOFF PASS tdf_top: 31 passed; not applicable: antenna, rebuilt, faults

The frozen check counts 49 cells added, 52 resized, 14 moved and 532 nets
rerouted, with ports, logic, clock tree, pins and outline unchanged. The
own checks on R6 and R11 all pass (12 of 12), flat setup at SS in the
functional mode at +3.1 ps, whose worst endpoint now lies inside a
partition (``u_slice0/u_miss_tracker.ready_request[61]``).

4 Figures
=========

The figures before and after the stage are listed below.

===============================  ===================  ===================  ===================
Figure                           R9                   R10                  R11
===============================  ===================  ===================  ===================
Top setup SS / hold FF           +8.2 / +3.0 ps       +25.5 / +8.4 ps      +26.4 / +9.9 ps
Flat setup SS, func              -16.0 ps, 71 ends    -0.8 ps, 1 end       +3.1 ps
Flat hold FF                     +4.7 ps              +4.7 ps              +4.7 ps
Worst slew at FF                 0.3259 ns, 14 pins   0.2487 ns            0.2487 ns
Placed cells, top                20,905               not read             20,954
Top hold cells, share of area    6.35%                6.48%                6.48%
Top SLVT share                   10.0%                10.2%                10.2%
IR drop, VSS / VDD               1.41% / 1.30%        1.41% / 1.30%        1.41% / 1.30%
Router markers, DRC              0, 0                 0, 0                 0, 0
Top sign-off                     OPEN                 FAIL (stale rows)    PASS
===============================  ===================  ===================  ===================

5 Verdict
=========

The ECO closes the last two rows of ``signoff/pending``, which is now
empty. The setup repair's buffering moves stay unused, because they failed
on the routed database, and the ECO's timing before routing takes the
extracted parasitics of a moved cell's old nets until the global route:
R11's move shows in its figures only after the final report extracts it.

6 Clean runs C2 and C3
======================

Run C2, ``make signoff`` on a clean clone of commit ``4d64ac7``, was stopped
at the top's clock tree when the ECO stage landed, since it could no longer
give the final figures. Run C3 ran ``make signoff`` on a clean clone of
commit ``42103ed`` with an empty ``build/`` on 8 cores. Its final netlists
of both levels before the ECO are identical, byte for byte, to those of
partition run R6 and top run R9, so R9, which was restarted at global route
by hand, is now rebuilt by the flow. Its flow stages took 3,173 s for the
partition (detailed route among them) and 2,470 s for the top (detailed
route 1,519 s). It was stopped in the ECO stage of ``42103ed``, whose result
R10 had already shown, once R11's stage was committed as ``a5f00dc``.
