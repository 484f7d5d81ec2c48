=========================================
TDISP Security Filter Integration Notes
=========================================

1 Design
========

The filter ``tdf_top`` is delivered as a hard block, and the die places eight
of them, one for each x16 root-port group. Each block contains four copies of
the hard partition ``tdf_slice``, two above and two below a horizontal spine
that holds the top-level logic and its SRAMs. The block has one clock ``clk``
at 1.06 GHz (941 ps), one synchronous reset ``rst_n``, 20 scan chains and the
supplies ``VDD`` and ``VSS``. The ports, formats and ordering rules are those
of the TDISP Security Filter Interface. Floorplan, clock and power are derived
in the TDISP Security Filter Implementation Plan.

The top level needs the partition as a hard block with its own abstract,
timing views and budgets, and this document gives them as well.

Both levels are placed and routed on the revised floorplan, and the top's
ECO stage on its routed database (Implementation Plan, section 7.1) gives the
block's final database, the flow variant ``eco``
(``build/flow/tdf_top/results/asap7/tdf_top/eco``). The ECO stage keeps the
outline, ports, pins, pin order and clock tree of the routed database, as its
frozen check shows. ``make handoff`` writes the block's views from that
database and the partition's from the partition's final database
(section 11).

Each section ends with a table of its figures and the run that gave each. A
figure marked "not measured" has no measurement in these runs. The tables
give partition run R13 and top run R14, which laid out the RTL of release 1.2
from the sources of commit ``a525592``, with the top's ECO stage script of
commit ``b023bbf``. The own checks are those of run S2, in which
``make signoff`` found the final databases of R13 and R14 up to date and
judged them. The floorplan scripts are those of release 1.0, and the
outlines, pins, partition origins, supply pins, SRAM origins and M6 tracks
were read again from the final databases of R13 and R14. The ECO stage keeps
the geometry of the top's routed database, so the top's geometric figures
hold for both.

Partition run R13 and top run R14 pass sign-off, and in run S2 both levels
passed sign-off again with the same figures and every own check passed. The
first sign-off of R14 failed only its levels check, because the partition's
GDS had been written again from R13's final database after R13's sign-off.
The figures of R14 are those of its second sign-off, which followed a new
sign-off of the partition's GDS. The two differ only in the block's power
and IR drop, which the first counted without the partitions.

The layout of the current RTL is built by ``make signoff`` from a clean
clone, and the block's hand-off comes from its final databases.

2 Outline and orientation
=========================

2.1 Outline
-----------

The partition's height is 314 rows of 0.27 um, so that its core, one row
less at the north and south edges, holds the 84 um tag array at full height.
Its width follows from 52% start utilization. The block's width is two
partitions, a 10.8 um channel and a 5.4 um margin at each side, and its height
is two partitions, a 56.16 um spine and the same margins. The floorplan script
moves every partition origin by less than one track so that the partition's
M5 and M6 tracks lie on the top's, and it rounds the die up to whole M5
pitches (0.048 um) in x and whole rows in y.

The outlines and their derivation are listed below. Runs R13 and R14 were
built to them (section 2.3).

=====================  ======================  ===========================================
Object                 Size (um)               Derivation
=====================  ======================  ===========================================
``tdf_slice``          123.984 x 84.78         314 rows, 52% start utilization
``tdf_top``            269.568 x 236.79        5,616 M5 pitches by 877 rows
Spine                  269.568 x 56.16         90.208 to 146.368 um
Channel                10.80                   between the partitions of a row
=====================  ======================  ===========================================

The partition positions of run R14 are listed below. The lower
pair is mirrored so that every partition's pin edge faces the spine. A
mirrored origin is snapped so that the copy's M6 tracks land on the top's,
which moves it 28 nm up from the 5.40 um margin.

==============  ==================  ===========
Instance        Origin (um)         Orientation
==============  ==================  ===========
``u_slice2``    5.376, 5.428        MX
``u_slice3``    140.160, 5.428      MX
``u_slice0``    5.376, 146.368      R0
``u_slice1``    140.160, 146.368    R0
==============  ==================  ===========

2.2 Orientation on the die
--------------------------

