# ============================================================================
# hold_buffers.tcl : hold buffers by the endpoint class they serve
# ============================================================================

if {![info exists ::env(HOLD_ODB)]} {
  puts "hold_buffers: HOLD_ODB is not set"
  exit 1
}
set odb_file $::env(HOLD_ODB)
if {![file exists $odb_file]} {
  puts "hold_buffers: missing $odb_file"
  exit 1
}

# Timing of the largest class is reported only when a corner is named, with
# its libraries in <CORNER>_LIB_FILES as the flow exports them.
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : ""}]
if {$corner ne ""} {
  set library_key "[string toupper $corner]_LIB_FILES"
  foreach key [list $library_key HOLD_SPEF FUNC_SDC_FILE] {
    if {![info exists ::env($key)]} {
      puts "hold_buffers: corner $corner needs $key"
      exit 1
    }
  }
  if {![file exists $::env(HOLD_SPEF)]} {
    puts "hold_buffers: missing $::env(HOLD_SPEF)"
    exit 1
  }
  foreach library $::env($library_key) {
    read_liberty $library
  }
}

read_db $odb_file
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
# repair_timing -hold names its buffers holdN. Every one of them must be a
# plain buffer or an HB delay cell, or the chain walk below would lose its
# way.
set hold_pattern {^hold[0-9]+$}
set hold_masters [dict create]
set hold_count 0
foreach inst [$block getInsts] {
  if {![regexp $hold_pattern [$inst getName]]} continue
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB)} $master_name]} {
    puts "hold_buffers: [$inst getName] is a $master_name, not a buffer or delay cell"
    exit 1
  }
  dict incr hold_masters $master_name
  incr hold_count
}
if {$hold_count == 0} {
  puts "hold_buffers: no instance named holdN in $odb_file"
  exit 1
}

puts ""
puts "Hold buffers in [file tail $odb_file], named holdN"
puts [string repeat - 40]
dict for {master_name count} $hold_masters {
  puts [format "%-28s %8d" $master_name $count]
}
puts [format "%-28s %8d" total $hold_count]
puts [string repeat - 40]

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------
proc is_hold {inst} {
  return [regexp $::hold_pattern [$inst getName]]
}

proc is_register {master} {
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [$master getName]]}]
}

# Endpoint pins reached from a net, through combinational cells. Hold
# buffers are followed like any other cell, so a chain behind logic is
# counted with its own head and also seen here.
proc net_endpoints {net} {
  set id [$net getId]
  if {[dict exists $::net_memo $id]} {
    return [dict get $::net_memo $id]
  }
  dict set ::net_memo $id {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register [$inst getMaster]]} {
      lappend found [list pin $iterm]
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal]} continue
      set next [$output getNet]
      if {$next eq "NULL"} continue
      lappend found {*}[net_endpoints $next]
    }
  }
  set found [lsort -unique $found]
  dict set ::net_memo $id $found
  return $found
}

