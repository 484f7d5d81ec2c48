# ============================================================================
# straps.tcl  M5 strap offset of the partition grid
# ============================================================================

# The first offset on the M5 tracks that keeps every strap of a VDD and VSS
# pair at least 0.2 um clear of the SRAM column edges, where the vias to the
# SRAM pins would not fit. Offsets count from the core's west edge to the
# centre of the first strap.
proc slice_m5_offset {column_edges core_left} {
  set offset 0.012
  while {$offset < 5.4} {
    set clear 1
    foreach edge $column_edges {
      foreach strap [list $offset [expr {$offset + 0.192}]] {
        set distance [expr {fmod($edge - $core_left - $strap + 54.0, 5.4)}]
        if {$distance < 0.2 || $distance > 5.2} {
          set clear 0
        }
      }
    }
    if {$clear} {
      return $offset
    }
    set offset [expr {$offset + 0.048}]
  }
  utl::error FLW 806 "No M5 strap offset clears the SRAM column edges."
}
