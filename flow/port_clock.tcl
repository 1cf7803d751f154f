# ============================================================================
# port_clock.tcl : port register clocks ahead of the mean
# ============================================================================

# The input budgets count from the mean register arrival and their minimum
# delays are 0, so a capture register clocked at the mean misses hold by
# about 20 ps at FF. The registers that take tx_in and adc_count through
# buffers alone, and the registers that they feed through buffers and
# inverters alone, get a clock tree of their own that runs PORT_CLOCK_LEAD_PS
# ahead of the mean at SS. Moving both ranks keeps the hold of the wire
# between them, and the outputs of the second rank have the slack to run
# early. The sign-off holds port registers within 5 % of the period of the
# mean, which bounds the lead.

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Port registers and the registers behind them
# ----------------------------------------------------------------------------
proc port_register_feed {net} {
  set registers {}
  set pending   [list $net]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend registers $inst
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $registers
}

set port_registers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(tx_in|adc_count)\[} [$bterm getName]]} continue
  lappend port_registers {*}[port_register_feed [$bterm getNet]]
}
set port_followers {}
foreach inst $port_registers {
  foreach pin_name {QN Q} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend port_followers {*}[port_register_feed [$iterm getNet]]
    }
  }
}
# Sorted by instance name: a handle's text holds its memory address, so an
# order by handle differs from one session to the next, and with it the
# halving of equal coordinates in port_clusters and the whole trunk layout.
proc port_clock_by_name {insts} {
  set named [dict create]
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}
set port_registers [port_clock_by_name $port_registers]
set port_followers [port_clock_by_name $port_followers]
puts "port_clock: [llength $port_registers] port registers, [llength $port_followers] registers behind them"

# ----------------------------------------------------------------------------
# Mean arrival at SS
# ----------------------------------------------------------------------------
proc port_clock_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set register_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_64x64"} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} continue
  lappend register_pins $pin
}
if {![llength $register_pins]} {
  error "port_clock: no clk register has a clock arrival"
}

# ----------------------------------------------------------------------------
# Groups, trunks and leaves
# ----------------------------------------------------------------------------
# Clusters of at most the given size and, if given, of at most the given
# width and height in um, by halving the longer side
proc port_clusters {registers size {extent 0}} {
  set cells {}
  foreach inst $registers {
    lassign [$inst getLocation] x y
    lappend cells [list $inst $x $y]
  }
  set xs [lmap cell $cells {lindex $cell 1}]
  set ys [lmap cell $cells {lindex $cell 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set limit  [expr {$extent * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {[llength $registers] <= 1 ||
      ([llength $registers] <= $size && ($extent == 0 || max($width, $height) <= $limit))} {
    return [list $registers]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set cells [lsort -integer -index $index $cells]
  set half  [expr {[llength $cells] / 2}]
  return [concat [port_clusters [lmap cell [lrange $cells 0 $half-1] {lindex $cell 0}] $size $extent] \
                 [port_clusters [lmap cell [lrange $cells $half end] {lindex $cell 0}] $size $extent]]
}

proc port_centre {insts} {
  set x_sum 0
  set y_sum 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  return [list [expr {$x_sum / [llength $insts]}] [expr {$y_sum / [llength $insts]}]]
}

proc port_place {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# Each trunk buffer drives the leaf buffers of at most PORT_CLOCK_TRUNK
# registers, and each leaf buffer at most PORT_CLOCK_LEAF of them.
set old_leaves {}
set trunks     {}
set leaf_count 0
foreach group [list $port_registers $port_followers] {
  foreach trunk_registers [port_clusters $group $::env(PORT_CLOCK_TRUNK)] {
    set trunk      [llength $trunks]
    set trunk_net  [odb::dbNet_create $block port_clock_trunk_$trunk]
    set trunk_cell [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] port_clock_trunk_buffer_$trunk]
    $trunk_net setSigType CLOCK
    port_place $trunk_cell [port_centre $trunk_registers]
    [$trunk_cell findITerm Y] connect $trunk_net

    foreach registers [port_clusters $trunk_registers $::env(PORT_CLOCK_LEAF) $::env(PORT_CLOCK_LEAF_UM)] {
      set leaf_net  [odb::dbNet_create $block port_clock_leaf_$leaf_count]
      set leaf_cell [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] port_clock_leaf_buffer_$leaf_count]
      $leaf_net setSigType CLOCK
      port_place $leaf_cell [port_centre $registers]
      [$leaf_cell findITerm A] connect $trunk_net
      [$leaf_cell findITerm Y] connect $leaf_net
      foreach inst $registers {
        set clock_pin [$inst findITerm CLK]
        lappend old_leaves [[$clock_pin getNet] getName]
        $clock_pin disconnect
        $clock_pin connect $leaf_net
      }
      incr leaf_count
    }
    set pins [lmap inst $trunk_registers {get_pins [$inst getName]/CLK}]
    lappend trunks [list $trunk_cell $pins [port_centre $trunk_registers]]
  }
}

# Leaves left without a sink go, and so do the buffers above them
set pruned 0
foreach net_name [lsort -unique $old_leaves] {
  set net [$block findNet $net_name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads  0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$loads > 0 || $driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set next [[$inst findITerm A] getNet]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
    incr pruned
    set net $next
  }
}
puts "port_clock: [llength $trunks] trunks, $leaf_count leaves, $pruned clock buffers left without sinks removed"

# ----------------------------------------------------------------------------
# Hook each trunk on the tree through a delay chain
# ----------------------------------------------------------------------------
# The hook is chosen once, as the latest ungated tree net near the trunk that
# still leaves room for the trunk, its leaves and at least one delay buffer.
# Later passes only lengthen or shorten the chain, so that the load on the
# tree stays the same from pass to pass.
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
    set next [[$inst findITerm Y] getNet]
    if {$next eq "NULL"} continue
    lappend tree_nets [list $next $inst]
    lappend pending $next
  }
}

set dbu        [$block getDbUnitsPerMicron]
set delay_cell [$db findMaster BUFx2_ASAP7_75t_L]
set step       $::env(PORT_CLOCK_STEP_PS)
set register_mean [port_clock_arrival $register_pins]
set target     [expr {$register_mean - $::env(PORT_CLOCK_LEAD_PS)}]
set hooks      {}
set chains     {}
foreach entry $trunks {
  lassign $entry trunk_cell pins centre
  lassign $centre centre_x centre_y
  set best      ""
  set best_cost 1e9
  foreach candidate $tree_nets {
    lassign $candidate net driver
    set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    if {$arrival + $::env(PORT_CLOCK_TRUNK_PS) + $step > $target} continue
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / double($dbu)}]
    set cost [expr {$distance + ($target - $arrival) / $step * 20.0}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best      [list $net $driver $arrival $distance]
    }
  }
  if {$best eq ""} {
    error "port_clock: no tree net arrives early enough for [$trunk_cell getName]"
  }
  lappend hooks $best
  lassign $best net driver arrival distance
  lappend chains [expr {max(1, round(($target - $arrival - $::env(PORT_CLOCK_TRUNK_PS)) / $step))}]
}

