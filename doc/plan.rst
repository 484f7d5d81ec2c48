==========================================
TDISP Security Filter Implementation Plan
==========================================

1 Design
========

The TDISP security filter checks every request header of one x16 root-port
group before it reaches the memory fabric. A request passes when its IDE
stream context is valid and in the RUN lock state, its requester ID lies in the
stream's range, the stream allows its request type, and the ownership table
gives the target page to the stream's trusted domain with the permission that
the request needs. Every other request leaves marked as rejected, so that the
root complex can complete it with an error. The ports, formats and ordering
rules are defined in the TDISP Security Filter Interface, which is part of this
specification.

The design is hierarchical, in the ASAP7 kit, with one clock ``clk`` at
1.06 GHz (941 ps). The top level ``tdf_top`` holds the ingress parser, the
context unit, dispatch, the in-order tracker, egress and the fill unit along a
horizontal spine. Four copies of the hardened partition ``tdf_slice`` cache
the ownership table, two above and two below the spine. The die carries eight
such filters, one per root-port group. This plan covers one.

2 Levels and sizes
==================

The levels are listed below. Cell counts are the estimates of the requirements
and are replaced by measured figures at RTL freeze.

=============  ======================  =========  ================  ==============================================
Level          Instances               Copies     Cells (estimate)  SRAMs
=============  ======================  =========  ================  ==============================================
``tdf_top``    top                     1          16,000            1 ``fakeram_256x64``, 3 ``fakeregfile_64x64``
``tdf_slice``  ``u_slice0`` to ``3``   4          24,000            1 ``fakeram_256x128``, 2 ``fakeram_256x64``
=============  ======================  =========  ================  ==============================================

The whole design has about 112,000 placed cells and 16 SRAMs, of which 40,000
cells are unique. The slice parameter ``MISS_ENTRIES`` (planned 16, accepted 8
to 24) sets the partition's size. The first synthesis gave 15,305 generic
cells at 16 entries and 21,155 at 24, both under the estimate, so it is set to
24, and the top instantiates the slice without overriding it. The mapped
netlists of run P1 and P2 (run table) have 17,359 cells in the slice and
15,879 in the top, or 85,315 in all, about 24% under the estimate.

Every SRAM sits behind a wrapper. The two ``fakeram`` types have one port and
no write mask, so every write replaces the whole word (the four ways of a tag
set, or two ways of a data word). The regfile's write mask is tied to all
ones. The project keeps its own simulation models of the three types, because
the kit's models OR a write into the old word, give X on a read with ``ce_in``
low, and, for the regfile, have the wrong ports.

3 Request pipeline
==================

A hit passes the thirteen register stages below. A transfer taken at ingress
at edge E is in stage k after edge E + k - 1 and leaves at egress at edge
E + 13. The requirement allows 14 cycles, so one stage is held in reserve for
placed timing. At stages 2, 7 and 12 the SRAM's own input register is the
stage register.

=======  =========  =============================================================
Stage    Level      Work
=======  =========  =============================================================
1        top        ingress port register
2        top        opcode decode, context SRAM read
3        top        context SEC-DED correction, corrected word registered
4        top        lock state, request type and requester-ID range checks,
                    slice select, lock-change drain
5        top        tracker allocation, header write, dispatch register
6        slice      input queue (4 entries), which is the slice's input register
7        slice      tag and data SRAM read
8        slice      tag parity, 4-way compare, data words registered
9        slice      hit-way select, SEC-DED decode
10       slice      domain and permission check, verdict port register
11       top        verdict input register
12       top        in-order retirement, header read ahead from the tracker
13       top        egress port register with the reject report
=======  =========  =============================================================

Every stage takes one transfer per cycle, so hits spread over the slices flow
at one header per cycle. Back-pressure from egress or from a slice stalls the
stages behind it without losing a transfer.

3.1 Dispatch credits
--------------------

Both sides of the partition boundary register every signal, so a ready signal
would be seen two cycles late. Dispatch therefore uses credits. The credit
loop is four edges long: the top's dispatch register (edge D), the slice's
queue (D + 1), the slice's credit register as the transfer enters stage 7
(D + 2), the top's credit register (D + 3), and a new dispatch on the
returned credit (D + 4). Four queue entries and four credits keep one slice
busy at one transfer per cycle, so a burst to one slice also runs at full rate.
Fill requests use two credits per slice, which suffice because fills are
limited by the fabric's latency.