The block has been built, timed and checked in R0 only. Its edge pins lie on
its own M4, M6 and M7 tracks, so the die must place the block's origin on a
common multiple of the M4 to M7 pitches (0.192 um) to keep the pins on the
die's tracks. A copy mirrored about its vertical axis (MY) keeps ``clk`` on the
north edge and swaps the ingress and egress edges. An MX or R180 copy puts
``clk`` on the south edge and the pins at mirrored track positions. Neither
mirrored placement has been checked against the track grid.

2.3 Figures
-----------

The outlines of runs R13 and R14 are given below. The utilization counts the
placed cells and SRAMs of the partition's floorplan, without taps.

===========================  =======================  ======================
Figure                       Value                    Source
===========================  =======================  ======================
``tdf_slice`` outline        123.984 x 84.78 um       run R13
``tdf_slice`` aspect         1.462                    own check, run S2
``tdf_slice`` utilization    54.9%                    own check, run S2
``tdf_top`` outline          269.568 x 236.79 um      run R14
Partition origins            5.376 and 140.160 um     run R14
                             (x), 5.428 and
                             146.368 um (y)
Channels                     10.80 um, both rows      own check, run S2
===========================  =======================  ======================

3 Pin map
=========

3.1 Block edges
---------------

Signal ports leave the block at the two ends of the spine. Ingress, reset,
``scan_en`` and the scan ports of the western partitions are on the west
edge. Egress, the reject report, the fill port and the scan ports of the
eastern partitions are on the east edge. ``clk`` is on the north edge. The
edge pins are 0.240 um deep and alternate between M4 and M6, two ports at
each position. The positions are 0.192 um or more apart and spread evenly
over the spine's height less 1.08 um at each end, which in the revised block
is 91.288 to 145.288 um. Buses keep their bit order from the north end down.

The pins by edge and layer are listed below.

=======  =======  ======  =================================================
Edge     Layer    Pins    Ports
=======  =======  ======  =================================================
north    M7       1       ``clk``, 0.032 x 0.256 um, on the M7 track at or
                          west of the middle (134.736 um)
west     M4, M6   184     ``rst_n``, ``scan_en``, 20 scan ports,
                          ingress channel
east     M4, M6   545     egress channel, reject report, fill request and
                          response, 20 scan ports
every    M8, M9   \-      ``VDD`` and ``VSS`` straps (section 8)
=======  =======  ======  =================================================

The port tables below give the edge and budget of every port. Budgets are
those of section 4.

The clock, reset and scan ports are listed below.

=====================  =====  =====  ======  ============================
Port                   Dir    Width  Edge    Budget (ps)
=====================  =====  =====  ======  ============================
``clk``                in     1      north   \-
``rst_n``              in     1      west    470
``scan_en``            in     1      west    470 in func, 4000 in shift
``scan_in[3:0]``       in     4      west    as ``scan_en``
``scan_out[3:0]``      out    4      east    as ``scan_en``
``scan_in[7:4]``       in     4      west    as ``scan_en``
``scan_out[7:4]``      out    4      west    as ``scan_en``
``scan_in[11:8]``      in     4      east    as ``scan_en``
``scan_out[11:8]``     out    4      east    as ``scan_en``
``scan_in[15:12]``     in     4      west    as ``scan_en``
``scan_out[15:12]``    out    4      west    as ``scan_en``
``scan_in[19:16]``     in     4      east    as ``scan_en``
``scan_out[19:16]``    out    4      east    as ``scan_en``
=====================  =====  =====  ======  ============================

The ingress channel is listed below.

======================  =====  =====  ======  ===========
Port                    Dir    Width  Edge    Budget (ps)
======================  =====  =====  ======  ===========
``ingress_valid``       in     1      west    420
``ingress_header``      in     160    west    420
``ingress_ready``       out    1      west    420
======================  =====  =====  ======  ===========

The egress channel and reject report are listed below.

======================  =====  =====  ======  ===========
Port                    Dir    Width  Edge    Budget (ps)
======================  =====  =====  ======  ===========
``egress_valid``        out    1      east    380
``egress_header``       out    160    east    380
``egress_reject``       out    32     east    380
``egress_ready``        in     1      east    380
======================  =====  =====  ======  ===========

The fill request is listed below.