# A trunk whose earliest register sits right at the cap can swing between
# two chain lengths from pass to pass, and the last pass then decides. With
# PORT_CLOCK_KEEP_BEST (the 1,228.8 MHz grade), every length measured is
# kept, and one more pass builds, for each trunk, the one nearest the target
# lead within the cap.
set keep_best  [expr {[info exists ::env(PORT_CLOCK_KEEP_BEST)] && $::env(PORT_CLOCK_KEEP_BEST)}]
set measured   [dict create]
set last_pass  5
set delay_count 0
for {set pass 1} {$pass <= $last_pass} {incr pass} {
  set built $chains
  set index 0
  foreach entry $trunks hook $hooks length $chains {
    lassign $entry trunk_cell pins centre
    lassign $hook net driver
    set trunk_input [$trunk_cell findITerm A]
    if {[$trunk_input getNet] ne "NULL"} {
      set chain_net [$trunk_input getNet]
      $trunk_input disconnect
      while {$chain_net ne $net} {
        set chain_driver [[lindex [lmap term [$chain_net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getInst]
        set next [[$chain_driver findITerm A] getNet]
        odb::dbNet_destroy $chain_net
        odb::dbInst_destroy $chain_driver
        set chain_net $next
      }
    }

    # The chain sits at the trunk, so that the hook net still drives the
    # long wire and each delay buffer adds its own delay alone.
    set source $net
    for {set position 0} {$position < $length} {incr position} {
      set cell [odb::dbInst_create $block $delay_cell port_clock_delay_buffer_$delay_count]
      set out  [odb::dbNet_create $block port_clock_delay_$delay_count]
      $out setSigType CLOCK
      port_place $cell $centre
      [$cell findITerm A] connect $source
      [$cell findITerm Y] connect $out
      set source $out
      incr delay_count
    }
    $trunk_input connect $source
    incr index
  }

  global_connect
  detailed_placement
  estimate_parasitics -placement

  set register_mean [port_clock_arrival $register_pins]
  set target [expr {$register_mean - $::env(PORT_CLOCK_LEAD_PS)}]
  set next_chains {}
  set trunk_index 0
  foreach entry $trunks hook $hooks length $chains {
    lassign $entry trunk_cell pins centre
    lassign $hook net driver arrival distance
    set arrival  [port_clock_arrival $pins]
    set earliest [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    set lead     [expr {$register_mean - $arrival}]
    set lead_max [expr {$register_mean - $earliest}]
    puts [format "port_clock: pass %d %-26s from %-26s %5.1f um, %2d delay buffers, %5.1f ps ahead, at most %5.1f" \
            $pass [$trunk_cell getName] [$driver getName] $distance $length $lead $lead_max]
    dict set measured $trunk_index $length [list $lead $lead_max]
    incr trunk_index

    # The mean lead goes to its target, as long as no register of the trunk
    # leads by more than PORT_CLOCK_MAX_LEAD_PS.
    set next [expr {max(0, $length + round(($lead - $::env(PORT_CLOCK_LEAD_PS)) / $step))}]
    while {$lead_max - ($next - $length) * $step > $::env(PORT_CLOCK_MAX_LEAD_PS)} {
      incr next
    }
    lappend next_chains $next
  }
  set chains $next_chains

  if {$keep_best && $pass == 5} {
    set best_chains {}
    dict for {trunk_index lengths} $measured {
      set best_length ""
      set best_error  1e9
      dict for {length figures} $lengths {
        lassign $figures lead lead_max
        if {$lead_max > $::env(PORT_CLOCK_MAX_LEAD_PS)} continue
        set error [expr {abs($lead - $::env(PORT_CLOCK_LEAD_PS))}]
        if {$error < $best_error} {
          set best_error  $error
          set best_length $length
        }
      }
      if {$best_length eq ""} {
        set best_length [tcl::mathfunc::max {*}[dict keys $lengths]]
      }
      lappend best_chains $best_length
    }
    if {$best_chains ne $built} {
      puts "port_clock: best lengths within the cap $best_chains, built once more"
      set chains $best_chains
      incr last_pass
    }
  }
}
puts [format "port_clock: register mean arrival at SS %.1f ps, target lead %.1f ps" \
        $register_mean $::env(PORT_CLOCK_LEAD_PS)]