3.2 Context hazards
-------------------

The context SRAM has one port. A context write is driven from stage 4, so the
SRAM is written at the edge that would otherwise start the next read. Stage 2
therefore takes a one-cycle bubble after each write. The two younger
transfers already past the SRAM (in stages 2 and 3) read the old word, so the
written word is forwarded into stage 3 and into the stage-3 capture when the
stream index matches. A lock-state change waits at stage 4 until no older
request of its stream remains in stages 5 to 13 or in the tracker, and the
transfers behind it wait with it.

3.3 Stage budgets
-----------------

The stages with an SRAM read set the period. The SRAMs have a typical view
only, so their clock-to-output (218 ps) carries a 10% derate, and every other
path carries the 5% OCV derate. The budgets below are estimates from the
Liberty figures before placement. They are replaced by the placed slack of the
runs in the run table.

====================================  ==========  ===============================
Path                                  Estimate    Note
====================================  ==========  ===============================
context SRAM to stage 3 register      240 + 410   SEC-DED over 57 bits, 7 levels
tag SRAM to stage 8 register          240 + 250   parity, 30-bit compare, OR
tracker SRAM to egress register       240 + 410   SEC-DED, reject report mux
setup, uncertainty                    20 + 28
====================================  ==========  ===============================

With the corrected context registered at stage 3, the longest of these paths
needs about 700 ps of the 941 ps period. Moving the requester-ID range check
into stage 3 would need about 965 ps, which is why it sits in stage 4.

4 Units
=======

The units of the top level are listed below.

=========  ==================================================================
Unit       Function
=========  ==================================================================
Ingress    port register with a skid, opcode decode
Context    256 x 64 SRAM, one 57-bit context word and 7 SEC-DED bits per
           stream, initialization walk after reset, forwarding, lock drain
Dispatch   slice select by page bits 1:0, one register bank and four credits
           per slice, placed at that slice's pins
Tracker    64-entry ring in request order, status per entry in flip-flops,
           headers in three 64 x 64 two-port SRAMs with SEC-DED
Egress     reject report, egress port register
Fill       two credits and a queue per slice, round-robin, slice index added
           to the tag, response registered at the east end and at the spine
           centre, then sent to all slices with a valid per slice
=========  ==================================================================

The units of the slice are listed below.

==============  ==============================================================
Unit            Function
==============  ==============================================================
Pipeline        stages 6 to 10
Tag array       256 sets, each word four ways of 30-bit tag, valid and parity
Data banks      two 256 x 64 SRAMs, each word two ways of a 26-bit ownership
                entry with 6 SEC-DED bits
Miss tracker    ``MISS_ENTRIES`` entries of one missed request each; the
                entries of one table line share one fill request
Install         read slot, then write slot at stage 7, merging the fresh read
Invalidation    one set for a 4 KB page, a walk of all 256 sets otherwise
Re-entry        a completed miss takes its verdict from the entry it kept
Initialization  clears all 256 tag sets after reset before any credit
==============  ==============================================================

5 Floorplan
===========

5.1 Partition
-------------

The 84 um tag array sets the partition height. Its pins, like those of the
data banks, all lie on one vertical edge (M4, at the west edge of each SRAM
abstract), so the SRAMs need a keep-out on their pin side only, and the
columns may fill the core from bottom to top. The flow leaves the outer row at
the north and south edges empty, because rails on the outline lose their
vias, so the outline is two rows taller than the core. A core of 311 rows
(83.97 um) is shorter than the tag array, and one of 310 rows (83.70 um, an
outline of 312 rows) stops the macro placer (MPL-0006). The outline is
therefore 314 rows (84.78 um) tall, with a core of 312 rows (84.24 um). The
tag array and the two stacked data banks have their origins on the 0.048 um
M4 grid (y = 0.384 um), and the banks stand two M4 pitches (0.096 um) apart so
that a via on the upper bank's lowest pin stays clear of the lower bank.

