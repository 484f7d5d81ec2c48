==========================================
C6 Clean Run with ECO 1
==========================================

1 Run
=====

Run C6 is ``make signoff`` on a fresh clone of commit ``e544e95`` with an
empty ``build/`` (a link to a new folder under /var/cache), at the 8 threads
that flow.mk sets, started at 23:02. Its flow part built the partition, the
top, the top's ECO stage, the ECO's patched copy and resynthesis and ECO 1
itself, and ended at 01:34, 2 hours 32 minutes later, with no other run on
the machine but single-thread equivalence checks.

The final netlists of the partition, of the top's flow and of the top's ECO
stage are identical, byte for byte, to those of runs R6, R9 and R11 and of
clean runs C4 and C5. The final netlist of ECO 1 is identical to that of
trial E1b, and the resynthesized patched RTL differs from the work tree's
only in the source paths of its attributes. Every figure of R6, R11 and E1b
therefore holds for C6's databases.

The stage times, from ``scripts/stage_times.sh`` in the clone, are given
below in seconds.

================================  ==========  ==========
Stage                             tdf_slice   tdf_top
================================  ==========  ==========
synthesis to detailed placement   271         300
clock tree                        79          103
global route                      136         447
detailed route                    2,431       1,520
fill, reports and GDS             113         151
all flow stages                   3,030       2,521
ECO stage (release 1.0)           \-          1,751
ECO 1: resynthesis                \-          47
ECO 1: ``eco1.tcl``, reports      \-          1,622
================================  ==========  ==========

2 First sign-off batch, disturbed
=================================

The sign-off part of ``make signoff`` (``scripts/signoff/run_all.sh``)
started at 01:34. Three ``signoff run --release`` runs were started in the
clone at the same time, to save an hour, and with the run's own six
``signoff run`` sessions and three scan simulations they took all 47 GB of
memory. At 01:44 the kernel ended the ECO configuration's ``signoff run``
(out of memory, exit 137), and the scan simulations and the own
equivalence check then ran out of their 1,800 s time-outs on the starved
machine. The ``--release`` runs were stopped at 02:05 and the batch at
02:34. None of its results is used.

The sign-off part was then started again on the same build, alone, at
02:34, by the two commands of the ``signoff`` recipe (``run_all.sh`` and
``stage_times.sh``). A second ``make signoff`` would have started the top
flow afresh, because ``make gds`` writes the partition's views each time
(listed weakness). Later ``--release`` runs were started only when memory
allowed, with the kernel's out-of-memory score of their processes raised so
that they, not the batch, would be ended first, and a guard that would end
them below 4 GB free; it ended one, at 02:37.

3 Second sign-off batch: the tops judged too early
==================================================

The second batch gave SIGNOFF PASS on ``tdf_slice`` (28 passed; the lock
check has nothing to compare in a clone that stands alone) and passed the
scan shift of all three netlists, the four-state checks, the ECO's release
tests and the own equivalence check and its self-test. ``tdf_top`` ended
SIGNOFF FAIL::

    FAIL  levels       0 of 1 items passed, 0 s
            fail tdf_slice: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       18 of 19 items passed, 0 s
            fail power_mw: 38.719, recorded as 143.47 (within 2.87)
    SIGNOFF FAIL tdf_top (not signed off): 28 passed; failed: levels, record; ...

``run_all.sh`` of ``e544e95`` judged the tops beside the partition. The
top's ``levels`` check needs the partition's own run to have judged its GDS,
and the top's power counts each slice copy with that run's power, so in a
clean build, where no partition run exists yet, the top fails ``levels``
and its power lacks the four slices (38.7 mW against 143.5 mW), which fails
``record``. The work-tree runs of section 5 of record ``e1_top_eco1.rst``
passed only because an older partition run of the same GDS was in
``build/signoff``. The ECO configuration was judged in the same way.
Commit ``7ae0472`` starts the tops' runs when the partition's has ended.

The ECO configuration's run of this batch, judged beside the partition in
the same way, was stopped at 03:33 with 26 checks passed, before its
equivalence, ``levels`` and ``record`` checks had ended, and the fixed
script was started on the same build.

4 Sign-off batch of the fixed script
====================================

