===================
Verification Plan
===================

1 Testbench
===========

The top level ``tdf_top`` is verified by one self-checking testbench,
``tdf_tb`` in ``tests/cases/tdf_tb.sv``, with the reference model
``tdf_ref_model`` in ``tb/tdf_ref_model.sv``. Both are written from the TDISP Security Filter
Interface and see the design only at its ports. The design stands once as
``dut``, with its own parameters, and the four slices are tested where they
stand.

The bench acts as the root ports and the host security engine on the ingress
channel, as the memory fabric on the fill port and as the sink on egress. Every
egress transfer is compared with the next transfer that the model predicts.
Inputs change and outputs are sampled at the falling edge of ``clk``, so the
bench cannot race the design or a netlist. The clock period is taken from
``+period_ns``. Stimulus comes from a private generator seeded by ``+seed``,
so a run repeats exactly even when the simulator reseeds ``$urandom``.

The parts of the bench are listed below.

================  ==============================================================================
Part              Function
================  ==============================================================================
Ingress driver    Offers a queue of headers, each with an optional idle gap, and holds valid and
                  the header until taken. Drives random header bits while idle in most runs.
Memory fabric     Holds the ownership table as a hash of the page number plus explicit entries.
                  Reads the line when a fill request is taken and answers it after a random
                  delay, one response per cycle, in any order and always within 200 cycles.
                  Toggles ``fill_req_ready`` and answers chosen lines with ``fill_rsp_error``
                  in some runs, and drives random tag and data while idle. Directed cases
                  can hold responses and release them back to back, or one line at a chosen
                  edge. A held request is answered 190 cycles after it was taken at the
                  latest.
Egress sink       Raises ``egress_ready`` with a set probability or holds it low.
Reference model   Predicts each egress header and reject report in ingress order.
Watchdog          Fails a run in which transfers are pending and none has moved for 3,000
                  cycles, or which runs past 60,000 cycles.
================  ==============================================================================

Every run begins with rst_n low for 8 cycles and waits for ``ingress_ready``.
Nothing is judged before the third edge that samples rst_n low, so a
netlist may start from any state. Most runs then give streams 0 to 15 their
standard contexts: valid, RUN, the domain selected by the stream number modulo
4, requester IDs 256s to 256s+255, and every request type apart from stream 5,
which allows reads and writes only. The generated table gives every page in
a 2 MB region the domain selected by page bits 10:9, with about one entry in
eight failing a slice check.

2 Runs
======

The twelve runs are listed below. The review column names the findings of the
Design Review Record that each run covers.

========================  ====================================================================================  ==============
Run                       Traffic                                                                               Review
========================  ====================================================================================  ==============
``workload`` seed 1       128 pages warmed over the four slices, then 1,500 requests of every type at           R11
                          full rate with ``egress_ready`` high, then eight isolated hits. Realistic mix,
                          about 10% rejects. Gives the throughput, latency and power activity.
``burst`` seed 2          32 warm pages in slice 0 and 600 hits to them at full rate, then 720 more with a      R1
                          miss in every twelfth so that installs take stage 7 during the burst. Every
                          page installed must then hit.
``miss_storm`` seed 3     40 distinct missing lines per slice plus 40 second pages of those lines,              R1, R2, R4,
                          shuffled and back to back, with ``fill_req_ready`` high half the time and             R7, S2, S3
                          responses out of order after 20 to 190 cycles. All must hit afterwards. Then
                          hits under misses with egress ready 70% and the fill port 10% of the time.
                          Then, in every slice: 24 misses to distinct lines with their responses held
                          until all 24 fill requests are out, then answered back to back, in a second
                          round with one line in four failing and its error responses sent last. Pairs
                          of misses to one line in consecutive cycles with every entry busy, the
                          leaders on the even entries and then on the odd ones. 22 waiting misses with
                          4 KB invalidations of every other line, sent while the fills wait or while
                          the responses return. Then, for a target miss on entry 1, 4, 7 and so on up
                          to 22, a miss to the other page of its line at five cycles around the arrival
                          of the response, and an invalidation of the page with a request behind it at
                          five later cycles. Last, the case ``join_at_response`` (section 2.1).