The width follows from a starting utilization of 52%, counted as standard
cells and SRAMs over the outline. The SRAMs of a slice cover 2,809 um2 (one
16.72 x 84 um tag array and two 16.72 x 42 um data banks). The RTL is frozen
at commit ``41aaa70``, after run R1 had routed the partition and coverage had
reached 100% of lines and branches at both levels. Its 5,464.7 um2 of
standard cells and SRAMs at 52% over 84.78 um give a width of 123.96 um,
which is rounded to the 0.432 um step on which the east edge lies on both the
site grid and the M5 tracks: 123.984 x 84.78 um, 10,511 um2, aspect 1.46.
That is the outline frozen in the flow. The first outline (115.776 x
90.72 um, aspect 1.28) kept 3.36 um halos above and below the tag array that
served no pin. A later RTL change needs a reason from a report, a review
finding or a failing test.

Inside the partition, in its own coordinates with the spine edge at the
bottom, the tag array stands flush with the west edge (MY, pins facing east)
and the two data banks stand stacked flush with the east edge (R0, pins facing
west). The pipeline and the miss tracker fill the space between them. Signal
pins sit on the spine edge between the SRAM columns, in data-flow order, and
``clk`` is a pin on M6 at the partition centre.

Every signal pin is an M5 shape one wire wide (0.024 x 0.192 um), centred on
an M5 track and touching the spine edge. The top meets it end-on with an M5
wire from the spine, so no via of the top lands on the boundary, and a
vertical pin keeps its x position in a mirrored copy, where the top's origin
puts it on the top's M5 track. The pin script skips the tracks within two
pitches of the partition's own M5 straps and of the ends of the spine's M5
straps, at the two phases that the west and east partitions see. Between the
SRAM keep-outs (17.80 to 106.18 um) that leaves 1,425 free tracks for the
397 pins, which stand about 0.223 um apart. No pin is on M3 or on a
horizontal layer, because the origin snapping aligns only M5 and M6. The
partition abstract shows the partition's own M5, V4 and V5 shapes in a
0.3 um strip along the spine edge as they are, and closes M5 above it.

5.2 Top level
-------------

The die and spine follow from the partition outline: two partitions, a
10.8 um channel between them and about 5.4 um at each side give the width, and
two partitions and a 56.16 um spine give the height. The plan's first origins
(5.40 and 152.28 um) put the partitions' M5 tracks (pitch 0.048 um, offset
0.012 um) half a pitch off the top's. Every origin is therefore snapped so that
the partition's M5 and M6 tracks lie on the top's: x a multiple of 0.048 um, y
a multiple of 0.064 um for an upright copy, and for a mirrored copy the origin
plus the height a multiple of 0.064 um plus 0.032 um. The mirrored origin
snaps 0.028 um above the 5.4 um margin, which makes the die one row taller
than the margins alone. The floorplan is given below in top coordinates, as
the top's floorplan script places it on the revised outline. The die covers
63,830 um2, under the 64,500 um2 of the die goal.

==============  ==================  ==================  ===========
Object          Origin (um)         Size (um)           Orientation
==============  ==================  ==================  ===========
Die             0, 0                269.568 x 236.79
``u_slice2``    5.376, 5.428        123.984 x 84.78     MX
``u_slice3``    140.160, 5.428      123.984 x 84.78     MX
Spine           0, 90.208           269.568 x 56.16
``u_slice0``    5.376, 146.368      123.984 x 84.78     R0
``u_slice1``    140.160, 146.368    123.984 x 84.78     R0
==============  ==================  ==================  ===========

The lower pair is mirrored, so every partition's pin edge faces the spine.
The partitions' signal pins are vertical M5 shapes, which stay on the top's
M5 tracks in both orientations.

The spine runs with the data flow from west to east. The ingress registers and
the parser sit at the west end beside the context SRAM, the four dispatch banks
at the centre next to their slices' pin groups, the tracker SRAMs and status
after them, and the egress registers and fill unit at the east end. Ingress
and ``rst_n`` pins are on the west edge, egress and fill pins on the east edge,
and ``clk`` at the middle of the north edge. Each partition's scan inputs and
outputs are on the edge nearer to its scan pins (west for ``u_slice0`` and
``u_slice2``, east for ``u_slice1`` and ``u_slice3``), so that no scan wire
crosses the die. The spine's own chains start on the west and end on the
east edge.

5.3 Layers
----------

