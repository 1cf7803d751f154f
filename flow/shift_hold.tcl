# ============================================================================
# shift_hold.tcl : hold repair under the shift-mode constraints
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] scan_port_hold.tcl]
source [file join [file dirname [info script]] supply_pins.tcl]

# The flow repairs under constraints/func.sdc alone, where scan_in has no
# hold check. This session loads the shift constraints only, because an SDC
# read on top of another keeps the first one's exceptions.
set ::clock_tree_built 1
file copy -force $::env(SHIFT_SDC_FILE) $::env(RESULTS_DIR)/4_2_shift.sdc
load_design 4_1_cts.odb 4_2_shift.sdc
shift_clock_gates_open
set_dont_use $::env(DONT_USE_CELLS)
allow_scan_flop_sizes
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc shift_hold_report {label} {
  foreach scene {slow fast} {
    puts [format "shift_hold: %-6s %-4s setup %8.1f ps  hold %8.1f ps" $label $scene \
            [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
  report_tns -min -digits 1
}

shift_hold_report before
report_checks -path_delay min -group_path_count 5 -format end

# Repair
set block  [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

hold_repair -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
scan_port_hold_repair $::env(SHIFT_PORT_HOLD_MARGIN)

# The new cells join the supply nets here; no later stage connects them.
supply_pins_connect shift_hold

# The new buffers are not marked do-not-touch. The global route stage's hold
# repair stops with RSZ-3009 ("insertBufferBeforeLoads: no loads
# specified") on a net whose only load is a do-not-touch cell, which one of
# them was in the first release attempt at 7bc08a6. The later repairs under
# the functional constraints have no reason to remove them: they sit on scan
# data paths, which have setup slack to spare, and the ECO's shift round
# checks shift hold again after the detailed route.
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
puts "shift_hold: $added cells added"

detailed_placement
check_placement -verbose

supply_pins_connect shift_hold_placed
estimate_parasitics -placement
shift_hold_report after
report_checks -path_delay min -group_path_count 5 -format end

orfs_write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