# A port register takes its D input from an input port through buffers only.
proc is_port_register {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc endpoint_class {endpoint} {
  lassign $endpoint kind object
  if {$kind eq "port"} {
    return other
  }
  set inst   [$object getInst]
  set master [$inst getMaster]
  set pin    [[$object getMTerm] getName]
  if {[$master getName] eq "fakeregfile_64x64"} {
    return table
  }
  if {[string match SDF* [$master getName]] && $pin eq "SI"} {
    return scan
  }
  if {$pin eq "D" && [is_port_register $inst]} {
    return port
  }
  return other
}

proc endpoint_name {endpoint} {
  lassign $endpoint kind object
  if {$kind eq "port"} {
    return $object
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# A chain starts at a hold buffer whose input is not driven by another hold
# buffer, and holds every hold buffer reached from it through hold buffers.
set net_memo [dict create]
set chains {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set head 1
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} {
      set head 0
    }
  }
  if {!$head} continue

  set members {}
  set endpoints {}
  set pending [list $inst]
  while {[llength $pending]} {
    set buffer [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend members $buffer
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
        lappend pending [$iterm getInst]
      }
    }
    foreach endpoint [net_endpoints $net] {
      lappend endpoints $endpoint
    }
  }
  lappend chains [list $inst $members [lsort -unique $endpoints]]
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# A chain that reaches endpoints of more than one class is counted once, in
# the mixed row, and its endpoints are counted in their own classes.
set classes {table scan port other mixed}
set labels  [dict create \
  table "table inputs" \
  scan  "scan data (SI)" \
  port  "port registers (D)" \
  other "other" \
  mixed "mixed"]
foreach class $classes {
  dict set buffer_total   $class 0
  dict set chain_total    $class 0
  dict set endpoint_names $class {}
}
set mixes [dict create]
set chained_buffers 0
set class_chains [dict create]

foreach chain $chains {
  lassign $chain head members endpoints
  set chain_classes {}
  foreach endpoint $endpoints {
    set class [endpoint_class $endpoint]
    lappend chain_classes $class
    dict lappend endpoint_names $class [endpoint_name $endpoint]
  }
  set chain_classes [lsort -unique $chain_classes]
  if {[llength $chain_classes] == 1} {
    set class [lindex $chain_classes 0]
  } elseif {[llength $chain_classes] == 0} {
    set class other
  } else {
    set class mixed
    dict incr mixes [join $chain_classes +]
  }
  dict incr buffer_total $class [llength $members]
  dict incr chain_total  $class
  dict lappend class_chains $class $chain
  incr chained_buffers [llength $members]
}

if {$chained_buffers != $hold_count} {
  puts "hold_buffers: chains hold $chained_buffers buffers of $hold_count"
  exit 1
}

set rule [string repeat - 58]
puts ""
puts "Hold buffers by the class of the endpoints they serve"
puts $rule
puts [format "%-22s %11s %11s %11s" Class Buffers Chains Endpoints]
puts $rule
set endpoint_sum 0
foreach class $classes {
  set names [lsort -unique [dict get $endpoint_names $class]]
  if {$class ne "mixed"} {
    incr endpoint_sum [llength $names]
  }
  puts [format "%-22s %11d %11d %11s" [dict get $labels $class] \
          [dict get $buffer_total $class] [dict get $chain_total $class] \
          [expr {$class eq "mixed" ? "-" : [llength $names]}]]
}
puts $rule
puts [format "%-22s %11d %11d %11d" total $hold_count [llength $chains] $endpoint_sum]
puts $rule
dict for {mix count} $mixes {
  puts "mixed chains reaching $mix: $count"
}

# Count against the target, when HOLD_MAX gives one
if {[info exists ::env(HOLD_MAX)]} {
  if {$hold_count > $::env(HOLD_MAX)} {
    puts "hold_buffers: FAIL $hold_count hold buffers, over the target of $::env(HOLD_MAX)"
    exit 1
  }
  puts "hold_buffers: PASS $hold_count hold buffers, within the target of $::env(HOLD_MAX)"
}

# ----------------------------------------------------------------------------
# Register groups of each class
# ----------------------------------------------------------------------------
# Lane and bit indices are dropped, so g_lane[3].u_lane.u_adapt.write_word[35]
# counts as u_adapt.write_word.
foreach class {table scan port other} {
  set groups [dict create]
  foreach name [lsort -unique [dict get $endpoint_names $class]] {
    regsub {^g_lane\\?\[[0-9]+\\?\]\.u_lane\.} $name {} group
    regsub {\\?\[[0-9]+\\?\].*$} $group {} group
    regsub {\$_.*$} $group {} group
    dict incr groups $group
  }
  if {[dict size $groups] == 0} continue
  puts ""
  puts "Endpoint groups, [dict get $labels $class]"
  set sorted {}
  dict for {group count} $groups {
    lappend sorted [list $group $count]
  }
  foreach entry [lrange [lsort -integer -decreasing -index 1 $sorted] 0 11] {
    puts [format "  %-48s %6d" {*}$entry]
  }
}

# ----------------------------------------------------------------------------
# Clock hops of the largest class, or of HOLD_CLASS
# ----------------------------------------------------------------------------
if {$corner eq ""} {
  exit 0
}

read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)