Partitions route on M1 to M6. A third of the M6 tracks over each partition is
kept free for the top, in seven bands of 4.096 um (64 tracks) placed 12.096 um
apart, symmetric about the partition's horizontal centre line in database
units, so that the mirrored copies line up. At 314 rows the M6 tracks
themselves are not symmetric about that line, but every band holds 64 whole
tracks of the top in either orientation, 448 of the 1,325 tracks in all. The
band through the centre carries the clock tap. The bands are kept narrow
because the SRAM supply current under a band can travel on M5 only, and a band
of a third of the height over the tag array would drop about 2.1% against the
partition's 1.0%. The top routes on M1 to M7, and M8 and M9 carry power only.

6 Clock
=======

There is one clock and no asynchronous input. Scan shift runs at 100 MHz in
the ``shift`` mode.

The top's H-tree is placed by a script. A root buffer in the spine at the die's
vertical centre line drives an M7 trunk up the north channel and down the
south channel to the partitions' centre height. There a driver in the channel
sends M6 legs west and east, on the reserved tracks, to the four partition
clock pins. The four taps are symmetric about the root, so their arrivals must
match within 15 ps at SS. Each partition builds its own tree from its centre
pin. The spine's registers hang on a tree of their own from the root, delayed
to the latency of the partition registers as the partition's timing view gives
it.

The boundary sets the skew that can be tolerated. At zero skew a boundary
hold path has about 10 ps of margin at FF, after the 5% OCV on both launch and
capture latency and the 8 ps hold uncertainty, so the registers on either side
of the boundary must lie within about 10 ps of each other. The targets are
insertion delay from ``clk`` to any flip-flop of at most 600 ps, skew across
all flip-flops of both levels of at most 100 ps, and tap spread of at most
15 ps at SS.

Clock gates are instantiated in the RTL through one wrapper around an ICG
cell, with the test enable tied to ``scan_en``, on register banks that share
an enable. The wrapper ORs the synchronous reset into the enable, so a gated
bank is reset from any start state.

7 Timing
========

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV,
28 ps setup and 8 ps hold uncertainty, and a 10% derate on the SRAMs. The
modes are ``func`` (941 ps, ``scan_en`` held at 0) and ``shift`` (10 ns,
``scan_en`` held at 1).

Every partition port is registered on both sides of the boundary. Each side
gets 40% of the period inside its own level (376 ps) and the channel wire gets
20% (188 ps), so the partition's input and output delays are 941 - 376, or
565 ps. The fill response crosses the spine in two register stages, so no
broadcast wire spans the whole die in one cycle. The top's port budgets are the
requirements' own: ingress 420 ps, egress 380 ps, fill 470 ps, ``rst_n``
470 ps, scan 4.0 ns in shift.

``rst_n`` is active low and synchronous. It is registered twice at the top and
once more in each slice. Its minimum length of 4 cycles covers the three
register stages and one edge at which every register sees it.

7.1 ECO on the routed top
-------------------------

The port budgets count from the register whose clock arrives nearest the
mean arrival of all registers. At the top alone that mean covers the spine's
registers; with the four partitions linked in, it also covers their
registers, which the tree reaches later, so the flat design launches the
top's inputs later than the top's own sign-off does (run R9: 392.3 ps
against 368.2 ps at SS). Input paths into spine registers that pass at the
top by 8 ps then fail flat by 16 ps.

The top's flow therefore ends with an ECO stage on its routed database
(``flow/tdf_top/eco.tcl``, ``make -f flow/flow.mk LEVEL=tdf_top eco``):

1. A session of each scope, the top alone on the partition's timing view and
   both levels flat, measures the early and late arrival at the reference
   register at SS and at FF (``flow/tdf_top/eco_reference.tcl``).
2. The functional SDC's budgets are shifted to the stricter reference on
   each side: the later launch for input setup, the earlier launch for input
   hold, the earlier capture for output setup and the later capture for
   output hold, less the arrival at the reference register that the ECO's
   own session, with both corners loaded, chooses.
3. With the flow's extracted parasitics on every net it keeps, the stage
   splits each net of 16 loads or more whose extracted slew comes within 10%
   of the limit into groups of at most 32 loads behind buffers, moves the
   buffer of an input port whose slack is under the margin to its pin when
   it stands more than 10 um away, runs ``repair_design`` 10% below the
   limits, repairs setup by threshold swaps and sizing with a 10 ps margin,
   and repairs hold with the flow's 10 ps margin. Cells on clock nets are
   held throughout.
