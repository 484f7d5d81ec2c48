==========================================
C4 make signoff from a Clean Clone
==========================================

1 Run
=====

``make signoff`` was run on a fresh clone of commit ``a5f00dc`` with an empty
``build/`` (a link to a new folder under /var/cache), from 07:39 to 10:32,
2 hours 53 minutes, at the 8 threads that flow.mk sets. It built the
partition to GDS, its views, the top to GDS with its ECO stage, the scan
shift simulations and their self-tests, ``signoff run`` on each level, and
the own checks and their self-tests. The scan simulation, the CI test and
the hand-off of run R11 shared the machine for its first 20 minutes.

2 Repeatability
===============

The final netlists of both levels are identical, byte for byte, to those of
partition run R6 and top run R11, and so is the top's netlist before the ECO
to that of top run R9. Every figure below equals that of R6 or R11, and the
ECO's reference sessions gave the same arrivals to the tenth of a
picosecond. The GDS files differ only in the date in their header.

3 Verdicts
==========

The verdicts of the run are listed below.

.. code-block:: text

   SCAN PASS: 4 chains shift through 2096 cycles
   PASS selftest: the scan shift simulation rejects a cut chain
   SIGNOFF PASS tdf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SCAN PASS: 20 chains shift through 2098 cycles
   PASS selftest: the scan shift simulation rejects a cut chain
   SIGNOFF PASS tdf_top: 30 passed; not applicable: lock, antenna, rebuilt, faults
   12 passed, 0 failed

Every own check passed (flat setup +3.1 ps at SS, flat hold +4.7 ps at FF,
skew 84.6 ps, insertion delay 421.7 ps, tap spread 1.0 ps, SLVT 16.2% and
10.2%, hold cells 6.62% and 6.48%, outline), and each of the seven own
self-tests rejected its damaged input. The lock check has nothing to compare
in a clone that stands alone; in the work tree, where it can compare, the
same databases pass it (``signoff run`` on R11: 31 passed).

4 Stage times
=============

The wall time of each stage, as ``scripts/stage_times.sh`` printed it, is
given below in seconds.

==========================  ==========  ==========
Stage                       tdf_slice   tdf_top
==========================  ==========  ==========
placement                   159         176
clock tree                  71          85
global route                131         505
detailed route              2,067       1,729
all flow stages             2,632       2,765
ECO stage                   \-          about 1,860
scan shift and self-test    126         920
``signoff run``             323         1,350
own checks, both levels     175
own self-tests              72
==========================  ==========  ==========

The ECO stage (reference sessions, the ECO session and the final report and
GDS steps) ran from 09:11 to 09:42, by its logs' times. The
``stage_times.sh`` of this run did not list it. The script of commit
``37c9134`` lists every stage, and on this run's logs it gives 68 s for the
reference sessions, 1,653 s for the ECO session, 133 s for the final report
and 8 s for the GDS, 1,862 s in all, and 10,303 s for the whole run against
10,364 s of wall time. Its detailed route went from 778 markers to none in
five passes, as in R11.

5 Release and hand-off
======================

After the run, in the same clone:

.. code-block:: text

   signoff run signoff/tdf_slice.toml --release   SIGNOFF PASS tdf_slice: 28 passed
   signoff run signoff/tdf_top.toml --release     SIGNOFF PASS tdf_top: 30 passed
   make handoff                                   PASS hand-off views of tdf_slice, of tdf_top

Both release runs list lock, antenna, rebuilt and faults as not applicable
(and frozen and levels at the partition). Release 1.0 is commit ``a5f00dc``,
tagged ``release-1.0`` in the repository.
