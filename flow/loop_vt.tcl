# ============================================================================
# loop_vt.tcl : SLVT cells on the failing lane loop paths only
# ============================================================================

# SLVT is barred everywhere else (DONT_USE_CELLS), so that its share stays
# well under the 25% limit and leakage follows the loops alone. Flops keep
# their own Vt.
estimate_parasitics -placement

set loop_ends [get_pins -hierarchical {*u_adapt.loop_acc*/D *u_adapt.loop_hits*/D *u_adapt.write_word*/D}]
set swapped 0

for {set pass 1} {$pass <= 3} {incr pass} {
  set failing [find_timing_paths -path_delay max -to $loop_ends -slack_max 0 \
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
