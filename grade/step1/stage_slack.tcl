# ============================================================================
# stage_slack.tcl : failing endpoints by lane stage, register slacks
# ============================================================================

source [file join [file dirname [info script]] load_corner.tcl]

set out_dir $::env(STEP1_OUT)
file mkdir $out_dir
set tag ${mode}_$corner

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# First match wins. A path between two clocks, or from a pin with no clock,
# is a crossing whatever its names. Patterns are globs on full names, lane
# index and bit left open. Each stage is named by the register rank that
# closes it.
#
#   stage                 startpoint                    endpoint
set stage_rules {
  {"clock gate enable"    *                             *u_clock_gate.u_cell/*}
  {"reset fan-out"        *_reset_stretch.rst*          *}
  {"port in"              <input>                       *}
  {"port out"             *                             <output>}
  {"difference"           *                             *u_capture.read_*}
  {"difference"           *                             *u_table.u_macro/r*}
  {"table read"           *                             *u_interpolate.interpolate_*}
  {"interpolate"          *                             *u_interpolate.sample*}
  {"interpolate"          *                             *u_adapt.product_*}
  {"product"              *                             *u_adapt.scale_*}
  {"scale"                *                             *u_adapt.accumulate_*}
  {"accumulate loop"      *                             *u_adapt.loop_*}
  {"accumulate loop"      *                             *u_adapt.step_*}
  {"step loop"            *                             *u_adapt.write_*}
  {"table write"          *                             *u_table.u_macro/w*}
  {"table write"          *                             *u_adapt.copy_*}
  {"port register"        *                             *u_capture.*}
  {"other"                *                             *}
}

proc pin_matches {pin pattern} {
  set name [get_full_name $pin]
  switch -- $pattern {
    <input>  { return [expr {[$pin is_top_level_port] && [get_property $pin direction] eq "input"}] }
    <output> { return [expr {[$pin is_top_level_port] && [get_property $pin direction] eq "output"}] }
    default  { return [string match $pattern $name] }
  }
}

proc stage_of {start end launch capture} {
  if {$launch ne $capture} {
    return "crossing"
  }
  foreach rule $::stage_rules {
    lassign $rule stage from to
    if {[pin_matches $start $from] && [pin_matches $end $to]} {
      return $stage
    }
  }
  return "other"
}

# Stage that a register closes, from the endpoint patterns alone
proc register_stage {name} {
  foreach rule $::stage_rules {
    lassign $rule stage from to
    if {$from eq "*" && [string match $to $name/D]} {
      return $stage
    }
  }
  return "other"
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  return [get_name $clock]
}

# Register or macro bus of a pin: lane and bit open, synthesis suffix dropped
proc bus_of {name} {
  set name [string map {\\ {}} $name]
  regsub {\$[^/]*} $name {} name
  regsub -all {\[\d+\]} $name {[*]} name
  return $name
}

# Delay of a path by kind. The first point is the startpoint's output, so
# launch holds the clock latency and the clock-to-output of the register or
# table; after it come cells, SLVT or not, and wires (from a driver to the
# next cell's input).
proc anatomy {end} {
  set parts [dict create start port launch 0 slvt 0 logic 0 wire 0 cells 0 slvt_cells 0]
  set previous_cell ""
  set previous_arrival ""
  foreach point [get_property $end points] {
    set pin     [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell    [get_cells -quiet -of_objects $pin]
    set name    [expr {$cell eq "" ? "" : [get_full_name $cell]}]
    if {$previous_arrival eq ""} {
      dict set parts launch $arrival
      if {$cell ne ""} {
        dict set parts start [expr {[string match fakeregfile* [get_property $cell ref_name]] ? "table" : "register"}]
      }
    } else {
      set delta [expr {$arrival - $previous_arrival}]
      if {$name ne "" && $name eq $previous_cell} {
        dict incr parts cells
        if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
          dict set parts slvt [expr {[dict get $parts slvt] + $delta}]
          dict incr parts slvt_cells
        } else {
          dict set parts logic [expr {[dict get $parts logic] + $delta}]
        }
      } else {
        dict set parts wire [expr {[dict get $parts wire] + $delta}]
      }
    }
    set previous_cell    $name
    set previous_arrival $arrival
  }
  return $parts
}

# ----------------------------------------------------------------------------
# Failing endpoints
# ----------------------------------------------------------------------------
# Setup at the slow corner, hold at the fast one. One path an endpoint, the
# worst, whose startpoint and clocks give the stage. STEP1_SLACK_LIMIT (ps)
# lists the near-critical endpoints too.
set check [expr {$corner eq "FF" ? "min" : "max"}]
set check_name [expr {$check eq "max" ? "setup" : "hold"}]
set slack_limit [expr {[info exists ::env(STEP1_SLACK_LIMIT)] ? $::env(STEP1_SLACK_LIMIT) : 0}]
set ends [find_timing_paths -path_delay $check -slack_max $slack_limit -group_path_count 1000000 \
            -endpoint_path_count 1 -sort_by_slack]

set worst_by_pin [dict create]
foreach end $ends {
  set end_pin   [get_property $end endpoint]
  set name      [get_full_name $end_pin]
  set slack     [get_property $end slack]
  if {[dict exists $worst_by_pin $name] && [lindex [dict get $worst_by_pin $name] 0] <= $slack} continue
  set start_pin [get_property $end startpoint]
  set launch    [clock_name [get_property $end startpoint_clock]]
  set capture   [clock_name [get_property $end endpoint_clock]]
  set stage     [stage_of $start_pin $end_pin $launch $capture]
  dict set worst_by_pin $name [list $slack [get_full_name $start_pin] $launch $capture $stage]
  if {![info exists worst_end($stage)] || $slack < [get_property $worst_end($stage) slack]} {
    set worst_end($stage) $end
  }
}

# Anatomy of each stage's worst path, before any other timing query
set stage_anatomy [dict create]
foreach stage [array names worst_end] {
  dict set stage_anatomy $stage [anatomy $worst_end($stage)]
}
array unset worst_end
set ends {}

set table [open $out_dir/endpoints_$tag.tsv w]
puts $table "endpoint\tslack_ps\tstartpoint\tlaunch\tcapture\tstage"
set stage_count [dict create]
set stage_worst [dict create]
set stage_pin   [dict create]
dict for {name row} $worst_by_pin {
  lassign $row slack start launch capture stage
  puts $table [join [list $name [format %.2f $slack] $start $launch $capture $stage] \t]
  dict incr stage_count $stage
  if {![dict exists $stage_worst $stage] || $slack < [dict get $stage_worst $stage]} {
    dict set stage_worst $stage $slack
    dict set stage_pin   $stage $name
  }
}
close $table

puts [format "stage_slack: %s %s %s, %d endpoints under %s ps" $mode $corner $check_name [dict size $worst_by_pin] $slack_limit]
puts [format "stage_slack: %-18s %6s %10s  %s" stage count worst_ps "worst endpoint"]
foreach stage [concat [lsort -unique [lmap rule $stage_rules {lindex $rule 0}]] crossing] {
  if {![dict exists $stage_count $stage]} continue
  puts [format "stage_slack: %-18s %6d %10.1f  %s" $stage [dict get $stage_count $stage] \
          [dict get $stage_worst $stage] [dict get $stage_pin $stage]]
}
puts "stage_slack: worst path of each stage by kind of delay (ps)"
puts [format "stage_slack: %-18s %-8s %7s %7s %7s %7s %9s" stage start launch SLVT logic wire "SLVT/all"]
dict for {stage parts} $stage_anatomy {
  puts [format "stage_slack: %-18s %-8s %7.1f %7.1f %7.1f %7.1f %4d/%-4d" $stage [dict get $parts start] \
          [dict get $parts launch] [dict get $parts slvt] [dict get $parts logic] [dict get $parts wire] \
          [dict get $parts slvt_cells] [dict get $parts cells]]
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Pin slacks: the worst path through each pin. Setup and hold in on D and SI,
# setup out on the output, so that the room for clock skew can be read.
set table [open $out_dir/registers_$tag.tsv w]
puts $table "register\tbus\tstage\tmaster\tsetup_d\thold_d\tsetup_si\thold_si\tsetup_out\thold_out"
proc pin_slack {cell pin_name property} {
  set pin [get_pins -quiet [get_full_name $cell]/$pin_name]
  if {$pin eq ""} {
    return ""
  }
  set slack [get_property $pin $property]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
    return ""
  }
  return [format %.2f $slack]
}
set registers 0
foreach cell [all_registers -cells] {
  set master [get_property $cell ref_name]
  if {[string match ICG* $master] || [string match fakeregfile* $master]} continue
  set output [expr {[string match DFFHQx* $master] ? "Q" : "QN"}]
  set name [get_full_name $cell]
  puts $table [join [list $name [bus_of $name] [register_stage $name] $master \
                       [pin_slack $cell D slack_max] [pin_slack $cell D slack_min] \
                       [pin_slack $cell SI slack_max] [pin_slack $cell SI slack_min] \
                       [pin_slack $cell $output slack_max] [pin_slack $cell $output slack_min]] \t]
  incr registers
}
close $table
puts "stage_slack: $registers registers written to registers_$tag.tsv"

# ----------------------------------------------------------------------------
# Table macro pins
# ----------------------------------------------------------------------------
set table [open $out_dir/macro_pins_$tag.tsv w]
puts $table "pin\tbus\tsetup_ps\thold_ps"
set macro_pins 0
foreach cell [get_cells -hierarchical -filter "ref_name==fakeregfile_64x64"] {
  foreach pin [get_pins -of_objects $cell] {
    set pin_name [get_property $pin lib_pin_name]
    if {![regexp {^(raddr_in|waddr_in|wdata_in|wen_in|ren_in|rdata_out)} $pin_name]} continue
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    set setup [expr {$setup eq "" || $setup eq "INF" || abs($setup) > 1e20 ? "" : [format %.2f $setup]}]
    set hold  [expr {$hold  eq "" || $hold  eq "INF" || abs($hold)  > 1e20 ? "" : [format %.2f $hold]}]
    puts $table [join [list [get_full_name $pin] [bus_of $pin_name] $setup $hold] \t]
    incr macro_pins
  }
}
close $table
if {$macro_pins != 8 * (6 + 64 + 6 + 64 + 1 + 1)} {
  error "stage_slack: expected the data pins of 8 table macros, found $macro_pins"
}

# ----------------------------------------------------------------------------
# Block figures
# ----------------------------------------------------------------------------
# Worst table input and output paths, whose clock columns give the table lead
report_checks -path_delay $check -to [get_pins *u_macro/raddr_in*] -format full_clock_expanded -digits 1
report_checks -path_delay $check -from [get_pins *u_macro/rclk] -format full_clock_expanded -digits 1

puts [format "stage_slack: %s %s worst setup %8.2f ps  worst hold %8.2f ps  setup TNS %10.1f ps" \
        $mode $corner [sta::worst_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -max]]
report_checks -path_delay $check -group_path_count 3 -format full_clock_expanded -digits 1
