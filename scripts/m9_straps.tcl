# ============================================================================
# m9_straps.tcl : supply wires on M9 and the vias below them
# ============================================================================

# Writes one line per M9 wire of each supply net (net, rectangle in dbu) to
# M9_OUT, sorted, and counts the M8 to M9 vias apart.
foreach key {M9_ODB M9_OUT} {
  if {![info exists ::env($key)]} {
    puts "m9_straps: $key is not set"
    exit 1
  }
}
if {![file exists $::env(M9_ODB)]} {
  puts "m9_straps: missing $::env(M9_ODB)"
  exit 1
}
read_db $::env(M9_ODB)
set block [ord::get_db_block]

set lines {}
set vias 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "m9_straps: no net $net_name"
    exit 1
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[string match *8_9* [$via getName]]} {
          incr vias
        }
        continue
      }
      if {[[$box getTechLayer] getName] ne "M9"} continue
      lappend lines "$net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
if {[llength $lines] == 0} {
  puts "m9_straps: no M9 wire in $::env(M9_ODB)"
  exit 1
}
set out [open $::env(M9_OUT) w]
puts $out [join [lsort $lines] "\n"]
close $out
puts "m9_straps: [llength $lines] M9 wires, $vias M8 to M9 vias"