======================  =====  =====  ======  ===========
Port                    Dir    Width  Edge    Budget (ps)
======================  =====  =====  ======  ===========
``fill_req_valid``      out    1      east    470
``fill_req_data``       out    64     east    470
``fill_req_ready``      in     1      east    470
======================  =====  =====  ======  ===========

The fill response is listed below. It has no ready, and the block takes a
response in any cycle.

======================  =====  =====  ======  ===========
Port                    Dir    Width  Edge    Budget (ps)
======================  =====  =====  ======  ===========
``fill_rsp_valid``      in     1      east    470
``fill_rsp_tag``        in     7      east    470
``fill_rsp_error``      in     1      east    470
``fill_rsp_data``       in     256    east    470
======================  =====  =====  ======  ===========

3.2 Partition pins
------------------

Every signal pin of ``tdf_slice`` is an M5 shape 0.192 um deep on an M5 track,
touching the spine edge (the south edge in the partition's own coordinates),
so that the top's M5 wire meets it end-on. The pins sit between the two SRAM
columns (17.80 to 106.184 um) in data-flow order, at least two tracks apart,
on tracks clear of the partition's own M5 straps and of the ends of the
spine's M5 straps. An M5 pin keeps its x position in a mirrored copy. ``clk``
is an M6 pin of 0.64 x 0.16 um centred on the outline (61.992, 42.39 um),
inside the middle reserved band, where the top's H-tree leg ends. ``VDD`` and ``VSS`` are the partition's M6
straps outside the reserved bands, which the top reaches from its M7 straps.

The pins by edge and layer are listed below.

=============  =======  ======  ==============================================
Edge           Layer    Pins    Ports
=============  =======  ======  ==============================================
spine edge     M5       397     every signal port but ``clk``
centre         M6       1       ``clk``
over the area  M6       \-      ``VDD`` and ``VSS`` straps
=============  =======  ======  ==============================================

Every partition port is registered inside the partition and again at the top,
and every port has a budget of 565 ps in the functional mode. The scan ports
have 4000 ps in shift.

The clock, reset and scan ports of the partition are listed below.

=================  =====  =====  ================================================
Port               Dir    Width  Function
=================  =====  =====  ================================================
``clk``            in     1      clock, from the top's H-tree leg
``rst_n``          in     1      reset from the top's reset register
``scan_en``        in     1      scan shift enable
``scan_in``        in     4      scan chain inputs
``scan_out``       out    4      scan chain outputs
=================  =====  =====  ================================================

The dispatch and verdict ports of the partition are listed below.

=====================  =====  =====  ==========================================
Port                   Dir    Width  Function
=====================  =====  =====  ==========================================
``dispatch_valid``     in     1      one-cycle pulse, one transfer
``dispatch_data``      in     67     dispatched transfer
``dispatch_credit``    out    1      one pulse for each input-queue slot freed
``verdict_valid``      out    1      one-cycle pulse, one verdict
``verdict_data``       out    10     tracker entry and reason
=====================  =====  =====  ==========================================

The fill ports of the partition are listed below.

=====================  =====  =====  ==========================================
Port                   Dir    Width  Function
=====================  =====  =====  ==========================================
``fill_req_valid``     out    1      one-cycle pulse, one fill request
``fill_req_data``      out    42     line and miss-tracker entry
``fill_req_credit``    in     1      one pulse for each request slot freed
``fill_rsp_valid``     in     1      response for this partition
``fill_rsp_tag``       in     5      miss entry being answered
``fill_rsp_error``     in     1      the table line could not be read
``fill_rsp_data``      in     256    the 32-byte table line
=====================  =====  =====  ==========================================

3.3 Figures
-----------

The pins of runs R13 and R14 are given below, as read from their final
databases. Positions are pin centres.

==================================  =========================  ===========
Figure                              Value                      Source
==================================  =========================  ===========
Block west edge                     92 M4 and 92 M6 pins,      run R14
                                    y = 92.08 to 144.53 um
Block east edge                     273 M4 and 272 M6 pins,    run R14
                                    y = 92.17 to 144.40 um
Block ``clk``                       M7, x = 134.736 um         run R14
Block supply pins, M9               30 ``VDD`` and 30 ``VSS``  run R14
                                    strap ends on the north
                                    and on the south edge
Block supply pins, M8               25 ``VDD`` and 26 ``VSS``  run R14
                                    strap ends on the west
                                    and on the east edge
Block supply pins, M7               50 ``VDD`` and 49 ``VSS``  run R14
                                    strap ends on the north
                                    and on the south edge
Partition spine edge                397 M5 pins,               run R13
                                    x = 18.20 to 106.09 um
Partition ``clk``                   M6, centre at 61.992,      run R13
                                    42.39 um
Partition supply pins               24 ``VDD`` and 24 ``VSS``  run R13
                                    M6 shapes
==================================  =========================  ===========

4 Port budgets, drivers and loads
=================================

A budget is the part of the period that lies outside the block: the latest
arrival of an input, or the required time of an output, after the mean clock
arrival at the block's own registers (section 5). The minimum input and
output delay of every port is 0 ps. Every input is characterized as driven by
``BUFx4_ASAP7_75t_R``, and every output as driving 3 fF at the block and
4.2 fF at the partition, which is about 20 um of M4 and M5 in the channel and
one register input.

The budgets of the block are listed below.

==================================  ========  ===========  ===========
Ports                               Mode      Input (ps)   Output (ps)
==================================  ========  ===========  ===========
``ingress_*``                       both      420          420
``egress_*``                        both      380          380
``fill_req_*``, ``fill_rsp_*``      both      470          470
``rst_n``                           both      470          \-
``scan_en``, ``scan_in``            func      470          \-
``scan_out``                        func      \-           470
``scan_en``, ``scan_in``            shift     4000         \-
``scan_out``                        shift     \-           4000
==================================  ========  ===========  ===========

The partition keeps 40% of the period on each side of its boundary
(376 ps) and gives the channel wire 20% (188 ps), so every partition port has
941 - 376 = 565 ps outside, in both modes. Only the scan ports differ, with
4000 ps in shift.

The measured figures are given below.

==================================  =======================  ===========================
Figure                              Value                    Source
==================================  =======================  ===========================
Setup slack, block alone, SS        +40.7 ps                 ``signoff``, run R14
Hold slack, block alone, FF         +8.7 ps                  ``signoff``, run R14
Setup slack, partition alone, SS    +1.4 ps                  ``signoff``, run R13
Hold slack, partition alone, FF     +4.6 ps                  ``signoff``, run R13
Setup slack, both levels flat, SS   +1.4 ps, inside a        own check, run S2
                                    partition
Setup slack, both levels flat, FF   +198.3 ps                own check, run S2
Hold slack, both levels flat, SS    +17.5 ps                 own check, run S2
Hold slack, both levels flat, FF    +4.6 ps                  own check, run S2
Slew, worst pin, block, SS          0.2848 ns, 0 pins over   ``signoff``, run R14
Slew, worst pin, block, TT          0.2366 ns, 0 pins over   ``signoff``, run R14
Slew, worst pin, block, FF          0.2459 ns, 0 pins over   ``signoff``, run R14
Slew, worst pin, partition          0.259 ns at SS, 0 pins   ``signoff``, run R13
                                    over
Slack of each port group            not measured             \-
==================================  =======================  ===========================

The block's input budgets count from the register whose clock arrives
nearest the mean of all registers. With the four partitions linked in, that
mean lies later than at the block alone (402.9 ps against 378.1 ps late at
SS in the ECO stage of run R14), so flat timing launches the block's inputs
about 25 ps later than the block's own sign-off does. The block's ECO stage
therefore times its input paths against the later reference, and in run R14
it moved the maximum input delays by 24.3 ps. A die that times a filter port
against its own clock arrival at the block's ``clk`` pin should use the
block's port-register latency of section 5 for the block side.

5 Clock
=======

5.1 H-tree
----------

``clk`` enters at the middle of the north edge on M7. The H-tree is placed by
``flow/tdf_top/htree.tcl``. A root buffer ``clkbuf_htree_root``
(``BUFx16f_ASAP7_75t_L``) sits in the spine on the vertical axis between the
partition pins and drives the trunk ``clk_trunk`` on M7, up the north channel
and down the south channel. At the partitions' centre height a channel driver
(``clkbuf_htree_north`` and ``clkbuf_htree_south``, ``BUFx12f_ASAP7_75t_L``)
drives the M6 legs ``clk_leg_north`` and ``clk_leg_south`` west and east on the
reserved band to the four partition ``clk`` pins. Each partition builds its
own tree from that pin.

Two heads beside the root drive the spine's own trees, one for free
registers (``clkbuf_spine_free``) and one for clock gates
(``clkbuf_spine_gates``). After the tree is built, ``clock_post.tcl`` hangs
each spine SRAM on a buffer of its own at the leaf level of the free tree and
delays the spine's groups and the trunk halves (``clkdelay_spine`` and
``clkbuf_htree_<side>_delay`` cells) until the spine registers arrive with the
partition registers, as the partition's timing view gives their latency.
``global_route_post.tcl`` repeats the match on the global routes, because the
trunk and legs run on M7 and M6 while the tree step estimates them on M5. The
procedures of both steps are in ``clock_balance.tcl``.