``config_race`` seed 4    ``CTX_WRITE`` followed at once by a request of its stream, changing the range,        R6
                          types, valid bit and domain. Older requests ahead of a write. ``CTX_WRITE``
                          then ``LOCK_SET`` and the reverse, every lock state. ``LOCK_SET`` and
                          ``CTX_WRITE`` behind six requests of the stream waiting 140 to 190 cycles for
                          fills, with requests of other streams behind them. A lock change behind one
                          to three misses of its stream while egress is held low for 350 cycles, with
                          fresh misses behind it. 300 mixed transfers.
``invalidate`` seed 5     Misses to one line in consecutive cycles. A page invalidated between its miss and     R3, R4, R7,
                          its install. ``PAGE_INV`` of P^4 while the fill for P is out, then a miss to P^4.     S1, S2, S3
                          Four fills into one set back to back. A request to a line at 17 offsets around
                          its install. A 2 MB invalidation of 16 entries cached in all four slices. A
                          cached page invalidated at 13 offsets around an install into its set. The second
                          page of a line whose response has returned. 1 GB and whole-table invalidations.
                          One page number cached in all four slices and invalidated in one slice at a
                          time. The offsets around an install repeated in the other three slices. The
                          case ``join_at_mark`` (section 2.1). 2 MB and whole-table walks followed by 63
                          transfers that complete at allocation, so that the tracker ring wraps during
                          the walk, and four requests. Then the test ``install_priority`` (section 2.2).
``errors`` seed 6         Reserved opcodes and injection kind 0. Kinds 1, 2 and 3 in every slice, one with      R5, S4
                          a rejecting entry. Kinds 1 and 2 in the last free way of a set, which the repair
                          must replace while the other three ways still hit. Kinds 1 and 2 in a way that
                          is then invalidated. Fill errors with joined waiters, then a clean fill. Kind 4
                          with reason 6 until the next ``CTX_WRITE``, ``LOCK_SET`` refused meanwhile.
                          Kinds 5, 6 and 7. Kind 3 in each way of a set in every slice, followed by
                          installs into the other ways. 300 requests with one line in five failing and
                          random kinds 1 to 3.
``backpressure`` seed 7   Egress held low for 400 cycles under 120 requests. 20 rejects and                     R12
                          acknowledgements one at a time into an empty tracker, then 80 back to back. A
                          full ring refilled with 100 mixed transfers while egress is ready 15%, 45% and
                          75% of the time. 200 requests with misses while egress is ready 10% of the time.
``reset`` seed 8          Reset of 4 cycles in mid-traffic, with the first transfers offered during             R15, R16
                          initialization. Reset with 40 fills outstanding that are answered 170 to 199
                          cycles after their requests. Reset at each of the 16 cycles after a transfer is
                          taken, for hits and misses, 4 to 6 cycles long. Reset with the tracker ring
                          full behind a stalled egress. Reset during initialization.
``random`` seeds 9 to 12  1,000 transfers in five phases with random egress, fill-port and fabric settings:     all
                          hits and misses on sets shared by many tags, reserved opcodes, unknown streams,
                          context writes, lock changes, invalidations that change the table, error
                          injections of kinds 0, 1, 2, 3, 5 and 7, and lines that fail. Seed 12 adds a
                          reset in mid-traffic.
========================  ====================================================================================  ==============

2.1 Cases from the model counterexamples
----------------------------------------

Each counterexample of the pipeline model (Protocol Models, section 4) is
reproduced at the ports by a named directed case. Both cases run in every
slice and are listed below.

