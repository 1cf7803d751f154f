# ============================================================================
# supply_pins.tcl : supply pins on no net, scan flop sizes, hold cells
# ============================================================================

# Instances with a VDD or VSS pin on no net. Sessions that add cells call
# global_connect before they mark them do-not-touch: global_connect skips a
# do-not-touch instance (ODB-0383), which left the 439 cells of the shift
# hold repair of run 09 on no supply net.
proc supply_pins_open {{insts_var ""}} {
  if {$insts_var ne ""} {
    upvar 1 $insts_var insts
  }
  set open  {}
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
        lappend insts $inst
      }
    }
  }
  return $open
}

# Connects the supply pins and fails the session if any stays open.
proc supply_pins_connect {label} {
  set open [supply_pins_open open_insts]
  puts [format "supply_pins: %s: %d supply pins on no net before global_connect" $label [llength $open]]
  # Do-not-touch is lifted for the connection and put back after it.
  set kept {}
  foreach inst [lsort -unique $open_insts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  set open [supply_pins_open]
  if {[llength $open]} {
    error "supply_pins: $label: [llength $open] supply pins on no net after global_connect: [lrange $open 0 4]"
  }
  puts "supply_pins: $label: every supply pin is on its net"
}

# The scan swap of the floorplan stage keeps the drive that synthesis chose
# (DFFHQNx1 becomes SDFHx1), and the flow's list of barred cells names SDF*
# so that synthesis maps no scan flop. The repairs after the swap may size
# the scan flops: the command register of run 09, an SDFHx1 with seven
# loads, was left at x1 and missed setup by 0.28 ps.
proc allow_scan_flop_sizes {} {
  set cells [get_lib_cells -quiet {*/SDFHx?_ASAP7_75t_L */SDFHx?_ASAP7_75t_R}]
  if {[llength $cells] == 0} {
    error "allow_scan_flop_sizes: no SDFH cell in the loaded libraries"
  }
  unset_dont_use $cells
  puts "allow_scan_flop_sizes: [llength $cells] SDFH library cells open to the resizer"
}

# The platform's list of barred cells names every *xp* cell, and with them
# the HB delay cells. Hold repair inserts the buffer with the most delay per
# area, which is BUFx2 while they are barred and HB4xp67 once they are
# open, so each hold repair opens the RVT delay cells for its own call.
proc hold_repair {args} {
  set cells [get_lib_cells -quiet {*/HB?xp67_ASAP7_75t_R}]
  if {[llength $cells] == 0} {
    error "hold_repair: no HB delay cell in the loaded libraries"
  }
  unset_dont_use $cells
  repair_timing -hold {*}$args
  set_dont_use $cells
}
