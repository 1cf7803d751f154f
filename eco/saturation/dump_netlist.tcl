# ============================================================================
# dump_netlist.tcl : instances, pins and ports of a database as text
# ============================================================================

read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set out   [open $::env(DUMP_OUT) w]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $out "I [$inst getName] [$master getName] [$master getType] $x $y [$inst getPlacementStatus] [$inst getOrient]"
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $out "P [$inst getName] [[$iterm getMTerm] getName] [[$iterm getMTerm] getIoType] $net_name"
  }
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set type [$bterm getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
  puts $out "B [$bterm getName] [$bterm getIoType] $net_name"
}
close $out