set largest ""
foreach class {table scan port other} {
  if {$largest eq "" || [dict get $buffer_total $class] > [dict get $buffer_total $largest]} {
    set largest $class
  }
}

# HOLD_CLASS names another class to read
if {[info exists ::env(HOLD_CLASS)]} {
  if {$::env(HOLD_CLASS) ni {table scan port other}} {
    puts "hold_buffers: unknown HOLD_CLASS $::env(HOLD_CLASS)"
    exit 1
  }
  set largest $::env(HOLD_CLASS)
}

# The lane clock gates feed their own subtrees, whose nets carry the name of
# the gated clock. Every other clk register hangs on the free tree.
proc clock_tree_of {inst} {
  if {$inst eq ""} {
    return port
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    return none
  }
  return [expr {[string match *gated_clk* [$clock_net getName]] ? "gated" : "free"}]
}

proc clock_arrival {inst edge} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_${edge}_rise]
}

# Launch and capture registers of single-endpoint chains, with the capture
# clock taken late and the launch clock early, as the hold check sees them.
set hops [dict create]
foreach chain [dict get $class_chains $largest] {
  lassign $chain head members endpoints
  if {[llength $endpoints] != 1} continue
  set capture [[lindex $endpoints 0 1] getInst]

  set launch ""
  foreach iterm [[[$head findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [is_register [[$iterm getInst] getMaster]]} {
      set launch [$iterm getInst]
    }
  }
  set key "[clock_tree_of $launch] to [clock_tree_of $capture]"
  set skew ""
  set nominal ""
  if {$launch ne ""} {
    set capture_late [clock_arrival $capture max]
    set launch_early [clock_arrival $launch min]
    set launch_late  [clock_arrival $launch max]
    if {[string is double -strict $capture_late] && [string is double -strict $launch_early]} {
      set skew    [expr {$capture_late - $launch_early}]
      set nominal [expr {$capture_late - $launch_late}]
    }
  }
  dict lappend hops $key [list $head [lindex $endpoints 0] [llength $members] $skew $nominal]
}

set rule [string repeat - 68]
puts ""
puts "Clock hops of single-endpoint chains, [dict get $labels $largest], corner $corner"
puts "Skew is the late capture clock less the early launch clock, and late"
puts "less late without the derates, in ps."
puts $rule
puts [format "%-16s %8s %8s %8s %8s %8s %8s" Hop Chains Buffers "Min" "Mean" "Max" "Late"]
puts $rule
set samples {}
dict for {key entries} $hops {
  set buffers 0
  set skews {}
  set nominals {}
  foreach entry $entries {
    lassign $entry head endpoint count skew nominal
    incr buffers $count
    if {$skew ne ""} {
      lappend skews $skew
      lappend nominals $nominal
    }
  }
  if {[llength $skews]} {
    puts [format "%-16s %8d %8d %8.1f %8.1f %8.1f %8.1f" $key [llength $entries] $buffers \
            [tcl::mathfunc::min {*}$skews] \
            [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}] \
            [tcl::mathfunc::max {*}$skews] \
            [expr {[tcl::mathop::+ {*}$nominals] / [llength $nominals]}]]
  } else {
    puts [format "%-16s %8d %8d %8s %8s %8s %8s" $key [llength $entries] $buffers - - - -]
  }
  lappend samples [list [llength $entries] [lindex $entries [expr {[llength $entries] / 2}]]]
}
puts $rule

# ----------------------------------------------------------------------------
# Sample paths
# ----------------------------------------------------------------------------
# One path from each of the two commonest hops, through the head of a chain
# from the middle of the list.
foreach sample [lrange [lsort -integer -decreasing -index 0 $samples] 0 1] {
  lassign [lindex $sample 1] head endpoint
  puts ""
  puts "Sample path through [$head getName] to [endpoint_name $endpoint]"
  report_checks -path_delay min -through [get_pins "[$head getName]/A"] \
    -to [get_pins [endpoint_name $endpoint]] -format full_clock_expanded -digits 1
}
