==========================================
C5 Clean Run with ECO 1, Stopped
==========================================

1 Run
=====

Run C5 is ``make signoff`` on a fresh clone of commit ``37c9134``, the first
commit whose ``make signoff`` builds ECO 1, with an empty ``build/``, at 8
threads, started at 19:17. It checks the pipeline, not a release: later
commits changed the ECO's equivalence reference and its scan and sign-off
steps.

It rebuilt release 1.0 in 2 hours 3 minutes. Its final netlists of the
partition, of the top's flow and of the top's ECO stage are identical, byte
for byte, to those of runs R6, R9 and R11 and of clean run C4. The stage
times, from ``scripts/stage_times.sh`` in the clone, are given below in
seconds.

==============================  ==========  ==========
Stage                           tdf_slice   tdf_top
==============================  ==========  ==========
synthesis to detailed placement 248         227
clock tree                      81          101
global route                    124         492
detailed route                  2,118       1,940
all flow stages                 2,712       2,954
ECO stage (release 1.0)         \-          1,624
==============================  ==========  ==========

2 Stop
======

The run stopped at the ECO's resynthesis::

    make[1]: *** [flow/flow.mk:197: .../build/eco1/synth/tdf_top.v] Error 1

``flow.mk`` listed the patched copy's RTL with ``$(wildcard)`` when make
read it, and in a clean build the copy did not exist yet, so the synthesis
got the SRAM model alone. Commit ``0cf0592`` lists the files in the recipe,
in the same order. Made again from nothing in the work tree, the patched
copy and its synthesis gave the same netlist byte for byte.

The clone was then moved on to ``0cf0592`` and ``make signoff`` started
again, to test the rest of the pipeline. That second start wrote the
partition's views again, as every ``make gds`` does, which made the
partition's abstract newer than the top's synthesis and started the whole
top flow afresh. It was stopped in the top's global placement, because it
could not finish within the session. Release 1.0's results repeat when that
happens, but its time does not.

3 Open
======

The ECO stage and the sign-off steps of ``make signoff`` have not yet run in
a clean clone. The ECO stage ran in the work tree as trial E1b, and each
sign-off step ran there on its own (record ``e1_top_eco1.rst``). Release 1.1
needs one clean run of the current commit.
