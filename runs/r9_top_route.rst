==========================================
R9 Top with a Slew Margin at Global Route
==========================================

1 Run
=====

Run R9 restarts top run R8 at global routing, with commit ``a1f8159``: the
repair at global route aims 15% below the slew limit, and the power sources
of the sign-off configuration are those of the revised die. The clock tree
database of R8 was copied and ``make -f flow/flow.mk LEVEL=tdf_top final``
was run on it. The repair found 263 slew violations on the estimate (R8:
227) and inserted 834 buffers (R8: 802). Detailed routing fell from 6,539
markers to none in seven iterations and 37 minutes.

2 Sign-off
==========

``signoff run signoff/tdf_top.toml --record`` passed 28 checks, levels among
them, now that the partition's own run ends SIGNOFF PASS. Only electrical
failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/FF: 14 pins over; worst _21529_/A2 0.3259 ns (at most 0.32)

The net is the one of R8, 115 loads of the egress skid registers behind a
BUFx24. The margin took the miss from 38 pins and 0.348 ns to 14 pins and
0.326 ns at FF, and cleared TT, but the net's estimate at global route stayed
under the repair's target. It stands in ``signoff/pending``. The figures are
listed below.

==========================  =====================  ===================
Figure                      R9                     R8
==========================  =====================  ===================
Placed cells                20,905                 20,873
Cell area                   3,304.3 um2            3,297.9 um2
SS setup / FF hold          +8.2 / +3.0 ps         +4.6 / +6.0 ps
IR drop, worst rail         1.41% (9.8 mV)         not measured
Power, four partitions too  143.5 mW               not judged
Clock latency at SS         342 ps                 342 ps
Worst clock-pin slew        42.5 ps                43.1 ps
Worst slew at FF            0.326 ns, 14 pins      0.348 ns, 38 pins
Router markers, DRC         0, 0                   0, 0
==========================  =====================  ===================

The IR drop rests on the bump array of the revised die (30 VDD and 30 VSS
bumps, six feed points each) and on the SRAMs' typical-only Liberty power, so
it is an estimate. It is under the top's share of 2.0%.

3 Own checks
============

The own checks on partition run R6 and this run pass but for flat setup at
SS in the functional mode, -16.0 ps (TNS -561.9 ps over 71 endpoints, R8:
-21.9 ps over 93). The failing paths start at ``fill_req_ready`` and
``egress_ready`` and end at spine registers clocked 318 to 329 ps, against
392 ps for the mean arrival that the port budgets refer to. Flat hold is
+4.7 ps at FF and +15.2 ps at SS. Skew is 85.0 ps at SS and 49.4 ps at FF,
insertion delay 421.7 ps, tap spread 1.0 ps at SS and 0.9 ps at FF, SLVT
16.2% and 10.0%, hold cells 6.62% and 6.35% of cell area. The scan shift
simulation of the routed netlists passes on all 20 chains in 2,098 cycles.

4 Verdict
=========

With the two rows in ``signoff/pending`` (commit ``8eecd0a``), a full
``signoff run signoff/tdf_top.toml`` on this run ends:

.. code-block:: text

   SIGNOFF OPEN tdf_top (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults
