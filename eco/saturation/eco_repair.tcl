# ============================================================================
# eco_repair.tcl : repair of the new and changed paths of the ECO
# ============================================================================

# One mode a session (ECO_MODE func or shift, ECO_SDC_FILE), from ECO_IN to
# ECO_OUT. Every net carries the global route's estimate. The extracted
# parasitics of 1.1 are not read for the unchanged nets: once a SPEF is
# read, a net that it lacks is timed with no wire at all, which hid the
# long wires of the new nets from the repair (runs/18_saturation_read_patch.rst).
# A cell of the 1.1 database keeps its place. The repair may size it only
# where the new size is no wider, and any wider size is taken back before
# placement.

set repo [file normalize [file join [file dirname [info script]] .. ..]]
source $::env(SCRIPTS_DIR)/load.tcl
source $repo/flow/scan_port_hold.tcl
source $repo/flow/supply_pins.tcl

set mode $::env(ECO_MODE)
set ::clock_tree_built 1
set sdc_name 5_1_grt_eco_$mode.sdc
file copy -force $::env(ECO_SDC_FILE) $::env(RESULTS_DIR)/$sdc_name
load_design $::env(ECO_IN) $sdc_name
if {$mode eq "shift"} {
  shift_clock_gates_open
}
set_dont_use $::env(DONT_USE_CELLS)
allow_scan_flop_sizes
set block [ord::get_db_block]

if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

proc eco_report {label} {
  foreach scene {slow fast} {
    puts [format "eco_repair: %-5s %-6s %-4s setup %8.1f ps  hold %8.1f ps" $::mode $label $scene \
            [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
}

# ----------------------------------------------------------------------------
# Cells of the 1.1 database
# ----------------------------------------------------------------------------
# Do-not-touch cells would stop the repair: a buffer cannot go in front of
# a do-not-touch load (RSZ-3006).
# Cells are kept by name, because a handle can name another cell once the
# database reuses a slot.
set frozen_master [dict create]
set names [open $::env(ECO_FROZEN_CELLS)]
while {[gets $names name] >= 0} {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    dict set frozen_master $name [$inst getMaster]
  }
}
close $names
proc eco_frozen {} {
  set insts {}
  foreach name [dict keys $::frozen_master] {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_repair: cell $name of the 1.1 database is gone"
    }
    lappend insts $inst
  }
  return $insts
}
set frozen [eco_frozen]
puts "eco_repair: [llength $frozen] cells of the 1.1 database kept in place"

# ----------------------------------------------------------------------------
# Endpoints and nets of the repair
# ----------------------------------------------------------------------------
# Setup is judged at every endpoint, since the new loads on 1.1 nets slow
# 1.1 paths. Hold is judged only at the ECO's endpoints: the pins of the new
# flip-flops, every register or macro pin that a new cell drives, and every
# register on a clock leaf that took new flip-flops. Hold of the other
# endpoints is a false path in this session. Judged on global route
# estimates, 1.1's port register paths showed hold misses that its
# extracted route ECO had closed, and the hold buffers that the repair put
# on them near the south edge raised the static drop on VDD over its limit
# (runs/18_saturation_read_patch.rst). The sign-off judges every endpoint.
set new_leaves [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $frozen_master [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
    dict set new_leaves [[$clock getNet] getName] 1
  }
}
set old_endpoints {}
set eco_endpoints 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} continue
  set new_inst [expr {![dict exists $frozen_master [$inst getName]]}]
  set clock [$inst findITerm CLK]
  set on_new_leaf [expr {$clock ne "NULL" && [$clock getNet] ne "NULL" && [dict exists $new_leaves [[$clock getNet] getName]]}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {CLK clk}} continue
    set new_driver 0
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && ![dict exists $frozen_master [[$other getInst] getName]]} {
          set new_driver 1
        }
      }
    }
    if {$new_inst || $new_driver || $on_new_leaf} {
      incr eco_endpoints
    } else {
      set pin [sta::find_pin [$iterm getName]]
      if {$pin eq "" || $pin eq "NULL"} {
        error "eco_repair: no timing pin for [$iterm getName]"
      }
      lappend old_endpoints $pin
    }
  }
}
set_false_path -hold -to $old_endpoints
puts "eco_repair: hold judged at $eco_endpoints endpoints of the ECO, [llength $old_endpoints] endpoints of 1.1 left out; setup judged at every endpoint"

# Nets of the 1.1 database that no new cell touches are held while the
# design repair runs, so that its slew and load margins act on the ECO's
# nets alone.
proc eco_hold_old_nets {hold} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set old 1
    foreach iterm [$net getITerms] {
      if {![dict exists $::frozen_master [[$iterm getInst] getName]]} {
        set old 0
        break
      }
    }
    if {$old} {
      $net setDoNotTouch $hold
      incr count
    }
  }
  return $count
}

# Cells of the 1.1 database that the repair made wider get their old size
# back and are held from then on.
proc eco_restore_sizes {} {
  set restored {}
  set resized 0
  foreach inst [eco_frozen] {
    set old [dict get $::frozen_master [$inst getName]]
    if {[$inst getMaster] eq $old} continue
    incr resized
    if {[[$inst getMaster] getWidth] > [$old getWidth]} {
      $inst swapMaster $old
      $inst setDoNotTouch 1
      lappend restored [$inst getName]
    }
  }
  puts "eco_repair: $resized cells of the 1.1 database resized, [llength $restored] of them wider and restored"
  return [llength $restored]
}

# ----------------------------------------------------------------------------
# Changed endpoints, before the repair
# ----------------------------------------------------------------------------
proc eco_endpoints {label} {
  foreach pattern $::env(ECO_ENDPOINTS) {
    foreach scene {slow fast} {
      set pins [get_pins -quiet $pattern]
      if {[llength $pins] == 0} {
        error "eco_repair: no pin matches $pattern"
      }
      set worst ""
      foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      puts [format "eco_repair: %-5s %-6s %-4s worst setup %8s ps at %s" $::mode $label $scene $worst $pattern]
    }
  }
}

eco_report before
eco_endpoints before
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

if {$mode eq "func"} {
  # Slews after routing came out up to 15 % above the global route estimate
  # on the ECO's nets (0.37 ns against the limit of 0.32 ns), so the design
  # repair keeps 25 % of margin on them.
  puts "eco_repair: [eco_hold_old_nets 1] nets of 1.1 held during the design repair"
  repair_design -slew_margin 25 -cap_margin 25 -verbose
  eco_hold_old_nets 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -verbose
    if {[eco_restore_sizes] == 0} break
  }
  # A do-not-touch load stops the hold repair (RSZ-3009), so the restored
  # cells are free again and checked once more after it.
  foreach inst [eco_frozen] {
    $inst setDoNotTouch 0
  }
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
} else {
  repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
}
eco_restore_sizes

set frozen [eco_frozen]
set status {}
foreach inst $frozen {
  lappend status [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    $inst setPlacementStatus LOCKED
  }
}
if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
set_placement_padding -instances [get_cells {eco_saturation_* *u_registers.saturated* *u_interpolate.sample_clipped*}] \
  -left $::env(ECO_PADDING) -right $::env(ECO_PADDING)
detailed_placement
foreach inst $frozen state $status {
  $inst setPlacementStatus $state
}
check_placement -verbose
global_route -end_incremental

# Do-not-touch is lifted again, so that later sessions see the database as
# the flow leaves it.
foreach inst $frozen {
  $inst setDoNotTouch 0
}
supply_pins_connect eco_repair_$mode

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
puts "eco_repair: $mode: $added cells added"

estimate_parasitics -global_routing
eco_report after
eco_endpoints after
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
if {[env_var_exists_and_non_empty ECO_SDC_OUT]} {
  write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_SDC_OUT)
}
