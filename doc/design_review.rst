=====================
Design Review Record
=====================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, budgets across the boundary and the
corners, the clock and power plans, and the ordering hazards. Each finding
below has a failing case, the fix taken into the plan or the specification,
and the testbench run (``test=NAME``), model or flow run that covers it. The
run names are those of the testbench (Verification Plan, section 2) and of the
protocol models (Protocol Models, section 1).

======  ==========  ======================================================  ====================================================  ===========================================
ID      Severity    Failing case                                            Fix                                                   Covered by
======  ==========  ======================================================  ====================================================  ===========================================
R1      serious     Dispatch and fill request with valid/ready registered   Credits on both ports, one-cycle valid pulses,        ``burst``, ``miss_storm`` (``fill_req_ready``
                    on both sides: a lowered ready is seen two cycles       a 4-entry slice input queue, four-edge credit loop    toggling), pipeline model
                    late, two transfers are launched that the slice
                    can't take, and a fill request is sent twice
R2      serious     15 of 16 miss entries busy and four misses to           A request enters stage 7 only with a reserved         ``miss_storm``, pipeline model (deadlock)
                    different lines back to back: stalling inside the       miss entry; installs and re-entries take stage 7
                    pipeline deadlocks, since only installs free entries    first
R3      serious     Single-port tag and data SRAMs without write mask:      Install and invalidation read, then write, at         ``invalidate``, pipeline model
                    an install from a copy read at miss time undoes an      stage 7, with the set excluded in between; other
                    install or invalidation made since                      ways written back as read
R4      serious     A request reads its set one cycle before the install    A tag already present is not written again; a miss    ``invalidate``, pipeline model
                    of its line, misses and fetches again (one tag in two   joins a fill only before its response arrives
                    ways), or joins an entry already released
R5      serious     A completed miss re-reads the arrays and misses         The miss entry keeps its entry from the fill and      ``errors``, pipeline model
                    forever on a stuck tag bit or an uncorrectable data     re-enters without a compare; an error miss replaces
                    error                                                   the failing way
R6      serious     A context write reaches the SRAM at the edge of the     Forward the written word to stage 3 on a stream       ``config_race``, message model
                    next read: one access is lost or reads the old word     match, one-cycle bubble after each write
R7      serious     Invalidation of P^4 while a fill for P is out: a        An invalidation marks every fill of its line, and a   ``invalidate``, message model
                    younger miss to P^4 joins the fill read before the      marked fill takes no younger request
                    invalidation
R8      serious     At 52% and 3:2 the partition is 84 to 87 um tall, too   Height floor 90.72 um, width from 52%, aspect         first floorplan run, floorplan check in CI
                    short for the 84 um tag array and its halos             reported
R9      moderate    Partition origins at 5.40 and 152.28 put the M5 and     Origins computed from track offsets and pitches,      floorplan check in CI, top global route
                    M6 tracks half a pitch off the top's                    mirrored copies included
R10     moderate    A reserved M6 band a third of the height over the       Bands at most about 5 um tall                         partition ``signoff`` ir
                    tag array leaves its current to M5: about 2.1% drop
R11     moderate    Stage 3 with SRAM read, SEC-DED and range compare       Corrected context registered at stage 3, checks at    placed timing at SS, ``workload``
                    needs about 965 ps at SS                                stage 4; 13 stages within 14                          (``hit_latency_cycles``)
R12     moderate    An entry complete at allocation reaches the head at     Retire no earlier than two edges after the header     ``backpressure``
                    the edge of its header write and leaves with the        write; the regfile model gives X on a read of the
                    previous header                                         word being written
R13     moderate    The kit's SRAM models OR writes and read X with         Own models of all three types; stalled read data      four-state simulation (``make xcheck``)
                    ``ce_in`` low: the initialization leaves X              held in flip-flops
R14     moderate    A gated bank with synchronous reset stays unknown       The clock-gate wrapper ORs the reset into the         ``signoff`` gatesim
                    from a random start                                     enable
R15     moderate    A pre-reset fill response installs another line's       The 200-cycle fill bound is an interface rule; each   ``reset``
                    data into a new miss entry                              slice drops responses for 256 cycles after reset