======================  ==============  ===============  ==========================================================
Case                    Run             Counterexample   Sweep
======================  ==============  ===============  ==========================================================
``join_at_response``    ``miss_storm``  section 4.1      second miss to the line taken at ingress 16 cycles and 10
                                                         to 3 cycles before the fabric drives the response of the
                                                         first, and after the first has left egress
``join_at_mark``        ``invalidate``  section 4.2      4 KB ``PAGE_INV`` of the missed page taken 1 to 8 cycles
                                                         behind the miss, with a request to the page behind it
======================  ==============  ===============  ==========================================================

In ``join_at_response`` a miss to page P makes a fill request, and the
response is driven 30 cycles after the request is taken. A second miss, to P
or to the other page of the line in that slice, is then taken at ingress at a
fixed offset from the response edge. Offsets -10 to -3 move its lookup across
the cycle in which the response reaches the slice. The other page carries a
failing entry, so a verdict taken from the wrong word of the line is seen. A
second miss still without a verdict 400 cycles after it was taken fails the
case, because that is how a miss that joined a fill already answered shows at
the ports. The fill requests for the line are counted, and the expected counts
are listed below.

======================================  ==============  =====================================================
Second miss taken                       Fill requests   Rule
======================================  ==============  =====================================================
16 cycles before the response           1               Its lookup ends within the 13-cycle hit latency, before
                                                        the response can arrive, so it joins.
10 to 3 cycles before the response      1 or 2          Both counts must occur in each slice and for each
                                                        page, so the sweep is known to cross the arrival. To
                                                        the other page, a 1 after a 2 is an error, because the
                                                        arrival does not depend on the second miss.
after the first has left, to P          1               P is installed, so the miss hits.
after the first has left, other page    2               The install holds only the page that missed.
======================================  ==============  =====================================================

In ``join_at_mark`` a miss to page P is followed by a 4 KB ``PAGE_INV`` of P,
which changes the table entry of P from passing to failing, and at once by a
request to P. In the joining round a miss to the other page of the line comes
first, and its fill, read before the change, is held until the invalidation
has passed. In the allocating round the miss to P is the first miss to the
line. All fills are then answered oldest first, so that a stale install would
land before a correct one. The request behind the invalidation and a request
to P sent after the fills must both take the new entry, and the other page
must then be fetched once more, because a marked fill installs nothing. The
counts checked are listed below.

=============  ==============  ============================================================================
Round          Fill requests   Rule
=============  ==============  ============================================================================
joining        2               The marked fill, and one fill read after the change. The miss to P joins the
                               held fill and takes the old entry, unless its lookup comes after the mark.
                               Then it fetches the new entry itself, and the request behind joins it.
allocating     2 or 1          2 when the miss to P of the joining round at the same spacing took the old
                               entry, else 1. Both rounds meet the mark in the same cycle, and a miss that
                               allocates in that cycle is marked, so the request behind may not join it.
=============  ==============  ============================================================================

The allocating miss always reads its line after the change, because its fill
request leaves after the invalidation has been taken. A lost mark on it
therefore installs a correct entry and is seen only in the count.

Each case was checked against the first reading of its rule, restored in a
copy of the RTL. ``join_at_response`` alone then failed at offset -6, where the
second miss got no verdict. ``join_at_mark`` failed at spacing 3 in every
slice, with the request after the fills hitting the stale entry. With only the
allocating miss left unmarked, it failed at spacing 3 with one fill request
instead of two.

2.2 Completed miss behind set operations
----------------------------------------

The test ``install_priority`` checks that a fill which returns during a set
operation is installed when that operation ends, ahead of any later
invalidation (Interface, section 5.4). It runs after ``invalidate`` in the
run with seed 5. Each of its four rounds starts from a reset. Stream 1 gets a
context of domain D in RUN, with every request type and requester IDs 0 to
0xFFFF allowed, and page P of set 0x80 gets a table entry that passes for D.
A ``MEM_RD`` of P is taken at edge E and misses, and invalidations that leave
P cached follow it from edge E+1. The fabric answers every fill request 40
cycles after it is taken, so the response reaches the slice during the first
set operation.

