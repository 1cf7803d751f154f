# ============================================================================
# scan_swap.tcl : swap functional flip-flops for scan flip-flops
# ============================================================================

set block        [ord::get_db_block]
set db           [ord::get_db]
set top_module   [$block getTopModule]

# ----------------------------------------------------------------------------
# Flops that stay functional
# ----------------------------------------------------------------------------

# Both stages of every synchronizer stay out of the chains, because a shift
# path into a first stage is a crossing that the sign-off check rejects.
set first_stage_pattern *_sync.stage1_q*

proc scan_is_register {master_name} {
  return [expr {[string match DFF* $master_name] || [string match SDF* $master_name]}]
}

proc scan_next_registers {net depth} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[scan_is_register [$master getName]]} {
      lappend registers $inst
    } elseif {$depth > 0 && [$master getType] == "CORE"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend registers {*}[scan_next_registers [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $registers
}

# A second stage can take its name from the net that it drives, so it is
# found as the register that the first stage feeds through its reset gating.
array set sync_stage {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![scan_is_register $master_name] || ![string match $first_stage_pattern [$inst getName]]} {
    continue
  }
  set sync_stage([$inst getName]) 1
  set next [scan_next_registers [[$inst findITerm QN] getNet] 3]
  if {[llength $next] != 1} {
    utl::error FLW 905 "scan_swap: first stage [$inst getName] feeds [llength $next] registers"
  }
  set sync_stage([[lindex $next 0] getName]) 2
}

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port == "NULL"} {
  utl::error FLW 901 "scan_swap: port scan_en not found"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net == "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# A replaced cell drops out of every timing exception that names it, and
# write_sdc then prints an empty -from list. The constraints are saved here
# and read again after the swap.
set sdc_copy [file join $::env(OBJECTS_DIR) scan_swap.sdc]
write_sdc -no_timestamp $sdc_copy

set swapped       0
set kept_sync     0
set kept_async    0
set already_scan  0
set unmatched     {}
array set swapped_by_master {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name        [$inst getName]

  if {[string match SDF* $master_name]} {
    incr already_scan
    continue
  }
  if {[string match DFFASRHQN* $master_name]} {
    incr kept_async
    continue
  }
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    if {[string match DFF* $master_name]} {
      lappend unmatched "$name ($master_name)"
    }
    continue
  }

  if {[info exists sync_stage($name)]} {
    incr kept_sync
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if {$scan_master == "NULL"} {
    utl::error FLW 902 "scan_swap: no master SDFHx${drive}_$suffix for $name"
  }

  # Old cell state
  set d_net      [[$inst findITerm D] getNet]
  set clk_net    [[$inst findITerm CLK] getNet]
  set qn_net     [[$inst findITerm QN] getNet]
  set location   [$inst getLocation]
  set orient     [$inst getOrient]
  set status     [$inst getPlacementStatus]
  set group      [$inst getGroup]
  set module     [$inst getModule]
  set dont_touch [$inst isDoNotTouch]

  # The scan cell takes the old name, so the old one must go first.
  odb::dbInst_destroy $inst
  if {$module != "NULL" && $module != $top_module} {
    set scan_inst [odb::dbInst_create $block $scan_master $name 0 $module]
  } else {
    set scan_inst [odb::dbInst_create $block $scan_master $name]
  }

  # Placement and grouping
  $scan_inst setOrient $orient
  $scan_inst setLocation [lindex $location 0] [lindex $location 1]
  if {$status != "NONE"} {
    $scan_inst setPlacementStatus $status
  }
  if {$group != "NULL"} {
    $group addInst $scan_inst
  }
  if {$dont_touch} {
    $scan_inst setDoNotTouch 1
  }

  # Functional pins
  [$scan_inst findITerm D] connect $d_net
  [$scan_inst findITerm CLK] connect $clk_net
  if {$qn_net == "NULL"} {
    set qn_net [odb::dbNet_create $block ${name}_scan_qn]
  }
  [$scan_inst findITerm QN] connect $qn_net

  # Test pins
  # SI loops back to the cell's own QN until the chains are stitched after
  # placement, so that no tie cell is placed for it.
  [$scan_inst findITerm SE] connect $scan_en_net
  [$scan_inst findITerm SI] connect $qn_net

  incr swapped
  incr swapped_by_master([$scan_master getName])
}

sta::clear_sta
read_sdc $sdc_copy

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

if {[llength $unmatched] > 0} {
  foreach entry [lrange $unmatched 0 19] {
    puts "scan_swap: no scan twin: $entry"
  }
  utl::error FLW 903 "scan_swap: [llength $unmatched] flops without a scan twin"
}

puts "scan_swap: swapped                   [format %6d $swapped]"
foreach master_name [lsort [array names swapped_by_master]] {
  puts "scan_swap:   [format %-24s $master_name] [format %6d $swapped_by_master($master_name)]"
}
puts "scan_swap: kept, synchronizer stage  [format %6d $kept_sync]"
puts "scan_swap: kept, asynchronous reset  [format %6d $kept_async]"
puts "scan_swap: already scan              [format %6d $already_scan]"

if {[array size sync_stage] == 0} {
  utl::error FLW 904 "scan_swap: no register matches $first_stage_pattern"
}