5.2 Balancing on the die
------------------------

The die's tree should reach the block's ``clk`` pin so that the die's own
registers at a filter port see the clock at the same time as the block's port
registers. These registers see it one port-register latency after the pin,
and the figures below give that latency at each corner. A die register
clocked earlier or later than that shifts the budget of section 4 by the
difference.

5.3 Figures
-----------

The clock figures of runs R13, R14 and S2 are given below. The own checks
read the arrivals late, with the 5% OCV derate of the SDC. The ``signoff``
figures are the mean of early and late arrival.

=============================================  ====================  ============================
Figure                                         Value                 Source
=============================================  ====================  ============================
Tap arrival behind partition ``clk``, SS       169.5 to 169.9 ps     own check, run S2
Tap arrival, FF                                98.5 to 98.9 ps       own check, run S2
Tap arrival, TT                                not measured          \-
Tap spread, SS and FF                          0.4 ps, 0.5 ps        own check, run S2
Insertion delay, latest flip-flop, SS          435.9 ps              own check, run S2
Latest flip-flop, FF                           266.2 ps              own check, run S2
Earliest flip-flop, SS and FF                  354.3 ps, 203.2 ps    own check, run S2
Skew over both levels, SS and FF               81.5 ps, 63.0 ps      own check, run S2
Block port registers, mean latency, SS         352.0 ps              ``signoff``, run R14
Block port registers, mean latency, TT         259.6 ps              ``signoff``, run R14
Block port registers, mean latency, FF         208.0 ps              ``signoff``, run R14
Block port registers, skew, SS, TT, FF         36.7, 25.1, 21.6 ps   ``signoff``, run R14
Partition port registers, latency, SS          230.0 ps              ``signoff``, run R13
Partition port registers, latency, TT          169.8 ps              ``signoff``, run R13
Partition port registers, latency, FF          136.8 ps              ``signoff``, run R13
Partition port registers, skew, SS, TT, FF     21.2, 17.9, 16.4 ps   ``signoff``, run R13
Clock slew, worst register pin, TT, block      51.1 ps (limit 60)    ``signoff``, run R14
Clock slew, worst register pin, TT, partition  33.4 ps (limit 60)    ``signoff``, run R13
=============================================  ====================  ============================

