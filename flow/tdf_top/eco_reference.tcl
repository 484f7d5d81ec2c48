# ============================================================================
# eco_reference.tcl  Clock arrival that the port budgets count from
# ============================================================================

# The port budgets count from the register whose clock arrives nearest the
# mean arrival. At the top alone (SCOPE top: the top's netlist with the
# partition's timing views) that mean covers the spine's registers only.
# With the four partitions linked in (SCOPE flat), it covers their registers
# too, which the tree reaches later, so the flat design launches the spine's
# inputs later. The ECO stage times the top against the stricter of the two
# at each side, from the early and late arrival that this session measures
# at the chosen register, at one corner.

set scope  $::env(SCOPE)
set corner $::env(CORNER)
set check  "eco_reference $scope $corner"

if {$scope eq "flat"} {
  source $::env(PROJECT_ROOT)/scripts/signoff/flat_load.tcl
  if {!$tree_built} {
    fail "clock tree not built ($tree_note)"
    finish $check
  }
} elseif {$scope eq "top"} {
  source $::env(PROJECT_ROOT)/scripts/signoff/common.tcl
  foreach input {TOP_NETLIST TOP_SPEF SLICE_VIEW} {
    need_file $check $::env($input)
  }
  set kit $::env(KIT_LIBERTY)
  foreach vt {RVT LVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $kit/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $::env(SEQ_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach memory {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_liberty $kit/$memory.lib
  }
  read_liberty $::env(SLICE_VIEW)
  read_verilog $::env(TOP_NETLIST)
  link_design tdf_top
  read_spef $::env(TOP_SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/tdf_top.func.sdc
  set_propagated_clock [all_clocks]
} else {
  fail "SCOPE must be flat or top, not $scope"
  finish $check
}

set mean [mean_clock_arrival clk]
lassign [at_mean_arrival clk] - clock - pin
if {![known $mean] || $mean <= 0 || $pin eq ""} {
  fail "no mean clock arrival ($mean)"
  finish $check
}
set early [get_property $pin arrival_min_rise]
set late  [get_property $pin arrival_max_rise]
if {![known $early] || ![known $late]} {
  fail "no clock arrival at the reference register [get_full_name $pin]"
  finish $check
}
puts [format "REFERENCE %s %s %.1f %.1f %.1f %s" $scope $corner $early $late $mean [get_full_name $pin]]
finish $check