4. Cells that were neither added nor resized are locked for legalisation.
   The nets whose pins changed or moved lose their wires, the design is
   routed globally, and a second round of repair follows on incremental
   global routes while setup stays under the margin. The detailed router,
   the flow's antenna repair, fill and supply connection then give
   ``6_1_fill.odb`` of the flow variant ``eco``, from which the flow's own
   final report and GDS steps write the top's final results.

The sign-off configuration of the top holds a ``[frozen]`` table against the
flow's routed database, so that the ECO is seen to keep the ports, logic,
clock tree, pins and outline.

7.2 Refused context writes
--------------------------

A ``CTX_WRITE`` whose context word is valid, readable and in CONFIG_LOCKED or
RUN is refused with reason 13 (Interface, section 4.2). The logic lies in
the context unit and the tracker. The context unit decides the refusal with
the other top-level checks, on the corrected or forwarded word of stage 3,
and registers it with the reason at stage 4.

A refused write keeps ``stage4_write`` set, so that it waits for its stream's
older requests exactly as a write does. It does not write the SRAM, clear an
armed injection or forward its word into stages 2 and 3, and stage 2 takes no
bubble behind it. The drain wait, the dispatch and every other load of
``stage4_write`` keep the plain flag.

A refused write carries reason bits 0 and 2, and stage 4 registers only bits
0 to 2. Because the reason of every other write is 0, a write with reason
bit 0 set is a refused write, and that flag is reason bit 3, which no other
check at the top sets. The tracker loads all four bits into the entry at
allocation, and egress reports them as for any rejected transfer.

Release 1.1 made this change as an ECO on the final top database of release
1.0. Its RTL, bench and model patches (``eco/eco1``), its layout script
(``flow/tdf_top/eco1.tcl``) and its sign-off configuration
(``signoff/tdf_top_eco1.toml``) stay in the tree outside the build and CI,
and run at commit ``efa17ef`` (``make eco1``).

8 Power and test
================

The top's grid has M1 and M2 rails in the spine and channels, M5 and M6 straps
in the spine, M7 straps over the whole die and an M8 and M9 mesh. The M7
straps are 0.544 um wide and repeat every 5.376 um (84 tracks), centred on M7
tracks. Each spine SRAM has its own M5 straps every 1.08 um across its M4
rails, with a halo of 0.54 um, inside the 1.08 um row halo. A partition
has M1 and M2 rails and M5 and M6 straps, and its M6 straps, kept out of the
reserved bands, are its supply pins. Each supply has a bump on a 45 um square
grid, and each bump feeds the M9 straps under its 16 um pad.

Static IR drop is at most 3% per rail, shared as 2.0% at the top and 1.0% in a
partition, because the drops of the two levels add. IR analysis uses 6 mW per
256 x 128 SRAM, 3.5 mW per 256 x 64 SRAM and 2 mW per 64 x 64 two-port SRAM.
Note that ``signoff`` takes an SRAM's power from its Liberty view at the bench
workload instead, which gives 7.9 mW per tracker SRAM and 6.5 mW for the
context SRAM (run R2c), so the top's grid is sized for those figures.

Scan is full, with ``SDFHx*`` flip-flops swapped in and stitched by location by
the project's own script. The top has 20 chains: 0 to 3 through the spine and
4 to 19 through the slices, four each. The scan ports stand in the RTL, with
the outputs tied low until stitching.

9 Targets
=========

The targets and what measures each are listed below. Measured figures, with
the run that gave each, are in the README and the run table.

==========================================  =======================  ==========================================
Target                                      Value                    Measured by
==========================================  =======================  ==========================================
Setup and hold, both modes, both levels     no violation             ``signoff``
Flat timing across both levels              no violation             own script, both levels' parasitics
Throughput on hits spread across slices     1 header per cycle       bench figure ``hit_headers_per_cycle``
Hit latency without contention              at most 14 cycles        bench figure ``hit_latency_cycles``
SLVT cells                                  at most 35% per level    own script
Insertion delay                             at most 600 ps           own script
Skew across the domain                      at most 100 ps           own script, flat
H-tree tap spread at SS                     at most 15 ps            own script
Hold buffers                                under 10% of cell area   own script, per level
Static IR drop                              top 2.0%, slice 1.0%     ``signoff``
Floorplan                                   52% start, channels      own script in CI
                                            at most 12 um, pin
                                            edges, MX, layers
==========================================  =======================  ==========================================