The block's port registers are the 1,160 registers behind its ports in run
R14, and the partition's are its 544 in run R13. The port-register skew is
the largest offset of one of them from their mean latency. The partition
latency counts from the partition's ``clk`` pin.

6 Reset
=======

``rst_n`` is synchronous and active low. It must be held low for at least 4
cycles of ``clk``. The block registers it twice and each partition once more,
so the logic enters and leaves reset 2 cycles (spine) or 3 cycles (partitions)
after the port. After reset the spine clears its 256 contexts and each
partition its 256 tag sets, and ``ingress_ready`` stays low until both have
finished. The die must keep ``clk`` running during reset, because the reset
is sampled. The behaviour at each port is given in the TDISP Security Filter
Interface, section 6.

The figures are given below.

=============================================  ====================  ============================
Figure                                         Value                 Source
=============================================  ====================  ============================
Reset of 4 cycles in mid-traffic, and of 4 to   pass                  testbench run ``reset`` on
6 cycles at each cycle of a transfer                                 RTL and final netlists, runs
                                                                     R13 and R14
``rst_n`` budget met, block and partition      yes                   ``signoff``, runs R13 and R14
=============================================  ====================  ============================

7 Scan
======

The block has 20 full-scan chains of ``SDFH`` flip-flops, stitched by location.
Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 3 run
through the spine, from the west edge to the east edge. Chains 4 to 19 run
through the partitions, four each, and both ends of a partition's chains lie
on the edge nearer to it. ``scan_en`` is held high for the whole shift, which
also opens every clock gate through its test enable, and the shift mode is
timed at 100 MHz. Every ``SDFH`` stage inverts, so a chain of odd length delivers its
input inverted at ``scan_out``.

