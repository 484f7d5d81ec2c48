==========================================
R12 to R14 and S2: Release 1.2
==========================================

1 Runs
======

Release 1.2 changes the slice's stage 7 arbitration and builds the refusal
of locked context writes (reason 13) into the top's RTL, so both levels are
laid out again. Every run below used the 8 threads that flow.mk sets, in
``build/`` of the work tree, a link to a new, empty folder under /var/cache
on a machine that held no earlier build. The partition's flow started from
the sources of commit ``7f3fe74`` while they were still uncommitted, and
its placement was run again from the sources of ``a525592``. No later
commit changes an input of either flow.

======  ===========  =============================================  ==========================
Run     Level        Sources                                        Result
======  ===========  =============================================  ==========================
R12     partition    ``7f3fe74``, synthesis to GDS                  slew 25 pins over at SS
R13     partition    ``a525592``, placement to GDS, views           SIGNOFF PASS, 28 passed
R14     top          ``a525592``, ECO stage of ``b023bbf``           SIGNOFF PASS, 30 passed
S2      both         ``make signoff`` on R13 and R14                PASS, 29 and 31 passed
======  ===========  =============================================  ==========================

2 Stage 7 form and start utilization
====================================

The first form of the mend (commit ``cc86812``) allowed an install on offer
in a write cycle only when the sequencer would go idle after it, which put
the compare of the walk's set counter with 255 on the path into the miss
tracker's offer choice. ABC mapped the slice afresh around it. Synthesis and
floorplan of three forms gave the figures below. The utilization is that of
the floorplan check in CI, standard cells and SRAMs over the outline after
the scan flip-flops are swapped in.

=========================================  ======  ===========  ===========
Form of ``install_allowed``                Cells   Floorplan    Utilization
=========================================  ======  ===========  ===========
``idle`` (release 1.1)                     17,359  5,464.7 um2  54.808%
``idle | take_write & ~(walking &          18,068  5,538.4 um2  55.5%
~walk_last)``
the same, registered in the gap cycle      17,559  5,480.7 um2  54.961%
``idle | take_write``                      17,388  5,470.7 um2  54.864%
=========================================  ======  ===========  ===========

The second form failed the floorplan check (``FAIL utilization 55.5% is
outside 52 +/- 3%``). The last form offers an install in every write cycle.
In a walk that offer falls on the next set's read cycle, in which stage 7
cannot take it, so the order is the same as with the exact form. It was
kept (commit ``7f3fe74``). The test ``install_priority`` gives 785, 785, 70
and 785 cycles with both forms.

3 Partition runs
================

Run R12 met timing in the flow's final report (setup +4.5 ps at SS, hold
+6.2 ps at FF) with no router marker, but the sign-off electrical check
failed::

    FAIL  electrical   7 of 13 items passed, 46 s
            fail slew/func/SS: 25 pins over; worst _27235_/A1 0.3468 ns (at most 0.32)
            fail slew/func/FF: 23 pins over; worst _27235_/A1 0.3438 ns (at most 0.32)

All 25 pins lie on net ``net2605``, which the placement buffer
``place2606`` (BUFx5) drives to 53 loads across the partition. On the
global routes the slew at ``_27235_/A1`` was estimated at 303.1 ps at SS,
under the limit, so the stock repair after global route left the net; the
extracted wire made it 14% slower, and at FF almost as slow, because the
wire's resistance dominates. The run was stopped during its sign-off run.

Commit ``a525592`` sets ``SLEW_MARGIN = 15`` for the partition, so that
repair_design aims at 272 ps at placement and after global route, which a
net 14% slower when extracted still meets. The placement repair split that
net (``Inserted 76 buffers in 1 nets``), and the repair after global route
one more. Run R13 reran the partition from placement.

===============================  ==========  ==========
Figure                           R12         R13
===============================  ==========  ==========
Setup at SS, flow / ``signoff``  +4.5 ps     +1.4 / +1.4 ps
Hold at FF, flow / ``signoff``   +6.2 ps     +4.6 / +4.6 ps
Slew pins over the limit, SS     25          0
Placed cells                     not read    20,162
Router markers, DRC errors       0, 0        0, 0
===============================  ==========  ==========

``signoff run signoff/tdf_slice.toml --record`` on R13 ended SIGNOFF PASS
with 28 passed, and wrote the partition's figures to ``runs/signoff.csv``:
cell area 3,368.1 um2, 20,162 placed cells, power 26.2 mW, IR drop 0.61%,
clock slew 33.4 ps, mutants 93.3% (control 90.0%), lines and branches 100%.

4 Top run
=========

Run R14 laid out the top from the sources of ``a525592`` on R13's views.
Synthesis gave 16,006 cells. Global route had no overflow, and after the
flow's detailed route and final report the top stood at setup +22.6 ps at
SS and hold -1.3 ps at FF. Its ECO stage (Implementation Plan, section 7.1)
crashed in the first round's setup repair::

    ECO design   slow setup WNS      2.2 ps  TNS        0.0 ps  violations     0
    ECO design   fast hold  WNS     -1.3 ps  TNS       -1.3 ps  violations     1
    [INFO RSZ-0099] Repairing 1 out of 1 (100.00%) violating endpoints...
    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
     4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

