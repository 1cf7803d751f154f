# ============================================================================
# eco_vt_swap.tcl : setup ECO on the routed ECO database by threshold swaps
# ============================================================================

# One mode a session (ECO_MODE func or shift, ECO_SDC_FILE), from ECO_IN to
# ECO_OUT, both routed and filled databases. The block is timed with the
# parasitics extracted from its own detailed route (ECO_VT_SPEF), which the sign-off's
# extraction matched to 0.01 ps on the ECO database (run 19). A cell on a
# path whose setup slack is under ECO_VT_SETUP_MARGIN at any corner takes
# the low threshold (_L) twin of its regular threshold (_R) master. The twins
# have the same footprint and pins, so no wire changes and the extraction
# stays valid: no cell moves and nothing is routed again. Clock tree cells
# are left alone, and so is a cell whose output has less than
# ECO_VT_HOLD_GUARD of hold slack. The stage fails if setup is still under
# zero or hold under zero at the end.
#
# Once the detailed route of the ECO is made, the global route's estimates
# on which the repair judged the new paths are gone; on the paths that the
# new loads share with 1.1 they were up to 52 ps optimistic (run 19).

set repo [file normalize [file join [file dirname [info script]] .. ..]]
source $::env(SCRIPTS_DIR)/load.tcl

set mode $::env(ECO_MODE)
set ::clock_tree_built 1
set sdc_name 5_route_vt_$mode.sdc
file copy -force $::env(ECO_SDC_FILE) $::env(RESULTS_DIR)/$sdc_name
load_design $::env(ECO_IN) $sdc_name
if {$mode eq "shift"} {
  source $repo/flow/scan_port_hold.tcl
  shift_clock_gates_open
}
set block  [ord::get_db_block]
# Times are in the Liberty unit, ps
set margin $::env(ECO_VT_SETUP_MARGIN)
set guard  $::env(ECO_VT_HOLD_GUARD)
set_propagated_clock [all_clocks]

# Parasitics extracted from the detailed route in a session of their own
# (flow/route_eco.tcl, ECO_STEP=extract): a database written after an
# extraction in the same session had its M2 and M3 wires rewritten, and the
# sign-off then counted thousands of spacing and area errors (run 19).
foreach scene {slow fast} {
  read_spef -corner $scene $::env(ECO_VT_SPEF)
}

proc vt_report {label} {
  foreach scene {slow fast} {
    puts [format "eco_vt_swap: %-5s %-6s %-4s setup %8.1f ps  hold %8.1f ps" $::mode $label $scene \
            [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
}
vt_report before
report_checks -path_delay max -group_path_count 5 -format end

# Nets of the clock trees, whose cells keep their masters
set clock_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
  }
}
proc vt_is_clock_cell {inst} {
  # an output on a clock net
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [dict exists $::clock_nets [$net getName]]} {
      return 1
    }
  }
  return 0
}

# The next faster twin of a master, or "". ECO_VT_STEPS pairs a threshold
# flavor with the one it moves to: R to L for release 1.2, and L to SL as
# well for the 1,228.8 MHz grade.
set vt_steps [expr {[info exists ::env(ECO_VT_STEPS)] ? $::env(ECO_VT_STEPS) : "R L"}]
proc vt_twin {master} {
  set name [$master getName]
  set twin ""
  foreach {from to} $::vt_steps {
    if {[regsub "_ASAP7_75t_${from}\$" $name "_ASAP7_75t_${to}" twin]} break
    set twin ""
  }
  if {$twin eq ""} {
    return ""
  }
  set other [[ord::get_db] findMaster $twin]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  return $twin
}

# The paths' cells are gathered before any other timing query: a query of
# hold slack updates the timing and frees the path ends found before it.
# Release 1.2's stage looks them up by name, which misses every instance
# whose name holds brackets (the lane flops and some buffers). It stays so
# for 1.2's repeatable build, and ECO_VT_LOOKUP=object (the grade) takes
# the path's own instances instead.
set lookup_objects [expr {[info exists ::env(ECO_VT_LOOKUP)] && $::env(ECO_VT_LOOKUP) eq "object"}]
set objects [dict create]
set swapped {}
for {set pass 1} {$pass <= 12} {incr pass} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
              -slack_max $margin -sort_by_slack]
  set count [llength $ends]
  if {$count == 0} break
  set names {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} continue
      if {$lookup_objects} {
        set name [[sta::sta_to_db_inst $cell] getName]
        dict set objects $name $cell
        lappend names $name
      } else {
        lappend names [get_full_name $cell]
      }
    }
  }
  set ends {}
  set chosen [dict create]
  foreach name [lsort -unique $names] {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} continue
    set twin [vt_twin [$inst getMaster]]
    if {$twin eq "" || [vt_is_clock_cell $inst]} continue
    set hold_ok 1
    if {$lookup_objects} {
      foreach out [get_pins -quiet -of_objects [dict get $objects $name] -filter "direction == output"] {
        set slack [get_property $out slack_min]
        if {$slack ne "" && $slack ne "INF" && $slack < $guard} {
          set hold_ok 0
        }
      }
    } else {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set out [sta::find_pin [$iterm getName]]
        if {$out eq "" || $out eq "NULL"} continue
        set slack [get_property $out slack_min]
        if {$slack ne "" && $slack ne "INF" && $slack < $guard} {
          set hold_ok 0
        }
      }
    }
    if {$hold_ok} {
      dict set chosen $name $twin
    }
  }
  if {[dict size $chosen] == 0} break
  dict for {name twin} $chosen {
    # One Liberty cell of the name; each corner takes its own library's
    if {$lookup_objects} {
      set cell [dict get $objects $name]
    } else {
      set cell [get_cells $name]
    }
    replace_cell $cell [lindex [get_lib_cells */$twin] 0]
    lappend swapped "$name $twin"
  }
  puts [format "eco_vt_swap: %s pass %d: %d paths under the margin, %d cells swapped" $mode $pass $count [dict size $chosen]]
}

vt_report after
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

set out [open $::env(RESULTS_DIR)/5_route_vt_$mode.swaps w]
foreach line $swapped {
  puts $out $line
}
close $out
puts "eco_vt_swap: $mode: [llength $swapped] cells swapped to their low threshold twins"

set bad {}
foreach scene {slow fast} {
  if {[sta::worst_slack -max -scene $scene] < 0} {
    lappend bad "setup at $scene"
  }
  if {[sta::worst_slack -min -scene $scene] < 0} {
    lappend bad "hold at $scene"
  }
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
if {[llength $bad] > 0} {
  error "eco_vt_swap: $mode: [join $bad {, }] under zero after the swaps"
}
