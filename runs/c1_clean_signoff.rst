==========================================
C1 make signoff from a Clean Clone
==========================================

1 Run
=====

``make signoff`` was run on a fresh clone of commit ``441830e`` with an empty
``build/`` (a link to a new folder under /var/cache), from 00:39 to 03:35,
2 hours 56 minutes. Partition run R6 and top run R8 were being made in the
work tree at the same time, so the two shared the 15 cores for most of it.
The target built the partition to GDS, its views, the top to GDS, the scan
shift simulations and their self-tests, ``signoff run`` on each level, the
own checks and their self-tests, and ended with ``scripts/stage_times.sh``.

2 Repeatability
===============

The final netlists of both levels are identical, byte for byte, to those of
partition run R6 and top run R8, which ran stage by stage in the work tree
at the same commits of their flow scripts. Every stage ran at the 8 threads
that flow.mk sets, and every figure below equals that of R6 or R8.

3 Verdicts
==========

The verdicts of the run are listed below.

.. code-block:: text

   SCAN PASS: 4 chains shift through 2096 cycles
   PASS selftest: the scan shift simulation rejects a cut chain
   SIGNOFF PASS tdf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SCAN PASS: 20 chains shift through 2098 cycles
   PASS selftest: the scan shift simulation rejects a cut chain
   SIGNOFF FAIL tdf_top (not signed off): 26 passed; failed: ir, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults
   FAIL setup WNS -21.9 ps, TNS -781.9 ps at SS, func, worst endpoint u_egress.skid0_header[148]$_DFF_P_/D
   11 passed, 1 failed

The lock check has nothing to compare in a clone that stands alone. The
top's failures are those of run R8: power sources of the old die (ir), 38
pins over the slew limit at FF on one egress net (electrical), and the wire
length of the old die in ``runs/signoff.csv`` (record). Commits
``a1f8159`` and ``8eecd0a`` mend the first and the third and narrow the
second, as top run R9 shows; no clean run has repeated that yet. The own
checks fail only flat setup at SS, and every own self-test rejects its
damaged input.

4 Stage times
=============

The wall time of each stage, as ``scripts/stage_times.sh`` printed it, is
given below in seconds.

==========================  ==========  ==========
Stage                       tdf_slice   tdf_top
==========================  ==========  ==========
synthesis                   54          52
floorplan                   68          81
placement                   219         419
clock tree                  99          145
global route                151         637
detailed route              2,879       2,429
fill, merge and report      155         236
all flow stages             3,625       3,999
scan shift and self-test    163         918
``signoff run``             397         1,029
own checks, both levels     175
own self-tests              77
==========================  ==========  ==========

The views of the partition, written between the two levels, took about two
minutes and are not timed by the script.