The endpoint was the enable of the clock gate of fill queue entry 1, behind
``fill_req_ready``, at +2.2 ps against the stage's 10 ps margin with the
port budgets shifted to the flat reference. Runs R11 and C7 resized 61
cells in the same round of the same script without a crash, and what makes
the router's callback fail here was not found. A copy of the session with ``global_route
-start_incremental`` before the repair sized two cells and ended at +10.7
ps, where one that estimated placement parasitics again before the repair
crashed the same way. Commit ``b023bbf`` runs the first round's setup and
hold repairs inside an incremental route and closes it before the round
routes the whole design. The ECO stage then added 79 cells (hold buffers),
changed 81, routed 159 nets again and ended with no router marker.

==============================  ============  ============
Figure                          Flow (R14)    ECO stage
==============================  ============  ============
Setup at SS, flow's report      +22.6 ps      +36.5 ps
Hold at FF, flow's report       -1.3 ps       +8.7 ps
Setup at SS / hold at FF,       \-            +40.7 / +8.7 ps
``signoff``
Placed cells                    \-            21,321
Slew, worst pin, SS / FF        \-            0.2848 / 0.2459 ns
Clock slew, TT                  \-            51.1 ps
Power, IR drop (estimates)      \-            143.5 mW, 1.48%
==============================  ============  ============

``signoff run signoff/tdf_top.toml --record`` first ended SIGNOFF FAIL on
``levels`` alone (``tdf_slice: no run of its own has judged this GDS``),
and with the top's power without the partitions', because ``make gds`` had
merged the partition's GDS again after the partition's own run. The
partition's run was repeated on that GDS (SIGNOFF PASS, 29 passed, with its
record now compared), and the top's ``--record`` run then ended SIGNOFF
PASS with 30 passed. Its frozen check found no change of ports, logic,
clock tree, pins, pin order or outline against the flow's routed database.

5 Sign-off run S2
=================

With the figures of both levels recorded (commit ``b6518ee``), ``make
signoff`` ran in the same build from 19:55 to 20:15. Every flow stage was up
to date, and only the flow's GDS merges, whose rule ORFS always runs, were
made again. ``scripts/signoff/run_all.sh`` then ended with every step
passing::

    tdf_slice     SIGNOFF PASS tdf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    tdf_top       SIGNOFF PASS tdf_top: 31 passed; not applicable: antenna, rebuilt, faults

==============================  =========  ============================================
Step                            Wall (s)   Result
==============================  =========  ============================================
``signoff run tdf_slice``       362        SIGNOFF PASS, 29 passed
``signoff run tdf_top``         622        SIGNOFF PASS, 31 passed, after the partition
scan shift, partition           129        pass, 4 chains in 2,096 cycles, with the
                                           self-test
scan shift, top                 876        pass, 20 chains in 2,098 cycles, with the
                                           self-test
four-state check                2          pass, 447 cycles, no unknown output
own checks, top                 150        12 of 12 pass
own self-tests                  61         pass
==============================  =========  ============================================

The own checks gave the figures below, against release 1.1's top (clean
run C7).

=========================  ============================  ============================
Check                      Release 1.2 (R13, R14)        Release 1.1 (C7)
=========================  ============================  ============================
flat timing, SS            setup +1.4, hold +17.5 ps     setup +3.1, hold +15.3 ps
flat timing, FF            setup +198.3, hold +4.6 ps    setup +196.9, hold +4.7 ps
insertion delay, SS        435.9 ps                      421.7 ps
skew, SS / FF              81.5 / 63.0 ps                85.2 / 49.5 ps
tap spread, SS / FF        0.4 / 0.5 ps                  1.0 / 0.9 ps
SLVT share, partition/top  13.9% / 12.9%                 16.2% / 10.5%
hold-cell share            6.61% / 6.93%                 6.62% / 6.46%
partition outline          utilization 54.9%, aspect     utilization 54.8%, aspect
                           1.462, channels 10.80 um      1.462, channels 10.80 um
=========================  ============================  ============================

The flat setup slack at SS is the partition's own (+1.4 ps), the smallest
margin of the release. ``scripts/stage_times.sh`` adds the stages to 11,329 s,
but its figures for the partition's views (2,632 s) and the top's ECO
session (2,683 s) come from file times that span the stopped runs and the
probes of sections 3 and 4, so they are not wall times of one run.

6 Not run
=========

No clean clone has run ``make signoff`` at ``b6518ee``. The seed sweeps of
release 1.0's bench (Verification Plan, section 7) were not repeated.

7 Release runs and hand-off
===========================

After S2, ``signoff run --release`` ran on the same databases, each into a
folder of its own, beside the CI dry run of commit ``20577ef``. ``make
handoff`` followed.

=====================  ========  ==========================================
Run                    Time (s)  Result
=====================  ========  ==========================================
``--release``          378       ``tdf_slice`` SIGNOFF PASS, 29 passed
``--release``          652       ``tdf_top`` SIGNOFF PASS, 31 passed
``make handoff``       331       every view of both levels written and read
                                 back (20 read-backs)
CI dry run             745       ``.ci/run`` on a clean clone, rc 0
=====================  ========  ==========================================
