# ============================================================================
# loop_vt.tcl : SLVT cells on the failing lane loop paths only
# ============================================================================

# SLVT is barred everywhere else (DONT_USE_CELLS), so that its share stays
# well under the 25% limit and leakage follows the loops alone. Flops keep
# their own Vt.
estimate_parasitics -placement

# The 1,228.8 MHz grade opens the swap to every endpoint (VT_SWAP_ALL) and
# swaps below a margin of its own (VT_SWAP_MARGIN, ps).
set swap_all    [expr {[info exists ::env(VT_SWAP_ALL)] && $::env(VT_SWAP_ALL)}]
set swap_margin [expr {[info exists ::env(VT_SWAP_MARGIN)] ? $::env(VT_SWAP_MARGIN) : 0}]
set swap_passes [expr {[info exists ::env(VT_SWAP_PASSES)] ? $::env(VT_SWAP_PASSES) : 3}]
if {$swap_all} {
  set loop_ends {}
} else {
  set loop_ends [list -to [get_pins -hierarchical {*u_adapt.loop_acc*/D *u_adapt.loop_hits*/D *u_adapt.write_word*/D}]]
}
set swapped 0

for {set pass 1} {$pass <= $swap_passes} {incr pass} {
  set failing [find_timing_paths -path_delay max {*}$loop_ends -slack_max $swap_margin \
                 -group_path_count 4000 -endpoint_path_count 1]
  if {[llength $failing] == 0} {
    puts "loop_vt: pass $pass, no failing loop endpoints, $swapped cells on SLVT"
    break
  }

  set cells {}
  foreach path_end $failing {
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] != 1} continue
      set master [get_property $cell ref_name]
      if {[regexp {^(SDF|DFF|ICG|TAP|TIE)} $master]} continue
      if {[regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base]} {
        dict set cells [get_full_name $cell] $base
      }
    }
  }

  dict for {name base} $cells {
    set target [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
    if {[llength $target] == 0} continue
    replace_cell [get_cells $name] [lindex $target 0]
    incr swapped
  }
  puts "loop_vt: pass $pass, [llength $failing] failing loop endpoints, $swapped cells on SLVT"
}
