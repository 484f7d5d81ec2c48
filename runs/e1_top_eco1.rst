==========================================
E1 Functional ECO 1 on the Released Top
==========================================

1 Runs
======

Runs E1a and E1b are the stage ``flow/tdf_top/eco1.tcl`` (Implementation
Plan, section 7.2) on the final database of release 1.0's top (top run R11,
the flow variant ``eco``), in the work tree, at 8 threads. Each added the
84 cells of the change and routed the 228 nets whose pins changed. Both
were judged by ``signoff run`` on ``signoff/tdf_top_eco1.toml``; E1b was
judged through a copy of that configuration that names its own results
folder. The resynthesized patched RTL, the equivalence reference, has
16,014 cells (release synthesis: 15,879).

==========  ==========================================================
Run         Script
==========  ==========================================================
E1a         commit ``f4a3ff4``'s change before review of its layout:
            RVT AO21 at the centre of its pins in each tracker entry,
            the injection flag tapped at its register
E1b         commit ``c11056b``: SLVT AO21 at each entry's register, the
            injection flag tapped at the copy that the forwarding reads
==========  ==========================================================

2 E1a
=====

The first netlist that signoff wrote from E1a could not be read, because
each new cell had the name of the net it drove::

    ERROR: Cannot add cell `\eco1_entry0_reason3' because a signal with the
    same name was already created

The cells were renamed ``eco1_cell_*`` in the database and in the script.
The run then failed three checks:

* slew at SS, 0.3665 ns on ``eco1_cell_error_n/A1`` and four more pins of
  ``inject_arm[1]``'s output net, whose register is placed about 150 um
  east of the stage-3 logic;
* setup at SS, -6.2 ps at ``u_tracker.g_entry[47].reason_q[3]`` (two
  endpoints, -8.7 ps in all), where the AO21 added 68 ps behind the
  entry's own late allocation logic;
* equivalence, 5,694 s: 22 registers reported as differing and 15 without
  a partner, all of them the tracker's reason bit 3 or fed by it, and 571
  points undecided in the SEC-DED cones (egress headers, stage-3 word,
  header and context SRAM write data).

The register report was a naming fault. The resynthesis names the 64
reason bit 3 registers ``$_DFF_P_``, where the release has ``$_SDFF_PP0_``
because their synchronous clear became a load, so the check paired them
wrongly. ``scripts/eco/align_names.py`` now gives them their release names
in the reference. The frozen items, the RTL comparison (592 of 14,403
points on 20,000 random cycles, as in the release), routing, DRC, LVS, IR
drop and power passed.

The ECO's own timing session had shown the new paths 69 ps clear, because
it read the release's parasitics on nets whose pins had changed. It now
reads the functional SDC with its derates, which made no difference here,
and sign-off is the judge.

3 E1b
=====

E1b moved the tracker gates to their registers as SLVT cells and tapped the
injection flag where the forwarding reads it, through its two buffers. The
stage took 22 min 35 s, the detailed router going from 1,114 violations to
0 in five iterations. Sign-off on its database (timing, frozen items,
placement, routing, structure) passed, with the figures below.

=============================  ==============  ==============
Figure                         Release (R11)   E1b
=============================  ==============  ==============
Setup WNS at SS                +26.4 ps        +25.9 ps
Hold WNS at FF                 +9.9 ps         +9.6 ps
Slew, SS / FF                  0.2825 ns /     0.2825 ns /
                               0.2487 ns       0.2487 ns
Cells added                                    84
Cells moved, removed, resized                  0, 0, 0
Nets routed again                              564
=============================  ==============  ==============

The worst setup path now ends at ``u_context.stage4_reason[0]``, from
``stage4_write`` through the forward select and the refusal. The 564 nets
are the 228 of the change and 336 neighbours that the router moved around
the new pins, so the plan's goal on nets routed again allows three times
the change's nets.

A whole ``signoff run`` of ``signoff/tdf_top_eco1.toml`` on E1b, with
``--record``, ended SIGNOFF FAIL with 29 checks passed and one failed,
equivalence. The bench of the patched copy (15 items), gate simulation of
the final netlist (24 items), coverage, mutants (27 of 30 and 19 of 20,
1,025 s), the RTL comparison, DRC, LVS, IR drop, power (143.5 mW, as the
release), the frozen items and the eight goals passed. Its figures are the
rows of ``tdf_top_eco1`` in ``signoff.csv``.

4 Equivalence
=============

With the register names aligned, the equivalence check pairs every register
and finds no difference, and the macro inputs pass, but it leaves 133
register next states undecided after 3,097 s::

    ERROR equiv        5 of 6 items passed, 3097 s
            error registers: 133 of 4065 registers' next states are
            undecided: u_context.stage3_uncorrectable,
            u_context.stage3_word[0], ...

They are 64 egress header bits, 36 bits of the stage-3 context word, 19 skid
header bits, 13 reason and reject bits and the stage-3 error flag, all behind
the SEC-DED decoders. The release netlist and its own synthesis share their
XOR trees, so the release top's check proved them in about a minute. The
resynthesis of the patched RTL mapped the whole flattened top anew, and its
XOR trees are associated differently, which the check's SAT sweeping does
not decide. A resynthesis of the unchanged release RTL from another folder
gives the release netlist byte for byte, so the difference comes from the
change, through the mapper's global choices.

The item stands in ``signoff/pending`` as a fault of the tool, and the own
check stands in for it. ``scripts/eco/equiv.sh`` proved the ECO's netlist
equal to the resynthesized patched RTL in 74 s: 10,528 outputs, the
next states of all 4,065 registers among them. It passes the release pair
and fails the release reference against the ECO's netlist, at
``u_context.inject_arm[0]``.

5 Sign-off steps together
=========================

``scripts/signoff/run_all.sh`` of commit ``0951223``, the sign-off part of
``make signoff``, ran in the work tree on partition run R6, top run R11 and
ECO trial E1b, started at 21:37 beside a CI dry run. Its results are given
below.

==============================  =========  ============================================
Step                            Wall (s)   Result
==============================  =========  ============================================
``signoff run tdf_slice``       955        SIGNOFF PASS, 29 passed
``signoff run tdf_top``         1,703      SIGNOFF PASS, 31 passed
``signoff run tdf_top_eco1``    3,755      SIGNOFF OPEN, 30 passed, equivalence open
scan shift, three levels        1,949      pass, with the self-tests
four-state check, two RTLs      4          pass
ECO release tests               1,950      six tests fail on 1.0 and pass on 1.1
own equivalence, self-test      322        pass
own checks, both tops           151        12 of 12 pass on each
own self-tests                  59         pass
the three batches               3,965      wall time
==============================  =========  ============================================

The own checks on the ECO's top gave flat setup +3.1 ps at SS, hold +15.3 ps
at SS and +4.7 ps at FF, skew 85.2 ps at SS and 49.5 ps at FF, SLVT 10.5%
and hold cells 6.46% of the top's cell area. ``stage_times.sh`` failed in
the work tree, as expected, because its logs were written at many times
over two sessions; it is meant for a clean run.

6 Further attempts at the equivalence item
==========================================

Two more attempts were made on the 133 undecided next states, each judged
by ``signoff run --only equiv`` on E1b's database through a copy of
``signoff/tdf_top_eco1.toml`` that differed in the one key named below.
Attempt 2 ran at commit ``e544e95`` and attempt 3 at ``9707e7f``, both beside
clean run C6, and neither copy is committed. The table of this section is
``make eco1-probe`` at commit ``fa12150`` in the work tree.

===  =============================================  ========  ==================
No.  Attempt                                        Time (s)  Undecided
===  =============================================  ========  ==================
1    names aligned (section 4; ``patience = 8``)    3,097     133 of 4,065
2    ``patience = 24``                              2,813     133, the same list
3    ``files.synth`` of a patch form that keeps     2,617     133, the same list
     the release's port and register names
===  =============================================  ========  ==================

Attempt 2 asked whether the check decides the points with more time. Its
log shows the same two rounds of SAT sweeping as attempt 1, at conflict
limits of 1,000 and then 50,000, so ``patience`` raises the time-outs but not
the effort per point, and the points stay undecided.

Attempt 3 asked whether the remapping comes from the names that the patch
changes. ``scripts/eco/resynth_probe.sh`` (``make eco1-probe``) synthesizes
variants of the top's RTL as the top flow does and gives, for each, the
share of the ECO top's logic in the 133 cones that has a functional twin in
the variant's netlist (``scripts/eco/twin_share.py``: equal signatures over
256 random patterns). The release pair, which the check proves at once,
shares 96.8%::

    # scripts/eco/resynth_probe.sh: twin share in the cones of 133 registers
    # variant    equiv.sh    share of the ECO top's cone nodes with a twin
    release      EQUIV PASS  4076 of 4209 nodes have a twin (96.8 %)
    eco1         EQUIV PASS  1678 of 4210 nodes have a twin (39.9 %)
    port_rename  EQUIV FAIL  1559 of 4210 nodes have a twin (37.0 %)
    unused_wire  EQUIV FAIL  4074 of 4210 nodes have a twin (96.8 %)
    keep_port    EQUIV PASS  1678 of 4210 nodes have a twin (39.9 %)
    keep_names   EQUIV PASS  1678 of 4210 nodes have a twin (39.9 %)
    no_bit3      EQUIV FAIL  1476 of 4210 nodes have a twin (35.1 %)
    reason_only  EQUIV FAIL  1586 of 4210 nodes have a twin (37.7 %)
    area_map     EQUIV FAIL  1286 of 4210 nodes have a twin (30.5 %)

``port_rename``, ``unused_wire`` and ``reason_only`` are the release RTL with
one edit: the stage-4 reason port renamed as the patch renames it, an unused
wire, and only the patch's stage-3 reason code. ``no_bit3`` is the patch
without reason bit 3; ``keep_port`` and ``keep_names`` are the patch written
to keep the release's port name, and its port and register names. The
variants that are not the change fail ``equiv.sh`` against the ECO's top,
as they must. An unused wire leaves the mapping as it was, but any change of
the flat top's logic, and even a port rename alone, maps the SEC-DED XOR
trees anew: the flow's ABC script chooses its structure over the whole
flattened top at once, so a change anywhere can move its choices anywhere. The
``keep_names`` netlist, attempt 3's reference, left the same 133 points.
The area-oriented mapping of the patched RTL (``area_map``, ``ABC_AREA=1``)
shares 30.5%, and the own check's ``&cec`` did not decide it within
its 900 s time-out, so a lower share does make the proof harder.

No resynthesis of the patched RTL by this flow keeps the release's XOR
trees, and the check's effort per point is fixed, so the item stays in
``signoff/pending`` with the reason starting 'tool:', at 133 undecided next
states, and ``scripts/eco/equiv.sh`` stands in for it.
