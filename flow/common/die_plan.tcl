# ============================================================================
# die_plan.tcl  Die margins and spine straps of the top
# ============================================================================

# The partition places its spine-edge pins clear of the spine's M5 straps,
# so both levels read the die margins and the strap pattern from here.
set ::die_edge_margin    5.40
set ::die_channel_width  10.80
set ::die_spine_height   56.16
set ::die_core_inset     1.08

set ::spine_m5_offset    0.300
set ::spine_m5_width     0.12
set ::spine_m5_spacing   0.072
set ::spine_m5_pitch     5.4