R16     minor       Transfers taken while ``rst_n`` travels to the logic    The interface states what a reset drops               ``reset``
                    are dropped, against the first ordering rule
R17     minor       SRAM inputs need about five hold buffers each, half     Regfile write masks tied, ``HB*`` delay cells         hold-buffer share script, flat timing
                    the top's hold budget; boundary hold has about 10 ps    allowed, boundary registers within about 10 ps
                    of margin
R18     serious     The height floor of R8 holds 3.36 um halos above and    SRAM columns span the core height, halos on the pin   partition run R6, own outline check,
                    below the tag array, whose pins all lie on one          sides only, width from 52% of the frozen area,        ``die_area_um2`` goal at both levels
                    vertical edge, so the halos serve nothing and the       aspect 1.46
                    aspect is 1.28 against about 3:2
R19     serious     The top drops vias onto M4 and M6 spine-edge pins at    Pins on M5 tracks touching the edge, met end-on by    top runs R8 and R9, ``signoff`` drc and
                    the boundary, beside the partition's own M5 and cuts    the top's M5, and the abstract shows the partition's  routing at the top
                    that the abstract hides (259 DRC errors in R5), and     own shapes along that edge
                    mirrored copies' M4 pins lie off the top's M4 tracks
R20     serious     At 312 rows the one-row inset leaves an 83.70 um core,  314 rows (84.78 um), a core of 312 rows, SRAM         partition run R6, flow through placement in
                    shorter than the 84 um SRAM columns, and the macro      origins on the 0.048 um grid, no vertical macro halo  CI
                    placer stops (MPL-0006)
R21     minor       Pins spread evenly along the edge fall under the        The pin script skips the windows of all three         floorplan check in CI, partition run R6,
                    partition's own M5 straps (the cause of R4's second                                                           top run R8
                    router marker) and under the ends of the spine's M5
                    straps at two phases
R22     minor       M3 pins would lie 0.012 um off the top's M3 tracks,     No M3 pins                                            floorplan check in CI (pins on M5 only)
                    because the origins align only M5 and M6
R23     minor       At 314 rows no band of whole M6 tracks is symmetric     Bands are boxes symmetric in database units, and the  floorplan check in CI, seen to fail on an
                    about the centre line, and the floorplan check still    check follows the new outline                         asymmetric band
                    holds the 90.72 um floor
S1      serious     A 2 MB page owned by A is given to B and one 4 KB       ``PAGE_INV`` carries a page size, goes to all four    ``invalidate``, message model
                    invalidation is sent: entries of its other 4 KB pages   slices, clears every covered entry, marks every
                    stay cached in other slices and still pass A            covered fill, and is acknowledged after all four
S2      serious     An install into set S takes stage 7 between an          Every install and invalidation excludes all other     ``invalidate``, pipeline model
                    invalidation's read and write of S: either write        accesses to its set between its read and its write;
                    undoes the other                                        an invalidation also marks returned fills
S3      serious     A miss on the second page of a line after the           A miss joins a fill only while its response has not   ``invalidate``, pipeline model
                    response passed waits for a fill that has returned,     reached the slice; later misses send their own fill
                    and the filter hangs
S4      serious     A way with an uncorrectable entry and an invalid way:   The failing way is the first victim and is            ``errors``, pipeline model
                    the install rules give three different results          overwritten even though its tag matches
M1      serious     A miss joins the fill of its page in the cycle the      A fill whose response arrives in the miss's cycle     ``miss_storm`` (case ``join_at_response``),
                    response arrives: only the first entry completes, the   counts as answered; the miss sends its own fill       pipeline model
                    joined request never gets a verdict, egress hangs
M2      serious     A miss joins a fill of line L in the cycle an           A miss that joins or allocates in the marking cycle   ``invalidate`` (case ``join_at_mark``),
                    invalidation marks L's fills: it stays unmarked,        is marked with the fills of its line                  pipeline model
                    installs the old entry, and a later request hits it
A1      moderate    The plan's 160-bit dispatch bus would carry 93 bits     The dispatch bus carries the 67 bits that the slice   ``signoff`` structure, all runs
                    that the slice never reads, which are unread inputs     uses (Interface, section 8.2)
                    or padding
