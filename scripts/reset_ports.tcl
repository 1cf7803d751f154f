# ============================================================================
# reset_ports.tcl : reset pin to stream port delay at SS
# ============================================================================

set results [file normalize $::env(RESULTS_DIR)]
set odb_file  [expr {[info exists ::env(RESET_PORT_ODB)]  ? $::env(RESET_PORT_ODB)  : "$results/6_final.odb"}]
set spef_file [expr {[info exists ::env(RESET_PORT_SPEF)] ? $::env(RESET_PORT_SPEF) : "$results/6_final.spef"}]
set limit_ps  $::env(RESET_PORT_LIMIT_PS)

foreach file [list $odb_file $spef_file $::env(FUNC_SDC_FILE)] {
  if {![file exists $file]} {
    error "reset_ports: missing $file"
  }
}

# ----------------------------------------------------------------------------
# Design at the slow corner
# ----------------------------------------------------------------------------
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $odb_file
read_spef $spef_file
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# The sign-off timing stops at a flip-flop's clear pin. These paths run from
# the pin through the synchronizer's clear to Q, so the arcs are enabled here.
set sta_preset_clear_arcs_enabled 1

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------
# rst_n must reach no output port, constrained or not. RESET_PORT_NO_PATH_FROM
# names another pin for the bad input.
set failed 0
set no_path_from [expr {[info exists ::env(RESET_PORT_NO_PATH_FROM)] ? $::env(RESET_PORT_NO_PATH_FROM) : "rst_n"}]
set paths [find_timing_paths -from [get_ports $no_path_from] -to [all_outputs] -unconstrained \
             -path_delay max -group_path_count 20 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  puts "reset_ports: $no_path_from reaches no output port"
} else {
  foreach path $paths {
    set end_point [lindex [get_property $path points] end]
    puts [format "reset_ports: %-9s reaches %s, %.1f ps" $no_path_from \
            [get_full_name [get_property $end_point pin]] [get_property $end_point arrival]]
  }
  incr failed
}

# ----------------------------------------------------------------------------
# Configuration reset
# ----------------------------------------------------------------------------
# cfg_rst_n drops both stream ports through gates, within the cfg_clk period
# less the port budget.
foreach {from to} {cfg_rst_n s_axis_tready cfg_rst_n m_axis_tvalid} {
  set paths [find_timing_paths -from [get_ports $from] -to [get_ports $to] -path_delay max]
  if {[llength $paths] == 0} {
    puts "reset_ports: no path from $from to $to"
    incr failed
    continue
  }
  set end_point [lindex [get_property [lindex $paths 0] points] end]
  set delay [get_property $end_point arrival]
  set verdict [expr {$delay <= $limit_ps ? "within" : "over"}]
  puts [format "reset_ports: %-9s to %-13s %7.1f ps, %s %s ps" $from $to $delay $verdict $limit_ps]
  if {$delay > $limit_ps} {
    incr failed
  }
}

if {$failed} {
  puts "RESET PORT DELAY FAIL: $failed of 3 checks failed"
  exit 1
}
puts "RESET PORT DELAY PASS: rst_n reaches no port, 2 paths within $limit_ps ps"