A walk holds stage 7 of a slice for 769 cycles (Interface, section 5.4). The
read must leave within one walk of edge E, or within 40 cycles of its fill
request among 4 KB invalidations, plus twice the 14-cycle hit latency for the
way into the slice, the operation in progress, the install, the re-entry and
the way out. A read that waits for every queued set operation leaves about one
walk later for each further walk, and fails the test with its cycle count. The
rounds, their bounds and the cycles measured from edge E to the read's egress
transfer are listed below. The last column gives the same test on the RTL with
the stage 7 arbitration of release 1.1, which offers an install only while the
set-operation sequencer is idle.

============================================  ============  ======  ===========
Invalidations behind the read                 Bound         Cycles  Release 1.1
============================================  ============  ======  ===========
one 1 GB, for P with page bit 39 inverted     797           785     786
two 1 GB, as above                            797           785     1,555
forty 4 KB, for sets 0 to 39 of P's slice     82            70      137
five 1 GB, as above                           797           785     3,862
============================================  ============  ======  ===========

The 4 KB invalidations are offered back to back and paced by the dispatch
credits, so only the first must be taken at edge E+1. The bound of that round
counts from the fill request, which was taken 14 cycles after edge E. A read
still waiting at twice its bound fails the test there, ahead of the watchdog.
On the release 1.1 arbitration the round with five walks therefore failed at
1,595 cycles, and its 3,862 cycles were measured with that limit and the
watchdog raised.

3 Checks
========

The checks made in every run are listed below, with the Interface section
that gives each rule.

==========  ==========================================================================
Section     Check
==========  ==========================================================================
2.1         Egress header equal to the ingress header, bit for bit
2.5         Reject report fields, and the reject flag set exactly when the reason is
            not 0
2.4, 7, 10  Reason among the outcomes that the model allows
10          One egress transfer for each ingress transfer between resets, in order
1.2, 6      ``ingress_ready``, ``egress_valid`` and ``fill_req_valid`` low from the
            third edge sampling rst_n low until initialization ends
6.2         ``ingress_ready`` low for at least 256 cycles after rst_n rises
1.2         Valid and data held until the transfer, on egress and on the fill request
3.1         Fill request reserved bits 0, its entry below 24, and its tag not
            outstanding
5.2         Fill request only for a line with a request of that slice pending on it
4.2         No new fill request whose oldest pending request on the line entered
            behind a lock-state change while a request of the change's stream, older
            than the change, has not left on egress
5.2, 5.4    No second fill request for a line of a slice while the first is
            unanswered, unless an invalidation covering the line came after the
            oldest request pending on it
==========  ==========================================================================

Directed cases also count fill requests per line, because the cache is seen at
the ports only through them. The counts checked are one fill for misses to a
line in consecutive cycles, no fill for a page already installed in a set with
a free way, one more fill after an injected tag parity or double-bit entry
error and none after its repair, and a fill of its own for a page whose line
fill was marked by an invalidation or had already returned. After
invalidations among 22 waiting misses, a covered line is fetched once more and
an uncovered one is not. A page stays cached when the same page number is
invalidated in another slice. A corrected single-bit entry error costs no
fill, even after installs into the other ways of its set. With 24 misses to
distinct lines of one slice waiting and no response due, 24 fill requests of
that slice must be outstanding at once (Interface, section 5.2). Where a request
meets an install in flight, two fills are allowed and the line must hit
afterwards. A count is read 20 cycles after the last pending transfer has
left, so an install is taken to be complete by then.

4 Reference model
=================