Commit ``7ae0472`` was checked out in the clone, which changes no flow
input, and its ``run_all.sh`` and ``stage_times.sh`` ran on C6's build,
from 03:33 to 04:40, beside the end of the ECO configuration's
``--release`` run (until 04:00) and a CI dry run (04:01 to 04:14). They ended
with exit status 0::

    tdf_slice     SIGNOFF PASS tdf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    tdf_top       SIGNOFF PASS tdf_top: 30 passed; not applicable: lock, antenna, rebuilt, faults
    tdf_top_eco1  SIGNOFF OPEN tdf_top_eco1 (not signed off): 29 passed; open: equiv; not applicable: lock, antenna, rebuilt, faults

==============================  =========  ============================================
Step                            Wall (s)   Result
==============================  =========  ============================================
``signoff run tdf_slice``       385        SIGNOFF PASS, 28 passed
``signoff run tdf_top``         1,212      SIGNOFF PASS, 30 passed, after the partition
``signoff run tdf_top_eco1``    3,358      SIGNOFF OPEN, 29 passed, equivalence open
scan shift, three netlists      1,411      pass, 4 and 20 chains, with the self-tests;
                                           the longest of the three
four-state check, two RTLs      2          pass
ECO release tests               1,384      six tests fail on 1.0 and pass on 1.1
own equivalence, self-test      128        pass; proof 46 s
own checks, both tops           166        12 of 12 pass on each
own self-tests                  67         pass
the three batches               3,976      wall time
==============================  =========  ============================================

The own checks on the ECO's top gave flat setup +3.1 ps at SS, hold +15.3 ps
at SS and +4.7 ps at FF, insertion delay 421.7 ps, skew 85.2 ps at SS and
49.5 ps at FF, tap spread 1.0 ps, SLVT 10.5% and hold cells 6.46% of the
top's cell area, and the outline figures of release 1.0. The lock check has
nothing to compare in a clone that stands alone; in the work tree the same
databases pass it. With the flow part, the run's stages add up to 13,003 s,
3 hours 36 minutes, in ``stage_times.sh``.

5 Release runs
==============

``signoff run --release`` ran in the clone on C6's databases after the
second batch's partition run, so that each top found it:

=================  ========  ==================================================
Configuration      Time (s)  Verdict
=================  ========  ==================================================
``tdf_slice``      616       SIGNOFF PASS, 28 passed
``tdf_top``        670       SIGNOFF PASS, 30 passed
``tdf_top_eco1``   3,794     SIGNOFF FAIL, 29 passed, failed: equiv
=================  ========  ==================================================

The ECO configuration passed every check but ``equiv``, whose open row a
``--release`` run does not accept::

    ERROR equiv        5 of 6 items passed, 3788 s
            error registers: 133 of 4065 registers' next states are undecided:
            u_context.stage3_uncorrectable, u_context.stage3_word[0], ... [open: tool: ...]
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL tdf_top_eco1 (not signed off): 29 passed; failed: equiv; not applicable: lock, antenna, rebuilt, faults

Its figures are E1b's: setup +25.9 ps at SS, hold +9.6 ps at FF and
+15.3 ps at SS, 21,038 placed cells, cell area 3,318.5 um2, 84 cells added
and none moved, removed or resized, 564 nets routed again, power 143.5 mW,
IR drop 1.41%, clock slew 42.5 ps, no router marker and no DRC error. The
tops' runs found the partition's run of the second batch, whose GDS is the
one they hold, so ``levels`` passed and their power counted the four
slices (``tdf_top`` 143.5 mW).

6 Hand-off
==========

``make handoff`` in the clone wrote and read back every view of the
partition and of the ECO's top (``build/flow/tdf_top/.../eco1``) in 446 s:
GDS, LEF, Liberty at three corners, SPEF at three corners and the SDC of
both modes, each passing its read-back.

7 What C6 shows
===============

C6 rebuilt release 1.0 and ECO 1 from a clean clone, and on its databases
the fixed sign-off script gives SIGNOFF PASS on both release 1.0 levels,
SIGNOFF OPEN on the ECO configuration with only the equivalence item open,
every own check passing on the ECO's top, and ``--release`` passing on both
release 1.0 levels. It is not release 1.1: ``make signoff`` of ``e544e95``
itself failed ``tdf_top``, and the fixed commit has not had a clean run of
its own. Release 1.1 needs one clean ``make signoff`` of ``7ae0472`` or
later, with the ``--release`` runs made after it, not beside it.
