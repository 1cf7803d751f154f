# ============================================================================
# cts_post.tcl : clock taps, chain order, SDC again, repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port register clocks, then scan chains in tree order
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] port_clock.tcl]
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register arrival at the slow corner
# ----------------------------------------------------------------------------
set arrival_sum   0.0
set arrival_count 0
foreach pin [all_registers -clock clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_64x64"} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} continue
  set arrival_sum [expr {$arrival_sum + $arrival}]
  incr arrival_count
}
if {$arrival_count == 0} {
  error "cts_post: no clk register has a clock arrival"
}
set register_mean [expr {$arrival_sum / $arrival_count}]
set table_target  [expr {$register_mean - $::env(TABLE_CLOCK_LEAD_PS)}]

# ----------------------------------------------------------------------------
# Ungated clk tree nets
# ----------------------------------------------------------------------------
# Only buffers are followed. The lane clock gates stop with the freeze bit,
# and the tables must keep their clock, so no gated net is a candidate, and
# neither is the port register tree.
set tree_nets {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {[string match port_clock_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set next [$output getNet]
    if {$next eq "NULL"} continue
    lappend tree_nets [list $next $inst]
    lappend pending $next
  }
}
if {[llength $tree_nets] == 0} {
  error "cts_post: clk has no buffered tree"
}

# ----------------------------------------------------------------------------
# Hang each table on the tree
# ----------------------------------------------------------------------------
# Each table gets its own BUFx8 beside its clock pins, so that the 50 fF of
# the two pins does not slow the register branch it starts from. The source
# is the tree net whose arrival, plus the buffer and the wire to it, comes
# closest to the target. Later passes correct the buffer and wire delay
# from the placement before.
proc table_clock_source {tree_nets pin_x pin_y delay target} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best_net  ""
  set best_cost 1e9
  foreach candidate $tree_nets {
    lassign $candidate net driver
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x / double($dbu) - $pin_x) + abs($driver_y / double($dbu) - $pin_y)}]
    if {$distance > $::table_clock_radius} continue
    set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    set cost [expr {abs($arrival + $delay + $::table_clock_wire * $distance - $target)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best_net  [list $net $driver $arrival $distance]
    }
  }
  return $best_net
}

set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set ::table_clock_radius 80.0
set ::table_clock_wire   0.1

set tables {}
foreach entry $::table_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend tables $inst_name $pin_name
}

set buffers {}
set delays  {}
for {set pass 1} {$pass <= 3} {incr pass} {
  dict for {inst_name pin_names} $tables {
    set table   [$block findInst $inst_name]
    set pin_box [[$table findITerm [lindex $pin_names 0]] getBBox]
    set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set delay   [expr {[dict exists $delays $inst_name] ? [dict get $delays $inst_name] : 20.0}]

    set source [table_clock_source $tree_nets $pin_x $pin_y $delay $table_target]
    if {$source eq ""} {
      error "cts_post: no clk tree net within $::table_clock_radius um of $inst_name"
    }
    lassign $source source_net source_driver source_arrival source_distance
    dict set sources $inst_name $source

    if {$pass == 1} {
      set suffix [string map {"\\" "" "\[" "_" "\]" "_" "." "_"} $inst_name]
      set buffer [odb::dbInst_create $block $buffer_master "table_clock_buffer_$suffix"]
      set leaf   [odb::dbNet_create $block "table_clock_$suffix"]
      $leaf setSigType CLOCK

      # Beside the pins, outside the halo. The legalizer moves it onto a site.
      set offset [expr {[$table getOrient] eq "R0" ? -2.5 : 2.0}]
      $buffer setLocation [expr {round(($pin_x + $offset) * $dbu)}] [expr {round($pin_y * $dbu)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $leaf
      foreach pin_name $pin_names {
        [$table findITerm $pin_name] connect $leaf
      }
      dict set buffers $inst_name $buffer
    } else {
      [[dict get $buffers $inst_name] findITerm A] disconnect
    }
    [[dict get $buffers $inst_name] findITerm A] connect $source_net
  }

  global_connect
  detailed_placement
  estimate_parasitics -placement

  dict for {inst_name pin_names} $tables {
    lassign [dict get $sources $inst_name] source_net source_driver source_arrival source_distance
    set source_arrival [get_property [get_pins [$source_driver getName]/Y] arrival_max_rise]
    set arrival [get_property [get_pins $inst_name/[lindex $pin_names 0]] arrival_max_rise]
    dict set delays $inst_name [expr {$arrival - $source_arrival - $::table_clock_wire * $source_distance}]
    puts [format "cts_post: pass %d %-40s from %-26s at %5.1f ps, %5.1f um, table %5.1f ps ahead" \
            $pass $inst_name [$source_driver getName] $source_arrival $source_distance \
            [expr {$register_mean - $arrival}]]
  }
}
puts [format "cts_post: register mean arrival at SS %.1f ps over %d clock pins" $register_mean $arrival_count]

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------
# Port budgets now count from the mean register arrival, so the SDC is read
# again before any repair.
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] supply_pins.tcl]
allow_scan_flop_sizes
repair_timing_helper -setup
hold_repair -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
foreach scene {slow fast} {
  puts [format "cts_post: %-4s setup %8.1f ps  hold %8.1f ps" $scene \
          [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