The model keeps the 256 contexts and applies ``CTX_WRITE`` and ``LOCK_SET``
in ingress order, so every transfer sees the context as it stood when it
entered. It marks a stream's context broken when an injection of kind 4 is
armed and clears it with the next ``CTX_WRITE``. A request that passes the
context checks takes its slice reason from the table entry of its page, or
reason 11 when its line fails. A reset clears the contexts, the pending
transfers and the armed injections, and leaves the table. It also records
which pending transfers are lock-state changes, for the fill-port check of
section 3.

The bench changes a table entry only at the edge at which a ``PAGE_INV``
covering the page is taken. Requests of that page still pending then may take
either the old or the new entry (Interface, section 10). The set of failing
lines changes only while no request is pending on them. Where the
specification leaves a choice, the bench takes the decisions below.

* A reserved opcode is not a configuration packet, so its acknowledge bit is 0.
* The transfer that an injection of kind 4 or 6 hits is sent after the
  ``ERR_INJECT`` acknowledgement with nothing else in flight, so the runs do
  not decide when an injection is armed. The first context write after kind 4
  is always a ``CTX_WRITE``.
* With reason 12 the egress header may differ from the ingress header in up to
  two bits, and the slice, stream and requester fields may come from either.
* Transfers at the first three edges that sample rst_n low may still complete.
  Those that complete must match the model, and the rest are dropped.
* Every ``CTX_WRITE`` is a lock-state change for the fill-port check, and so
  is a ``LOCK_SET`` unless it is refused with reason 6. A refused ``LOCK_SET``
  writes nothing, so its wait is not checked.
* For that check an older request is any transfer of the stream with a request
  opcode, including one that the top level rejected.

5 Figures
=========

The figures printed by the runs are listed below. A figure that misses its
limit fails the run as well.

=====================================  ================  ==============================================  ========
Figure                                 Run               Measure                                         Limit
=====================================  ================  ==============================================  ========
``hit_headers_per_cycle``              ``workload``      egress transfers per cycle over 1,000 cycles    >= 1.0
                                                         of steady hits
``hit_latency_cycles``                 ``workload``      largest edge difference from ingress to         <= 14
                                                         egress of eight isolated hits
``one_slice_headers_per_cycle``        ``burst``         as above over 400 cycles of hits to slice 0     >= 1.0
``transfers_held_by_stalled_egress``   ``backpressure``  transfers taken while egress is held low        >= 64
``cycles``                             every run         cycles in the run
=====================================  ================  ==============================================  ========

6 Four-state check
==================

``scripts/xcheck.sh`` (``make xcheck``) simulates ``tdf_top`` with
``tests/cases/tdf_xcheck_tb.v`` in Icarus Verilog, with the RTL, the project's SRAM
models and the kit's clock-gate cell. After a reset of 8 cycles it writes one
context and sends 51 requests and configuration packets, with a fill
responder behind the fill port. From the third cycle after rst_n rises,
``ingress_ready``, ``egress_valid`` and ``fill_req_valid`` must never be X or
Z, and no bit of the egress header, the reject report or the fill request may
be unknown while its valid is high. Every transfer must come out. The script
prints ``XCHECK PASS`` or ``XCHECK FAIL`` and exits non-zero on a failure.

The check was shown to fail on a bad input. Run with ``-DXCHECK_NO_RESET``,
which holds rst_n high from the start, it reported the three control outputs
unknown from cycle 4 on, printed ``XCHECK FAIL: 3121 unknown or missing
outputs (0 transfers in, 0 out)`` and exited with status 1.

7 Results
=========

The results of release 1.2 on the RTL come from the bench checks of run R14
(top) and run R13 (partition), both made with ``signoff run --record``. The
result is each run's verdict in that check, and the other columns are the
counts and figures that the bench printed at the end of the run. The runs of
R14 are listed below. They took 3.4 s of simulation CPU time in all
(Verilator).

