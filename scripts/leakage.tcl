# ============================================================================
# leakage.tcl : leakage power at SS by threshold flavour
# ============================================================================

if {![info exists ::env(LEAKAGE_ODB)]} {
  puts "leakage: LEAKAGE_ODB is not set"
  exit 1
}
set odb_file $::env(LEAKAGE_ODB)
if {![file exists $odb_file]} {
  puts "leakage: missing $odb_file"
  exit 1
}
foreach key {SLOW_LIB_FILES FUNC_SDC_FILE} {
  if {![info exists ::env($key)]} {
    puts "leakage: $key is not set"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Slow corner only
# ----------------------------------------------------------------------------
# The session holds one corner, so report_power cannot fall back on another
# corner's Liberty. The tables have a typical view only, which the slow
# library list carries as the flow does, so their share is an estimate.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $odb_file
read_sdc $::env(FUNC_SDC_FILE)

# ----------------------------------------------------------------------------
# Total
# ----------------------------------------------------------------------------
sta::redirect_string_begin
report_power -digits 6
set power_text [sta::redirect_string_end]
puts $power_text

set total_mw ""
foreach line [split $power_text "\n"] {
  if {[regexp {^\s*Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
    if {[string is double -strict $leakage]} {
      set total_mw [expr {1000.0 * $leakage}]
    }
  }
}
if {$total_mw eq "" || $total_mw <= 0.0} {
  puts "leakage: no Total line with a leakage figure in the power report"
  exit 1
}

# ----------------------------------------------------------------------------
# Share by threshold flavour
# ----------------------------------------------------------------------------
set scene [sta::cmd_scene]
set flavours {R L SL macro other}
foreach flavour $flavours {
  dict set flavour_mw    $flavour 0.0
  dict set flavour_cells $flavour 0
}
foreach cell [get_cells *] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {[$master isBlock]} {
    set flavour macro
  } elseif {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    set flavour other
  }
  set leakage [lindex [sta::instance_power $cell $scene] 2]
  dict set flavour_mw $flavour [expr {[dict get $flavour_mw $flavour] + 1000.0 * $leakage}]
  dict incr flavour_cells $flavour
}

# The instance sum must give the report's total back, or the split is wrong.
set sum_mw [tcl::mathop::+ {*}[dict values $flavour_mw]]
if {abs($sum_mw - $total_mw) > 1e-3 * $total_mw} {
  puts [format "leakage: instances add up to %.6f mW, the report gives %.6f mW" $sum_mw $total_mw]
  exit 1
}

set rule [string repeat - 44]
puts ""
puts "Leakage power at SS by threshold flavour"
puts $rule
puts [format "%-10s %10s %12s %8s" Flavour Cells "Leakage mW" Share]
puts $rule
foreach flavour $flavours {
  set value [dict get $flavour_mw $flavour]
  puts [format "%-10s %10d %12.6f %7.2f%%" $flavour [dict get $flavour_cells $flavour] \
          $value [expr {100.0 * $value / $total_mw}]]
}
puts $rule
puts [format "%-10s %10d %12.6f %7.2f%%" total [llength [get_cells *]] $sum_mw 100.0]
puts $rule
puts [format "leakage: SS total %.6f mW in [file tail $odb_file]" $total_mw]
