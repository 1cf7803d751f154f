# ============================================================================
# endpoint_slack.tcl : setup slack of the ECO's changed endpoints
# ============================================================================

# SLACK_ODB and SLACK_SPEF name the database and its extracted parasitics,
# SLACK_SDC_FILE the mode's constraints, SLACK_GROUPS triples of a label, a
# pin pattern and the highest bit index taken (-1 for every bit).
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. .. flow scan_port_hold.tcl]

set ::clock_tree_built 1
set mode $::env(SLACK_MODE)
file copy -force $::env(SLACK_SDC_FILE) $::env(RESULTS_DIR)/endpoint_slack_$mode.sdc
load_design $::env(SLACK_ODB) endpoint_slack_$mode.sdc
if {$mode eq "shift"} {
  shift_clock_gates_open
}
set_propagated_clock [all_clocks]
foreach scene {slow fast} {
  read_spef -corner $scene $::env(SLACK_SPEF)
}

foreach {label pattern top_bit} $::env(SLACK_GROUPS) {
  set pins {}
  foreach pin [get_pins -quiet $pattern] {
    if {$top_bit < 0 || ([regexp {\[(\d+)\][^\[]*$} [get_full_name $pin] -> bit] && $bit <= $top_bit)} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "endpoint_slack: no pin matches $pattern"
  }
  set worst ""
  set worst_pin ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst eq ""} {
    error "endpoint_slack: no timed pin in $pattern"
  }
  puts [format "endpoint_slack: %-5s SS %-28s %4d pins  worst setup %7.1f ps at %s" \
          $mode $label [llength $pins] $worst $worst_pin]
  report_checks -path_delay max -to $worst_pin -format full_clock_expanded -digits 1
}
puts [format "endpoint_slack: %-5s SS whole block worst setup %7.1f ps" $mode [sta::worst_slack -max -scene slow]]
