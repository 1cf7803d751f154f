# ============================================================================
# slvt_swap.tcl : SLVT twins on failing setup paths, routed database
# ============================================================================

# The twins have the footprint and pins of the L or R master, so no wire
# changes and the extracted parasitics stay valid. No hold guard is applied,
# and hold is read at FF in a session of its own.
source [file join [file dirname [info script]] load_corner.tcl]

set block       [ord::get_db_block]
set swap_flops  $::env(STEP1_SWAP_FLOPS)
set pass_limit  [expr {[info exists ::env(STEP1_SWAP_PASSES)] ? $::env(STEP1_SWAP_PASSES) : 12}]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# Share counted as scripts/check_vt.tcl does: standard cells less taps,
# fill, decap and edge cells, macros left out
proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP|PHY_EDGE)} $name]} continue
    incr total
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  return [list $slvt $total]
}

proc failing_ends {} {
  return [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 \
            -endpoint_path_count 1]
}

# An endpoint that two path groups reach is counted once
proc failing_count {} {
  set pins [dict create]
  foreach end [failing_ends] {
    dict set pins [get_full_name [get_property $end endpoint]] 1
  }
  return [dict size $pins]
}

proc swap_report {label swapped} {
  lassign [slvt_share] slvt total
  set count [failing_count]
  puts [format "slvt_swap: %-5s %-8s worst setup %8.2f ps  failing %5d  swapped %5d  SLVT %5d of %5d cells (%.2f %%)  worst hold SS %7.2f ps" \
          $::mode $label [sta::worst_slack -max] $count $swapped $slvt $total \
          [expr {100.0 * $slvt / $total}] [sta::worst_slack -min]]
}

# Clock tree cells keep their masters
set clock_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
  }
}
proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [dict exists $::clock_nets [$net getName]]} {
      return 1
    }
  }
  return 0
}

# SLVT twin of an L or R master with the same size, or ""
proc slvt_twin {master} {
  if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} twin]} {
    return ""
  }
  set other [[ord::get_db] findMaster $twin]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  return $twin
}

# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------
swap_report before 0

set swapped {}
for {set pass 1} {$pass <= $pass_limit} {incr pass} {
  # Cells by their database instance: a flat name holds brackets, which
  # the database keeps escaped, so a lookup by the timer's name misses it
  set chosen [dict create]
  foreach end [failing_ends] {
    foreach point [get_property $end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} continue
      set inst [sta::sta_to_db_inst $cell]
      set name [$inst getName]
      if {[dict exists $chosen $name]} continue
      set master [[$inst getMaster] getName]
      if {[regexp {^(ICG|TAP|TIE|fakeregfile)} $master]} continue
      if {!$swap_flops && [regexp {^(SDF|DFF|DLL|DHL)} $master]} continue
      if {[is_clock_cell $inst]} continue
      set twin [slvt_twin [$inst getMaster]]
      if {$twin ne ""} {
        dict set chosen $name [list $cell $twin]
      }
    }
  }
  if {[dict size $chosen] == 0} {
    puts "slvt_swap: $mode pass $pass: no cell left to swap on the failing paths"
    break
  }

  dict for {name choice} $chosen {
    lassign $choice cell twin
    replace_cell $cell [lindex [get_lib_cells */$twin] 0]
    lappend swapped "$name $twin"
  }
  swap_report "pass $pass" [dict size $chosen]
}

swap_report after [llength $swapped]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1

set out [open [file rootname $::env(STEP1_ODB_OUT)].swaps w]
foreach line $swapped {
  puts $out $line
}
close $out
write_db $::env(STEP1_ODB_OUT)
puts "slvt_swap: $mode: [llength $swapped] cells swapped, $::env(STEP1_ODB_OUT) written"
