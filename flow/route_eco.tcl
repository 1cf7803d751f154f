# ============================================================================
# route_eco.tcl : timing ECO from the extracted detailed route
# ============================================================================

# The ECO times the block with the parasitics extracted from the detailed
# route, and makes its changes on the global-routed database, so that the
# flow's own detailed-route stage routes the result from scratch, exactly as
# it routes a block without ECO. (Rerouting the routed database in a session
# of its own gave 11,744 DRC markers and two shapes missing from the GDS in
# run 09, while the router itself counted none.)
#
# ECO_STEP=extract  loads the detailed route (ECO_IN), extracts it and
#                   writes the parasitics to ECO_SPEF.
# ECO_STEP=repair   loads a global-routed database (ECO_IN) under one mode's
#                   constraints (ECO_MODE func or shift, ECO_SDC_FILE), times
#                   it with ECO_SPEF, repairs, routes the changed nets
#                   globally, writes ECO_OUT and the number of changed cells
#                   to ECO_OUT with the suffix .changes.
#
# An SDC read on top of another keeps the first one's exceptions, so each
# mode has a session of its own.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] scan_port_hold.tcl]
source [file join [file dirname [info script]] supply_pins.tcl]

set step $::env(ECO_STEP)
set mode $::env(ECO_MODE)
set ::clock_tree_built 1
set sdc_name 5_2_eco_${step}_${mode}.sdc
file copy -force $::env(ECO_SDC_FILE) $::env(RESULTS_DIR)/$sdc_name
load_design $::env(ECO_IN) $sdc_name
if {$mode eq "shift"} {
  shift_clock_gates_open
}
set_dont_use $::env(DONT_USE_CELLS)
allow_scan_flop_sizes
set block [ord::get_db_block]
set spef  $::env(RESULTS_DIR)/$::env(ECO_SPEF)

proc eco_report {label} {
  foreach scene {slow fast} {
    puts [format "route_eco: %-5s %-6s %-4s setup %8.1f ps  hold %8.1f ps" $::mode $label $scene \
            [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
}

# ----------------------------------------------------------------------------
# Extraction of the detailed route
# ----------------------------------------------------------------------------
if {$step eq "extract"} {
  # The technology LEF has no via resistance, so extraction would leave it
  # out. The values are the platform's (setRC.tcl gives them in kOhm for the
  # estimates). The kit has one set of extraction rules, so both corners
  # get the same parasitics. With them the flow's slack matched the
  # sign-off's to 0.1 ps in run 08.
  set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
  foreach {layer ohms} $via_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene {slow fast} {
    read_spef -corner $scene $spef
  }
  eco_report routed
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  exit
}

# ----------------------------------------------------------------------------
# Repair on the global route
# ----------------------------------------------------------------------------
# The global route estimates every net; the extracted parasitics then replace
# them, so that only the nets that the repair changes keep an estimate.
if {![grt::have_routes]} {
  error "route_eco: $::env(ECO_IN) has no global route"
}
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
foreach scene {slow fast} {
  read_spef -corner $scene $spef
}
eco_report before
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# Placement and master of every instance, to find what the repair touched
proc eco_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
global_route -start_incremental
set before [eco_state]

# Setup is repaired by sizing alone, in passes, and the extracted parasitics
# are read again after each pass. A resized cell keeps its nets and their
# wires, so the extraction still holds for them, while the resizer's own
# estimate of a changed net is the global route's: in run 09 and in the
# first run of this scheme the ECO counted +12.8 ps after a resize that the
# sign-off found at -0.28 ps. Buffering, which would change the nets, is
# left to a last pass on estimates, if sizing falls short.
proc eco_worst_setup {} {
  return [expr {min([sta::worst_slack -max -scene slow], [sta::worst_slack -max -scene fast])}]
}
proc eco_read_spef {} {
  foreach scene {slow fast} {
    read_spef -corner $scene $::spef
  }
}

if {$mode eq "func"} {
  set margin $::env(ECO_SETUP_MARGIN)
  set worst  [eco_worst_setup]
  for {set pass 1} {$pass <= 4 && $worst < $margin} {incr pass} {
    repair_timing -setup -setup_margin $margin -skip_buffering -skip_gate_cloning -skip_pin_swap \
      -skip_buffer_removal -verbose
    eco_read_spef
    set last  $worst
    set worst [eco_worst_setup]
    puts [format "route_eco: func sizing pass %d: worst setup %.1f ps with the extracted parasitics" $pass $worst]
    if {$worst < $last + 0.1} break
  }

  # Slew and capacitance are repaired on the extracted route, once the
  # sizing passes are done, because a buffered net would take the old
  # net's parasitics from a second read of the SPEF. The repair at global
  # route works on estimates, and the sign-off of run 26 found five pins
  # over the 320 ps limit at SS (a scan data net at 0.349 ns, and a capture
  # register driving three gates at 0.334 ns).
  set slew_before [sta::max_slew_violation_count]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  puts [format "route_eco: func slew repair: %d pins over the limit before, %d after, at a margin of %d %%" \
          $slew_before [sta::max_slew_violation_count] $::env(ECO_SLEW_MARGIN)]

  if {[eco_worst_setup] < 0} {
    repair_timing -setup -setup_margin $margin -verbose
  }
  hold_repair -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
} else {
  hold_repair -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  scan_port_hold_repair $::env(ECO_PORT_HOLD_MARGIN)
}
detailed_placement
check_placement -verbose
global_route -end_incremental

# Cells that are new, resized or moved. New cells join the supply nets and,
# as in the shift hold stage, are not marked do-not-touch: a later hold
# repair stops with RSZ-3009 on a net whose only load is such a cell.
set after   [eco_state]
set changed {}
set added   {}
dict for {name state} $after {
  if {![dict exists $before $name]} {
    lappend added $name
  }
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    lappend changed $name
  }
}
supply_pins_connect route_eco_$mode
puts [format "route_eco: %s: %d cells new, resized or moved (%d new)" $mode [llength $changed] [llength $added]]

# The changed nets carry the resizer's global-route estimates here, the
# others their extracted parasitics.
eco_report after
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
set out [open $::env(RESULTS_DIR)/$::env(ECO_OUT).changes w]
puts $out [llength $changed]
close $out