The chain lists are written by the flow as ``scan_chains.txt`` in each level's
results folder, one line per chain with its length and its flip-flops from
``scan_in`` to ``scan_out``. The top flow writes the list of all 20 chains
into its work folder, with the partition's four chains once for each copy.

The chains of runs R13 and R14 are listed below.

=========  ============  ==========  ==========  ==========================
Chains     Level         In edge     Out edge    Lengths
=========  ============  ==========  ==========  ==========================
0 to 3     spine         west        east        1,016 (x3), 1,017
4 to 7     ``u_slice0``  west        west        1,015, 1,016 (x3)
8 to 11    ``u_slice1``  east        east        1,015, 1,016 (x3)
12 to 15   ``u_slice2``  west        west        1,015, 1,016 (x3)
16 to 19   ``u_slice3``  east        east        1,015, 1,016 (x3)
=========  ============  ==========  ==========  ==========================

The figures are given below.

=============================================  ====================  ============================
Figure                                         Value                 Source
=============================================  ====================  ============================
Scan flip-flops, block                         20,317                chain lists, runs R13 and R14
Inverting chains (odd length)                  3, 4, 8, 12, 16       chain lists, runs R13 and R14
Shift simulation, 20 chains                    pass, 2,098 cycles    own simulation, run S2
Setup slack in shift, SS, block                +5,621.4 ps           ``signoff``, run R14
Setup slack in shift, SS, partition            +5,715.9 ps           ``signoff``, run R13
Hold slack in shift, FF, block                 +8.7 ps               ``signoff``, run R14
Hold slack in shift, FF, partition             +4.6 ps               ``signoff``, run R13
Test patterns and fault coverage               not measured          \-
=============================================  ====================  ============================

8 Power
=======

8.1 Supply pins and bumps
-------------------------

``VDD`` and ``VSS`` are the block's M8 and M9 straps, 1.6 um wide. The straps
of one net repeat every 9 um, and the two nets alternate 4.5 um apart, with
M8 horizontal and M9 vertical. The die feeds the block from a bump array
over it. Each supply has its own bumps on a 45 um square grid, the ``VSS``
grid sits half a pitch off the ``VDD`` grid in both axes, and the array is
centred on the block. Each bump's 16 um pad covers two M9 straps of its own
net, 4.5 um either side of its centre, with one strap of the other net
between them. Sign-off feeds each supply at three points on each of those two
straps under every pad, so the die's bumps must lie at these positions for
the IR figures to hold.

The bump array of the revised block, derived from the rule above, has sites
every 22.5 um in 12 columns and 10 rows, which gives 30 ``VDD`` and 30 ``VSS``
bumps. The power sources that the flow of run R14 writes hold this array,
six feed points for each bump, and the block's sign-off feeds the supplies
at the same points.

8.2 IR-drop budget
------------------

Static IR drop is at most 3% per rail over both levels, from the bumps to a
cell. It is shared as 2.0% for the block, from the bumps to the spine's
cells and the partition pins, and 1.0% inside a partition, from its M6 pins. Each level is analysed
with ideal supplies at its own feed points (the bump points for the block,
the M6 supply pins for the partition), so the two drops add. Drop in the
die's bumps and package is outside these figures. Sign-off takes each SRAM's
power from its Liberty view at the bench workload. For the tracker SRAMs this
is above the specification's IR figure (5.9 mW against 2 mW in run R14),
and for the other SRAMs it is below (3.0 mW against 3.5 mW for the 256x64
and 6 mW for the 256x128, in runs R13 and R14).

