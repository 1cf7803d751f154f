# ============================================================================
# pins.tcl : pin placement of embarras_lin by name
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set die         [$block getDieArea]
set die_width   [expr {[$die dx] / double($dbu)}]
set die_height  [expr {[$die dy] / double($dbu)}]
set centre      [expr {$die_width / 2.0}]

set core        [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set lane_width  [expr {[$core dx] / double($dbu) / 8.0}]

set column_inset 1.08
set cluster_pitch 0.192

# ----------------------------------------------------------------------------
# Local procedures
# ----------------------------------------------------------------------------
proc track_x {layer_name x} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  lassign [$grid getGridPatternX 0] origin count step
  set index [expr {round(($x * $dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

proc put_pin {name layer_name edge x} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
  set pin_length 0.3
  set y [expr {$edge eq "north" ? $die_height - $pin_length / 2.0 : $pin_length / 2.0}]
  place_pin -pin_name $name -layer $layer_name \
    -location [list [track_x $layer_name $x] $y] \
    -pin_size [list $width $pin_length] -force_to_die_boundary
}

# Pins spread evenly from west to east
proc spread_pins {names layer_name edge left right} {
  set count [llength $names]
  set step [expr {($right - $left) / double($count)}]
  if {$step < 0.096} {
    error "pins.tcl: $count pins do not fit between $left and $right um"
  }
  set index 0
  foreach name $names {
    put_pin $name $layer_name $edge [expr {$left + ($index + 0.5) * $step}]
    incr index
  }
}

proc bus {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# ----------------------------------------------------------------------------
# North edge: converter side
# ----------------------------------------------------------------------------
for {set lane 0} {$lane < 8} {incr lane} {
  set left  [expr {$core_left + $lane * $lane_width + $column_inset}]
  set right [expr {$core_left + ($lane + 1) * $lane_width - $column_inset}]
  set names [bus adc_count [expr {14 * $lane}] [expr {14 * $lane + 13}]]
  lappend names "adc_dither\[$lane\]"
  spread_pins $names M5 north $left $right
}

put_pin clk M5 north $centre

# ----------------------------------------------------------------------------
# Transmit bus, straight through the middle third
# ----------------------------------------------------------------------------
# Bit i of tx_in and tx_out share one M7 track, so that each bit runs
# straight north. Three M7 tracks a bit keep all 256 bits in the middle third.
set tx_pitch [expr {3 * 0.064}]
set tx_left  [expr {$centre - 128 * $tx_pitch}]
for {set bit 0} {$bit < 256} {incr bit} {
  set x [expr {$tx_left + ($bit + 0.5) * $tx_pitch}]
  put_pin "tx_out\[$bit\]" M7 north $x
  put_pin "tx_in\[$bit\]"  M7 south $x
}

# ----------------------------------------------------------------------------
# South edge: configuration and clocks at the centre
# ----------------------------------------------------------------------------
set cluster [concat \
  [bus s_axis_tdata 0 31] s_axis_tvalid s_axis_tlast s_axis_tready \
  cfg_rst_n cfg_clk rst_n dout_valid \
  m_axis_tready m_axis_tlast m_axis_tvalid [bus m_axis_tdata 0 31]]
set cluster_left  [expr {$centre - [llength $cluster] * $cluster_pitch / 2.0}]
set cluster_right [expr {$centre + [llength $cluster] * $cluster_pitch / 2.0}]
spread_pins $cluster M5 south $cluster_left $cluster_right

# Scan, west of centre
set scan [concat scan_en scan_mode [bus scan_in 0 15] [bus scan_out 0 15]]
set scan_right [expr {$cluster_left - 0.96}]
set scan_left  [expr {$scan_right - [llength $scan] * $cluster_pitch}]
spread_pins $scan M5 south $scan_left $scan_right

# ----------------------------------------------------------------------------
# South edge: samples below each lane
# ----------------------------------------------------------------------------
for {set lane 0} {$lane < 8} {incr lane} {
  set left  [expr {$core_left + $lane * $lane_width + $column_inset}]
  set right [expr {$core_left + ($lane + 1) * $lane_width - $column_inset}]
  if {$right > $scan_left - 0.96 && $left < $cluster_right + 0.96} {
    if {$left < $scan_left} {
      set right [expr {$scan_left - 0.96}]
    } else {
      set left [expr {$cluster_right + 0.96}]
    }
  }
  spread_pins [bus dout_data [expr {16 * $lane}] [expr {16 * $lane + 15}]] M5 south $left $right
}

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "pins.tcl: [llength $missing] ports have no place: [lrange $missing 0 9]"
}