====  ===========================  ======  ======  ======  =============  ==================================
Seed  Tests                        Result  Cycles  Egress  Fill requests  Figures
====  ===========================  ======  ======  ======  =============  ==================================
1     ``workload``                 pass    2,448   1,652   128            1.000 headers per cycle, 13 cycles
2     ``burst``                    pass    2,244   1,460   92             1.000 headers per cycle
3     ``miss_storm``               pass    51,443  4,397   2,390
4     ``config_race`` and the six  pass    19,308  1,539   233
      tests of section 10
5     ``invalidate`` and           pass    51,272  1,346   501
      ``install_priority``
6     ``errors``                   pass    11,571  646     223
7     ``backpressure``             pass    6,215   978     94             72 transfers held
8     ``reset``                    pass    8,733   193     170
9     ``random``                   pass    16,100  1,043   260
10    ``random``                   pass    23,472  1,047   287
11    ``random``                   pass    14,545  1,039   343
12    ``random``                   pass    17,351  950     362
====  ===========================  ======  ======  ======  =============  ==================================

Run R13 (partition) ran the same list, except that seed 4 ran
``config_race`` alone. Its other eleven runs printed the same counts and
figures as above. Its run with seed 4 passed in 7,663 cycles, with 580 egress
transfers and 93 fill requests. The four rounds of ``install_priority`` took
785, 785, 70 and 785 cycles in both runs, within the bounds of section 2.2.

Both runs also simulated their twelve runs on the synthesized and the final
netlist, each from three random start states and from all ones, and every
simulation passed. The bench, coverage and mutant checks passed in both
runs, and again in sign-off run S2 (``make signoff``), which ended SIGNOFF
PASS at both levels.

On the bench and RTL of release 1.0, the test programs were also run with
seeds 100 to 111 (``miss_storm``, ``config_race``, ``invalidate`` and
``errors``) and 100 to 109 (the other five), 98 runs in all, and all passed.
Those seeds have not been run on release 1.2. The four-state check of
section 6 passed in sign-off run S2 in 447 cycles, with 52 transfers in and
52 out. Coverage is given in section 9.

8 Mutant results
================

The mutant check draws 30 mutants over all modules and 20 more in control
logic at each level. A mutant is caught when one of the twelve runs fails or
hangs. The slice level is mutated in all four slices at once and tested
through the bench of the whole filter. Its run with seed 4 is
``config_race`` alone, so the six tests of section 10 do not run against the
slice's mutants. A mutant that the check's own rule takes to change only a
RAM's idle pins, unused reads, the order of words or scan mode is set aside
without proof and redrawn.

The figures below come from run R14 (top) and run R13 (partition).

=============  =======  ========  ==========  =====
Level          Draw     Caught    Set aside   Bar
=============  =======  ========  ==========  =====
``tdf_top``    all      27 of 30  9, 21, 23   85%
``tdf_top``    control  18 of 20  90          70%
``tdf_slice``  all      28 of 30  3, 5        85%
``tdf_slice``  control  18 of 20  none        70%
=============  =======  ========  ==========  =====

Two of the mutants set aside lie in the stage 7 register of the slice
control, the module that release 1.2 changed. Mutant 3 of the slice inverts
bit 11 of the constant entry that a walk loads into stage 7
(``tdf_slice_control.v:308``), and mutant 23 of the top inverts bit 9 of a
constant entry loaded into stage 7 of slice 3 (``tdf_slice_control.v:316``).
Mutant 90 of the top lies in the context unit, in the enable of the clock
gate that keeps the read data of a stalled stage 2
(``tdf_top_context.v:179``). None of these was proved equivalent.

The mutants that survive are listed below as the check reported them.

=====  ======  =======  ==========================================  ======================================================
Level  Number  Draw     Place                                       Change
=====  ======  =======  ==========================================  ======================================================
top    5       all      ``rtl/common/tdf_secded_dec.v:88``          ``u_tracker.u_decode0.syndrome[0]`` inverted in
                                                                    ``syndrome == POSITION[HAMMING_WIDTH-1:0]``, in the
                                                                    logic of ``u_tracker.u_decode0.corrected``
