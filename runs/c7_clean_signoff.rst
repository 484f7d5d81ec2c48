==========================================
C7 Clean Run: Release 1.1
==========================================

1 Run
=====

Run C7 is ``make signoff`` on a fresh clone of commit ``efa17ef`` with an
empty ``build/`` (a link to a new folder under /var/cache), at the 8 threads
that flow.mk sets, started at 04:55:51. During its flow part the machine
ran nothing else but, from 04:57 to 05:00, the three view sessions of a
test of commit ``3cc83d9`` on C6's build. Its sign-off part ran alone
until 08:16, when only the ECO configuration's equivalence check was left
(section 4). It is the first clean run of the
sign-off order of commit ``7ae0472``, which judges the tops after the
partition, and the run of release 1.1.

The flow part built the partition, the top, the top's ECO stage, the ECO's
patched copy and resynthesis and ECO 1 itself, and ended at 07:25:29, 2
hours 30 minutes later. The final netlists of the partition, of the top's
flow and of the top's ECO stage are identical, byte for byte, to those of
clean run C6 (and so to runs R6, R9 and R11 and clean run C4), and the
final netlist of ECO 1 is identical to C6's and trial E1b's. The
partition's abstract and its slow and fast timing views are identical to
C6's.

The stage times, from ``scripts/stage_times.sh`` in the clone, are given
below in seconds.

================================  ==========  ==========
Stage                             tdf_slice   tdf_top
================================  ==========  ==========
synthesis to detailed placement   306         289
clock tree                        83          95
global route                      149         518
detailed route                    2,417       1,544
fill, reports and GDS             141         158
all flow stages                   3,096       2,604
ECO stage (release 1.0)           \-          1,604
ECO 1: resynthesis                \-          38
ECO 1: ``eco1.tcl``, reports      \-          1,490
================================  ==========  ==========

2 Sign-off part
===============

``scripts/signoff/run_all.sh`` ran from 07:25 to 08:36 and ``make signoff``
ended with exit status 0. Every step passed::

    tdf_slice     SIGNOFF PASS tdf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    tdf_top       SIGNOFF PASS tdf_top: 30 passed; not applicable: lock, antenna, rebuilt, faults
    tdf_top_eco1  SIGNOFF OPEN tdf_top_eco1 (not signed off): 29 passed; open: equiv; not applicable: lock, antenna, rebuilt, faults

==============================  =========  ============================================
Step                            Wall (s)   Result
==============================  =========  ============================================
``signoff run tdf_slice``       379        SIGNOFF PASS, 28 passed
``signoff run tdf_top``         1,183      SIGNOFF PASS, 30 passed, after the partition
``signoff run tdf_top_eco1``    3,596      SIGNOFF OPEN, 29 passed, equivalence open
scan shift, partition           180        pass, 4 chains, with the self-test
scan shift, top                 1,333      pass, 20 chains in 2,098 cycles, with the
                                           self-test
scan shift, ECO 1 top           1,439      pass, 20 chains in 2,098 cycles, with the
                                           self-test
four-state check, two RTLs      2          pass
ECO release tests               1,408      six tests fail on 1.0 and pass on 1.1
own equivalence, self-test      121, 125   pass; proof 48 s, 10,528 outputs
first batch                     3,975      wall time
own checks, both tops           175, 181   12 of 12 pass on each
own self-tests                  66         pass
==============================  =========  ============================================

The ``make signoff`` stages add up to 13,121 s, 3 hours 38 minutes, in
``stage_times.sh``. The lock check has nothing to compare in a clone that
stands alone; in the work tree the same databases pass it.

The own checks gave, on the release 1.0 top and on the ECO's top:

=========================  ============================  ============================
Check                      Release 1.0 top               ECO 1 top
=========================  ============================  ============================
flat timing, SS            setup +3.1, hold +14.7 ps     setup +3.1, hold +15.3 ps
flat timing, FF            setup +197.4, hold +4.7 ps    setup +196.9, hold +4.7 ps
insertion delay, SS        421.7 ps                      421.7 ps
skew, SS / FF              84.6 / 49.4 ps                85.2 / 49.5 ps
tap spread, SS / FF        1.0 / 0.9 ps                  1.0 / 0.9 ps
SLVT share, top            10.2%                         10.5%
hold-cell share, top       6.48%                         6.46%
partition outline          aspect 1.462, channels        the same
                           10.80 and 10.80 um
=========================  ============================  ============================

3 Equivalence item, tried again
===============================

The ECO configuration's ``equiv`` check, run again by ``signoff`` 1.6d in
this clean run, left the same 133 of 4,065 register next states undecided,
the first of them ``u_context.stage3_uncorrectable`` and bits of
``u_context.stage3_word``, in 3,592 s. It stays in ``signoff/pending`` as
a tool item (record ``e1_top_eco1.rst``, section 6). The own check
``scripts/eco/equiv.sh`` proved the ECO's netlist equal to the resynthesized
patched RTL, all 10,528 outputs of the register-cut pair, in 48 s of proof.

4 Release runs
==============

``signoff run --release`` ran in the clone on C7's databases, each into a
folder of its own, with the kernel's out-of-memory score of its processes
raised. The partition's and the top's were started at 08:16, when of the
first batch only the ECO configuration's run was left, in its equivalence
check (one ABC process), and they ended before the own checks began; the ECO
configuration's was started at 08:36, when ``make signoff`` had ended.

=================  ========  ==================================================
Configuration      Time (s)  Verdict
=================  ========  ==================================================
``tdf_slice``      495       SIGNOFF PASS, 28 passed
``tdf_top``        843       SIGNOFF PASS, 30 passed
``tdf_top_eco1``   2,848     SIGNOFF FAIL, 29 passed, failed: equiv
=================  ========  ==================================================

The ECO configuration passed every check but ``equiv``, whose open row a
``--release`` run does not accept; it left the same 133 next states
undecided, in 2,843 s::

    ERROR equiv        5 of 6 items passed, 2843 s
            error registers: 133 of 4065 registers' next states are undecided:
            u_context.stage3_uncorrectable, u_context.stage3_word[0], ... [open: tool: ...]
    PASS  frozen       6 of 6 items passed, 85 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL tdf_top_eco1 (not signed off): 29 passed; failed: equiv; not applicable: lock, antenna, rebuilt, faults

Its figures are those of ``make signoff`` in section 2 and of trial E1b:
setup +25.9 ps at SS, hold +9.6 ps at FF and +15.3 ps at SS, 21,038 placed
cells, cell area 3,318.5 um2, 84 cells added and none moved, removed or
resized, 564 nets routed again, power 143.5 mW, IR drop 1.41%, clock slew
42.5 ps, no router marker and no DRC error.

5 Hand-off
==========

``make handoff`` in the clone, from 08:41, beside the ECO configuration's
``--release`` run and a CI dry run, wrote and read back every view of the
partition and of the ECO's top (``build/flow/tdf_top/.../eco1``) in 531 s:
GDS, LEF, Liberty at three corners, each written in a session of its own
corner, SPEF at three corners and the SDC of both modes, 22 read-backs
passing.

6 What C7 shows
===============

C7 is release 1.1. From a clean clone of ``efa17ef``, one ``make signoff``
rebuilt release 1.0 and ECO 1 and gave SIGNOFF PASS on ``tdf_slice`` and
``tdf_top``, SIGNOFF OPEN on the ECO configuration with only the
equivalence item open, as a tool item after three attempts, and every own
check passing on the ECO's top. ``--release`` passes on both release 1.0
levels and fails on the ECO configuration only on that item. The
``release-1.1`` tag is set at ``efa17ef``.
