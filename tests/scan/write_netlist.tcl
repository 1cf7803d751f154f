# ============================================================================
# write_netlist.tcl : netlist of a stitched database for scan simulation
# ============================================================================

read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Broken chain
# ----------------------------------------------------------------------------

# With SCAN_BREAK set, the middle flop of the first chain without a lock-up
# latch takes its SI from the flop two places up, so one flop drops out of
# the chain and the shift test must fail.
if {[info exists ::env(SCAN_BREAK)] && $::env(SCAN_BREAK) != ""} {
  array set members {}
  array set has_latch {}
  set file [open $::env(SCAN_BREAK) r]
  while {[gets $file line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    # Names keep their escapes, so the line is split, not read as a list.
    lassign [regexp -all -inline {\S+} $line] chain position kind clock inverting instance
    lappend members($chain) $instance
    if {$kind == "latch"} {
      set has_latch($chain) 1
    }
  }
  close $file

  set target ""
  foreach chain [lsort -integer [array names members]] {
    if {![info exists has_latch($chain)] && [llength $members($chain)] >= 4} {
      set target $chain
      break
    }
  }
  if {$target == ""} {
    error "write_netlist: no chain to break"
  }

  set middle   [expr {[llength $members($target)] / 2}]
  set moved    [$block findInst [lindex $members($target) $middle]]
  set skipped  [$block findInst [lindex $members($target) $middle-1]]
  set si       [$moved findITerm SI]
  set new_net  [[$skipped findITerm SI] getNet]
  $si disconnect
  $si connect $new_net
  puts "write_netlist: chain $target, [$moved getName] SI moved past [$skipped getName]"
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

write_verilog $::env(SCAN_NETLIST)