top    11      all      ``rtl/slice/tdf_slice_round_robin.v:35``    ``u_slice2.u_miss_tracker.u_ready_pick.grant[1]`` stuck
                                                                    at 1 in ``grant_index | ({INDEX_WIDTH{grant[i]}} &
                                                                    i[INDEX_WIDTH-1:0])``, in the logic of
                                                                    ``u_slice2.u_miss_tracker.u_ready_pick.grant_index``
top    27      all      ``rtl/slice/tdf_slice_control.v:219``       ``u_slice1.u_control.lfsr[6]`` stuck at 0
top    91      control  ``rtl/slice/tdf_slice_control.v:138``       ``u_slice3.reset_n`` stuck at 1 as the condition of
                                                                    ``slice_known <= 1'b0;``, in the logic of
                                                                    ``u_slice3.u_control.slice_index``
top    106     control  ``rtl/slice/tdf_slice_miss_tracker.v:321``  ``state == WAITING`` stuck at 1, in the logic of
                                                                    ``u_slice1.u_miss_tracker.g_entry[11].filled``
slice  10      all      ``rtl/common/tdf_sram_256x128.v:16``        ``read_enable | write_enable`` stuck at 1, in the
                                                                    logic of ``u_lookup.g_way[0].way``
slice  31      all      ``rtl/slice/tdf_slice_miss_tracker.v:327``  ``reset_n`` stuck at 1 as the condition of
                                                                    ``state <= FREE;``, in the logic of
                                                                    ``u_miss_tracker.g_entry[9].state``
slice  106     control  ``rtl/slice/tdf_slice_miss_tracker.v:317``  ``u_control.reserve`` inverted in
                                                                    ``reserve & free_grant[i]``, in the logic of
                                                                    ``u_miss_tracker.g_entry[23].take``
slice  108     control  ``rtl/slice/tdf_slice_miss_tracker.v:321``  ``state == WAITING`` stuck at 1, in the logic of
                                                                    ``u_miss_tracker.g_entry[17].filled``
=====  ======  =======  ==========================================  ======================================================

No survivor lies on a line that release 1.2 changed, and neither draw placed
a mutant on the refusal of section 10 or on the changed install offer of
stage 7. Of the survivors, mutant 106 of the slice comes nearest. It inverts
``reserve``, the grant of stage 7 to a lookup, where miss entry 23 takes it,
on a tracker line that is unchanged since release 1.0. Mutants 27 and 91 of
the top lie in the slice control, but in the replacement LFSR and the slice
index.

Mutants 5, 11, 27 and 91 of the top and 10 of the slice make the same changes
as the survivors of release 1.0 with those numbers, in logic that release 1.2
left unchanged. The reasons found for them in release 1.0 are listed below.
They were not analysed again.

=========  ======  ==========================================================
Level      Number  Reason (release 1.0)
=========  ======  ==========================================================
top        5       The only single-bit error that reaches a parked header is
                   the one of injection kind 7, which always gives the same
                   syndrome, and the mutant does not misread that one.
top        11      The index goes down the pipeline only with installs and
                   re-entries, where nothing reads it, so no output depends
                   on it.
top        27      It changes only the pseudo-random way of Interface,
                   section 5.3, where any way is correct.
top        91      The slice learns the same index again from its first
                   request, and before that its cache is empty.
slice      10      The extra reads fall in cycles whose read data no stage
                   uses.
=========  ======  ==========================================================

Mutant 108 of the slice is the change that the bench of release 1.0 caught
only by chance, in the random traffic at the end of ``errors``. It now
survives, and so does mutant 106 of the top, the same change in entry 11 of
slice 1. Mutants 31 and 106 of the slice were not among the survivors of
release 1.0 and have not been analysed.

9 Coverage
==========

