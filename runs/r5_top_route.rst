===============================================
R4 and R5 Top Level on the Final Partition Views
===============================================

1 Changes since R3
==================

Four changes went into the top before these runs, each from a figure of run
R2c or R3:

- The power grid. R2c dropped 3.50% on VDD and 3.06% on VSS against 2.0%.
  The grid of R2c was rebuilt in a separate session and solved by
  ``analyze_power_grid`` with the feed points and instance powers of the
  sign-off run, once for each variant below. Only one core M5 strap of each
  net crossed a tracker SRAM's M4 rails, the 2 um halo of the SRAM grid cut
  the M1 and M2 rails of the first cell row beside each SRAM, and the M7
  straps at 10.8 um carried the SRAMs' and partitions' current down from the
  mesh. Wider M8 and M9 straps gained little.
- The scan ports. Each partition's scan inputs and outputs moved to the die
  edge nearer to its scan pins, after flat timing of R2c missed setup by
  89.9 ps on ``scan_in[17]``, which ran from the west edge to ``u_slice3``.
- A second hold repair on the routes of the first one's buffers, after R3
  ended global routing at -4.9 ps of FF hold on spine scan paths.
- The top's synthesized database is written again whenever the partition
  abstract is newer, because it keeps the LEF that was read with it.

The drop of each grid variant on the R2c database is given below.

================================================  ==========  ==========
Grid variant                                      VDD         VSS
================================================  ==========  ==========
R2c as routed (signoff)                           3.50%       3.06%
SRAM M5 straps every 1.08 um                      2.24%       2.95%
and M6 and M7 straps over the SRAMs               \-          2.86%
SRAM straps, SRAM grid halo 0.54 um               2.23%       2.11%
and M8 and M9 straps 2.0 um wide                  \-          2.02%
SRAM straps, halo 0.54 um, M7 every 5.4 um        1.59%       1.54%
================================================  ==========  ==========

The last variant was taken.

2 Run R4
========

Run R4 (commit ``2aea760``, ``make -f flow/flow.mk LEVEL=tdf_top NUM_CORES=8
final``) used the views of partition run R4. It reached global routing with
no overflow, -6.4 ps of SS setup (TNS -75.3 ps, ``fill_req_ready`` into the
fill queue) and +10.0 ps of FF hold. Detailed routing fell from 7,030
markers to 55 in five iterations and stayed there. The report of the fifth
iteration held 38 metal spacing markers, 12 shorts and 5 end-of-line markers,
almost all on M7 at the partitions' spine edges (y = 96.0 and 152.1 um):

.. code-block:: text

   violation type: Short   srcs: net:dispatch_data\[141\] net:VSS
       bbox = (25.0540, 95.9890) - (25.0560, 96.2350) on Layer M7

The M7 straps at a 5.4 um pitch (84.375 tracks) had their edges at every
fraction of a track. The VSS strap at 25.054 um overlapped the wire on track
391 (25.024 to 25.056 um) by 2 nm. At 10.8 um there were half as many
straps, and R2c routed without a marker. The straps are now centred on M7 tracks at 84 tracks (5.376 um), so
that the track beside each edge keeps its spacing, and R4 was stopped in its
sixth iteration.