8.3 Figures
-----------

The power figures of runs R13 and R14 are given below. They are
estimates, because the SRAMs' power is only what their typical Liberty views
state (section 10).

=============================================  ====================  ============================
Figure                                         Value                 Source
=============================================  ====================  ============================
Bumps under the block                          30 ``VDD``, 30        power sources written by
                                               ``VSS``               the flow, run R14
Feed points                                    180 ``VDD``, 180      power sources written by
                                               ``VSS``               the flow, run R14
IR drop, block, ``VDD`` and ``VSS``            1.46%, 1.48%          ``signoff``, run R14
                                               (10.2, 10.3 mV, at
                                               the egress port
                                               clock buffer)
IR drop, partition, ``VDD`` and ``VSS``        0.60%, 0.61%          ``signoff``, run R13
                                               (4.19, 4.27 mV)
IR drop, both levels added, worst rail         2.09% at most, as     runs R13 and R14
                                               the sum of the two
                                               worst drops
Power, spine, bench workload, TT               38.8 mW               ``signoff``, run R14
Power, partition, bench workload, TT           26.2 mW               ``signoff``, run R13
Power, whole block                             143.5 mW              ``signoff``, run R14, with
                                                                     four partitions of run R13
=============================================  ====================  ============================

The block's sign-off counts each partition with the 26.18 mW of the
partition's own sign-off, which leaves 38.8 mW for the spine. The block's
worst drop lies at the egress port clock buffer
(``clkbuf_0_u_egress.port_clk``) on both rails, and the partition's at data
bank 0 (``u_lookup.u_data_bank0``).

9 Layers
========

The block uses M1 to M9, so the die routes no signal over it.

The use of each layer is listed below.

=======  =================================================  ============================================
Layer    Block (spine and channels)                         Partition
=======  =================================================  ============================================
M1       rails, cell pins                                   rails, cell pins
M2       rails, signals                                     rails, signals
M3       signals                                            signals
M4       signals, edge pins                                 signals, SRAM pins
M5       signals, spine straps                              signals, straps, spine-edge pins
M6       signals, edge pins, H-tree legs and spine          two thirds of the tracks, straps, ``clk``
         crossings on the reserved bands over partitions    pin
M7       H-tree trunk, ``clk`` pin, signals, straps every   not used
         5.376 um (0.544 um wide)
M8, M9   supply mesh and pins only                          not used
=======  =================================================  ============================================

The partition keeps a third of its M6 tracks free for the block, in seven
bands symmetric about its horizontal centre line so that the mirrored copies
see the same bands. The partition of run R13 has 1,325 M6 tracks, and the
script reserves bands of 64 tracks (4.096 um) every 12.096 um. The middle band
holds the ``clk`` pin. The keep-outs of both levels are listed below.

===============================================  ================================================
Keep-out                                         Size
===============================================  ================================================
Block edge to partition                          5.40 um, before snapping
Block core inset                                 1.08 um on every side
Spine SRAM placement halo and row halo           1.08 um
Spine SRAM power-grid halo                       0.54 um
Partition power-grid halo at the block           0.54 um, with M6 to M7 vias only
Edge pins from the spine's ends                  1.08 um
Partition SRAM row halo                          1.08 um at the sides, 0 above and below
Partition core inset                             one row (0.27 um) at the north and south edges
===============================================  ================================================

10 SRAMs
========

The block holds 16 SRAMs, four in the spine and three in each partition. They
are the kit's ``fakeram`` and ``fakeregfile`` macros, which have a typical
timing view only and no layout: the GDS holds empty cells of their names,
which the die's own macros must replace.

The SRAMs of runs R13 and R14 are listed below, in block coordinates.
A partition SRAM's orientation is that of the SRAM inside the partition
combined with that of the copy.