======  ==========  ======================================================  ====================================================  ===========================================

Findings R18 to R23 come from a review of the floorplan revision that
followed the first full pass (partition run R4, top run R5), which missed the
partition aspect and left 259 DRC errors at the spine edges. Each was checked
against the SRAM and technology abstracts and the flow scripts.

Findings S1 to S4 come from a second reading of the plan against the
requirements, with no run behind them. Each was confirmed by working its case
through the specification as first written, and each fix is part of the
specification now. Findings M1 and M2 are counterexamples of the pipeline
model against the specification as first written (Protocol Models,
section 4).

2 Findings on refused context writes
====================================

The refusal of a ``CTX_WRITE`` to a valid, readable context in CONFIG_LOCKED
or RUN with reason 13 was reviewed before its first layout, by working cases
through the Interface Specification and the RTL of the change and by a
directed simulation of that RTL outside the project's bench. The five cases
of the change were worked in full, as were back-to-back writes, a refused
write followed by a ``LOCK_SET``, invalid and ERROR contexts, header
injection on a refused write and the reason path through the tracker and
egress. A reset while a refused write waits was simulated once only, and the
SRAM port sharing was reasoned through but not simulated. The review found
no defect in the RTL. Finding E8 concerns the script with which release 1.1
added the change to the final top database of release 1.0 (Implementation
Plan, section 7.2). The findings and what covers each are listed below.

======  ==========  ======================================================  ====================================================  ===========================================
ID      Severity    Failing case                                            Fix                                                   Covered by
======  ==========  ======================================================  ====================================================  ===========================================
E1      serious     The refusal had no bench or model change yet: on the    The reference model refuses the write without         all 12 bench runs and the six directed
                    RTL with it, 8 of the 12 bench runs failed at a         writing the context or using the armed injection,     tests of run ``config_race`` seed 4
                    ``CTX_WRITE`` acknowledged with reason 13               and keeps it a lock-state change
E2      moderate    An injection of kind 4 armed, a refused ``CTX_WRITE``,  Interface, section 7: kinds 4 and 5 hit the next      ``locked_inject``
                    then a ``LOCK_SET``: the RTL puts the error on the      ``CTX_WRITE`` or ``LOCK_SET`` that writes the
                    ``LOCK_SET``'s write, which the text did not define     context, never a refused one
E3      moderate    The text still said that checks 1 to 6 are made at the  Interface, sections 2.4, 4.2 and 10: check 13 at the  ``locked_forward``, ``unlock_write``,
                    top and that later transfers see the new word, and had  top, later transfers see the word that the change     ``locked_order``
                    no ordering rows for a refused write                    leaves, three rows in the ordering table
E4      moderate    "As read for the write" was open: the RTL decides on    Interface, section 4.2: decided on the corrected      ``locked_states``, ``unlock_write``
                    the word forwarded from a change ahead, after           word that the last change of its stream ahead of it
                    single-bit correction (kind 5 flips the valid bit)      left
E5      minor       A header double-bit error (kind 6) on a ``CTX_WRITE``   Interface, section 7: the host unlocks the stream     no test; a text change only
                    gives reason 12, which hides whether the write took     and writes the context again
                    effect
E6      minor       Reason bit 3 is derived from ``stage4_write`` and       Kept, with the reason in the RTL comment; every       the reason check of every bench run
                    reason bit 0; a later change that gives a write an odd  reason that the bench sees is checked against the
                    reason, or adds a top-level reason of 8 or more,        model
                    breaks it silently
E7      minor       An RTL comment of the change cited the specification    Comment reworded                                      reading of the RTL
                    by section
E8      moderate    The ECO script of release 1.1 keeps the plain write     The script finds the loads by their fan-out, and the  ``signoff`` equiv of the top; for the ECO
                    flag on loads whose fan-out reaches ``drain_ok``; a     ECO's netlist is compared with the patched RTL and    script, ``signoff`` rtl and equiv and own
                    shared gate there would forward refused words           with its resynthesis                                  equivalence check at commit ``efa17ef``
======  ==========  ======================================================  ====================================================  ===========================================