Line and branch coverage is measured by the coverage check of ``signoff``
(``make coverage``, part of ``make test``) over the twelve runs of each level
together. A branch counts as covered when both arms of each ``if`` and ``?:``
and every ``case`` item have been taken. The instances of a module count as
one, so the four slices add up to one ``tdf_slice``. The top level counts the
RTL of both levels, and the slice level its own modules and the shared
SEC-DED modules. Constant functions and code that parameters switch off are
not counted (16 points at each level). The bar is 90% of lines and 90% of
branches at each level.

The figures below come from run R14 (top) and run R13 (partition), on the
RTL of section 7.

=============  =================  =================  =====
Level          Lines              Branches           Bar
=============  =================  =================  =====
``tdf_top``    615 of 615, 100%   272 of 272, 100%   90%
``tdf_slice``  354 of 354, 100%   139 of 139, 100%   90%
=============  =================  =================  =====

Every counted line and branch is reached, so nothing is excluded and no
pragma switches coverage off. Coverage shows only that the code ran. Whether
a run notices a fault in it is measured by the mutants of section 8.

10 Refused context writes
=========================

A ``CTX_WRITE`` to a valid, readable context in CONFIG_LOCKED or RUN is
refused with reason 13 (Interface, section 4.2). The reference model refuses
such a write without changing the context or the armed context injection,
keeps it a lock-state change, and also uses an armed injection up on the
next ``LOCK_SET`` that writes the context. Where a run needs a write to take
effect on a running stream, it unlocks the stream first: ``config_race``
(half of its mixed stress), ``errors`` before kinds 4 and 5, and ``random``
half the time. The ``backpressure`` and ``reset`` runs also see refused
writes.

The six directed tests below run after ``config_race`` in the run with seed
4, with a reset before each, because the bench list holds twelve runs. Each
checks every transfer against the model and against an exact reason.

===================  ===========================================================
Test                 Case
===================  ===========================================================
``locked_forward``   requests of the stream 0 to 2 cycles behind a refused
                     write, which must see the old word, also with the write
                     held behind a miss, and back to back
``locked_inject``    kinds 4 and 5 stay armed across refused writes, and the
                     next write that takes effect takes the error; kind 6 on a
                     refused write gives reason 12
``locked_repair``    a write over a RUN or CONFIG_LOCKED word with a double-bit
                     error takes effect, and the next write is refused
``unlock_write``     ``LOCK_SET`` to CONFIG_UNLOCKED, then a write 0 to 3 cycles
                     later, which takes effect
``locked_order``     a refused write behind waiting requests of its stream
                     leaves after them, and no younger transfer requests a fill
                     first
``locked_states``    every valid bit, lock state and error, refused exactly when
                     valid, readable and in state 1 or 2
===================  ===========================================================

Each test fails on the RTL of release 1.0, which takes every write, and
passes on the RTL with the refusal. ``scripts/eco/release_tests.sh`` shows
this at commit ``efa17ef`` (Verilator, seed 13).

The figures in this paragraph were measured on release 1.1's patched copy of
the release 1.0 sources, by ``signoff run`` of the ECO configuration on
trial run E1b (run record E1). That copy's RTL, testbench and bench list
equal those of commit ``ac90312``. Line and branch coverage was 615 of 615
and 272 of 272. The mutant check caught 27 of 30 mutants of the whole draw
(bar 26) and 19 of 20 in control logic. The survivors lie in the SEC-DED
decoder's syndrome, the slice round-robin grant, the slice replacement LFSR
and a slice reset, none in the refusal logic, and the draw placed no mutant
in the refusal. Eight faulty copies of that RTL, made outside the project,
were each caught by the test meant for them: a refused word forwarded
through both stages, stage 3 only or stage 2 only, the injection cleared by
a refused write, the drain wait skipped, the double-bit error or the valid
bit ignored, and a refusal in ERROR. The coverage and mutant figures of
release 1.2 are given in sections 8 and 9.

Whether kind 5 stays armed across a refused write cannot be seen at the
ports, because the single-bit error is corrected.