======================================================  =====================  ===========  ========================
Instance                                                Master                 Orientation  Origin (um), R13 and R14
======================================================  =====================  ===========  ========================
``u_context.u_context_sram.u_macro``                    ``fakeram_256x64``     MY           12.960, 97.296
``u_tracker.u_header0.u_macro``                         ``fakeregfile_64x64``  MY           214.218, 104.304
``u_tracker.u_header1.u_macro``                         ``fakeregfile_64x64``  MY           229.068, 104.304
``u_tracker.u_header2.u_macro``                         ``fakeregfile_64x64``  MY           243.918, 104.304
``u_slice0/u_lookup.u_tag_array.u_macro``               ``fakeram_256x128``    MY           5.376, 146.752
``u_slice0/u_lookup.u_data_bank0.u_macro``              ``fakeram_256x64``     R0           112.640, 146.752
``u_slice0/u_lookup.u_data_bank1.u_macro``              ``fakeram_256x64``     R0           112.640, 188.848
``u_slice1/u_lookup.u_tag_array.u_macro``               ``fakeram_256x128``    MY           140.160, 146.752
``u_slice1/u_lookup.u_data_bank0.u_macro``              ``fakeram_256x64``     R0           247.424, 146.752
``u_slice1/u_lookup.u_data_bank1.u_macro``              ``fakeram_256x64``     R0           247.424, 188.848
``u_slice2/u_lookup.u_tag_array.u_macro``               ``fakeram_256x128``    R180         5.376, 5.824
``u_slice2/u_lookup.u_data_bank0.u_macro``              ``fakeram_256x64``     MX           112.640, 47.824
``u_slice2/u_lookup.u_data_bank1.u_macro``              ``fakeram_256x64``     MX           112.640, 5.728
``u_slice3/u_lookup.u_tag_array.u_macro``               ``fakeram_256x128``    R180         140.160, 5.824
``u_slice3/u_lookup.u_data_bank0.u_macro``              ``fakeram_256x64``     MX           247.424, 47.824
``u_slice3/u_lookup.u_data_bank1.u_macro``              ``fakeram_256x64``     MX           247.424, 5.728
======================================================  =====================  ===========  ========================

The sizes are 16.72 x 84 um (``fakeram_256x128``), 16.72 x 42 um
(``fakeram_256x64``) and 8.36 x 28 um (``fakeregfile_64x64``). In the
partition the tag array and the data banks stand at the full core height,
flush with the west and east edges.

The SRAM timing views are typical only. They serve every corner with a 10%
derate instead of 5%, and their power is what the view states at the bench
workload. The figures that rest on them are estimates:

* every setup and hold slack of a path that starts or ends at an SRAM, at
  both levels and flat, and the partition timing views that carry such paths
  to the block;
* the hold repair at the SRAM inputs, and so part of the hold-buffer share;
* the power of both levels and every IR-drop figure of section 8.

The SRAMs have no layout, so DRC and LVS do not cover their insides.

11 Hand-off files
=================

``make handoff`` writes the views of each level into ``build/handoff/LEVEL/``,
where LEVEL is ``tdf_top`` or ``tdf_slice``. The block's views are for the
die, and the partition's are those that the block was built on.

The files of each level are listed below.

=====================================  ==========================================================
File                                   Content
=====================================  ==========================================================
``LEVEL.gds``                          the layout, with empty cells for the SRAMs and, in the
                                       block's, the partition's layout merged in
``LEVEL.lef``                          the abstract: outline, pins and obstructions
``LEVEL_slow.lib``, ``_typical``,      timing and power at SS, TT and FF
``_fast``
``LEVEL.v``                            the final netlist, without supply connections
``LEVEL.pg.v``                         the same netlist with ``VDD`` and ``VSS`` connected
``LEVEL_slow.spef``, ``_typical``,     parasitics extracted from the final layout
``_fast``
``LEVEL.func.sdc``,                    the constraints of the two modes, with the budgets of
``LEVEL.shift.sdc``                    section 4
=====================================  ==========================================================

The H-tree script (``flow/tdf_top/htree.tcl`` and the scripts of section 5.1)
is part of the repository, not of the hand-off folder. The kit's extraction
rules have a single corner, so the SPEF files of one level are the same
extraction.

``make handoff`` on the final databases of partition run R13 and top run
R14 wrote every file above for both levels in 331 s, and read each one back
(20 read-backs): the LEF
into OpenROAD with its pins against the netlist's ports, each Liberty with
its pins against the ports, each SPEF for every driven net, and each SDC into
OpenSTA with the final netlist, without a warning.
