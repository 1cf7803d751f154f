# ============================================================================
# check_floorplan.tcl : placed design against the floorplan targets
# ============================================================================

set results   $::env(RESULTS_DIR)
set odb_file  [expr {[info exists ::env(ODB_FILE)] ? $::env(ODB_FILE) : "$results/3_3_place_gp.odb"}]

set target_utilization  53.0
set utilization_tolerance 2.0
set row_height            0.27
set site_width            0.054
set m4_pitch              0.048

set misses 0

proc figure {name value target passed} {
  upvar misses misses
  set verdict [expr {$passed ? "ok" : "MISS"}]
  puts [format "%-30s %-44s %-30s %s" $name $value $target $verdict]
  if {!$passed} {
    incr misses
  }
}

proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

read_db $odb_file
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
if {$dbu != 1000} {
  error "check_floorplan.tcl: expected 1000 database units per um, found $dbu"
}
puts "Checking $odb_file"

# ----------------------------------------------------------------------------
# Injected fault
# ----------------------------------------------------------------------------
# CHECK_FAULT damages the design in memory, so that the check can be seen to
# fail on a known bad input. Nothing is written back to the database.
set fault [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]
switch -- $fault {
  "" {}
  macro {
    set inst [$block findInst {g_lane\[2\].u_lane.u_table.u_macro}]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 1080}] $y
    $inst setPlacementStatus $status
    puts "check_floorplan: fault macro, [$inst getName] moved 1.08 um west"
  }
  pin {
    set bterm  [$block findBTerm {tx_out[7]}]
    set bpin   [lindex [$bterm getBPins] 0]
    set box    [lindex [$bpin getBoxes] 0]
    set layer  [$box getTechLayer]
    set x0     [$box xMin]
    set x1     [$box xMax]
    set height [$box getDY]
    set south  [[$block getDieArea] yMin]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $south $x1 [expr {$south + $height}]
    $bpin setPlacementStatus FIRM
    puts "check_floorplan: fault pin, [$bterm getName] moved to the south edge"
  }
  default {
    error "check_floorplan: unknown CHECK_FAULT $fault"
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]

figure die_aspect "[um [$die dx]] x [um [$die dy]] um" "width exactly 2 x height" \
  [expr {[$die dx] == 2 * [$die dy]}]

set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
                  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
figure core_margins "[lmap m $margins {um $m}] um" "equal on every side" \
  [expr {[llength [lsort -unique $margins]] == 1}]

set rows [expr {[$core dy] / ($row_height * 1000)}]
figure core_rows "[format %.3f $rows] rows of 0.27 um" "whole number" \
  [expr {abs($rows - round($rows)) < 1e-6}]

set core_area [expr {[$core dx] * double([$core dy]) / 1e6}]

# ----------------------------------------------------------------------------
# Start utilization, from the first synthesis
# ----------------------------------------------------------------------------
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $results/1_synth.odb
set cell_area 0.0
set macro_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
figure start_utilization \
  [format "%.2f %% (%.0f + %.0f um2 / %.0f um2)" $utilization $cell_area $macro_area $core_area] \
  "$target_utilization +- $utilization_tolerance %" \
  [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}]

# ----------------------------------------------------------------------------
# Table macros
# ----------------------------------------------------------------------------
set lane_width [expr {[$core dx] / 8.0}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set halo_x [expr {round([lindex $::env(MACRO_ROWS_HALO_X) 0] * 1000)}]
set halo_y [expr {round([lindex $::env(MACRO_ROWS_HALO_Y) 0] * 1000)}]

set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  regexp {lane[^0-9]*([0-9]+)} [$inst getName] -> lane
  dict set tables $lane $inst
}
figure table_count "[dict size $tables] in lanes [lsort -integer [dict keys $tables]]" "8, lanes 0 to 7" \
  [expr {[lsort -integer [dict keys $tables]] eq {0 1 2 3 4 5 6 7}}]

dict for {lane inst} $tables {
  set box [$inst getBBox]
  set ideal [expr {[$core xMin] + (2 * ($lane / 2) + 1) * $lane_width}]
  set orientation [$inst getOrient]
  if {$lane % 2 == 0} {
    set wanted R0
    set edge [$box xMax]
  } else {
    set wanted MY
    set edge [$box xMin]
  }
  set on_site [expr {($edge - [$core xMin]) % round($site_width * 1000) == 0}]
  set on_track [expr {[$box yMin] % round($m4_pitch * 1000) == 0}]
  figure "table_$lane" \
    "$orientation at ([um [$box xMin]], [um [$box yMin]])" \
    "$wanted, boundary edge [um $ideal]" \
    [expr {$orientation eq $wanted && abs($edge - $ideal) <= $site_width * 1000 / 2.0
           && abs(([$box yMin] + [$box yMax]) / 2.0 - $core_middle) <= $m4_pitch * 1000
           && $on_site && $on_track
           && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
}

# Back-to-back pairs share one edge
for {set pair 0} {$pair < 4} {incr pair} {
  if {![dict exists $tables [expr {2 * $pair}]] || ![dict exists $tables [expr {2 * $pair + 1}]]} continue
  set west [[dict get $tables [expr {2 * $pair}]] getBBox]
  set east [[dict get $tables [expr {2 * $pair + 1}]] getBBox]
  figure "table_pair_$pair" "[um [$west xMax]] / [um [$east xMin]] um" "abutting" \
    [expr {[$west xMax] == [$east xMin] && [$west yMin] == [$east yMin]}]
}

# Keep-outs: no row inside a table or its halo, and the strip in front of the
# pins held under its density limit. The strip blockage exists from the
# floorplan to global placement, and the density is measured in either case.
# Cells are only counted once they sit on rows, because global placement
# leaves some overlap everywhere. Only logic cells count, so that the check
# also reads a routed database, such as the ECO's.
set strip_width   4320
set strip_density 40.0

set site_height [expr {round($row_height * 1000)}]
set legalized 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {([lindex [$inst getLocation] 1] - [$core yMin]) % $site_height != 0} {
    set legalized 0
    break
  }
}

set strip_blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= $strip_density} {
    incr strip_blockages
  }
}

dict for {lane inst} $tables {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set y1 [expr {[$box yMax] + $halo_y}]
  if {$lane % 2 == 0} {
    set strip [list [expr {$x0 - $strip_width}] $x0]
  } else {
    set strip [list $x1 [expr {$x1 + $strip_width}]]
  }

  set rows_inside 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
      incr rows_inside
    }
  }

  set cells_inside 0
  set strip_cells 0.0
  foreach other [$block getInsts] {
    set master [$other getMaster]
    if {[$master isBlock]} continue
    # Tap, fill and decap cells are not logic: on a routed database they
    # fill every free site of the strip.
    if {[regexp {^(FILLER|DECAP|TAP)} [$master getName]]} continue
    set obox [$other getBBox]
    set cx [expr {([$obox xMin] + [$obox xMax]) / 2}]
    set cy [expr {([$obox yMin] + [$obox yMax]) / 2}]
    if {$cy <= $y0 || $cy >= $y1} continue
    if {$cx > $x0 && $cx < $x1} {
      incr cells_inside
    } elseif {$cx > [lindex $strip 0] && $cx < [lindex $strip 1]} {
      set strip_cells [expr {$strip_cells + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set strip_use [expr {100.0 * $strip_cells / ($strip_width * double($y1 - $y0))}]
  set cells_note [expr {$legalized ? "$cells_inside cells" : "cells not judged before legalization"}]
  figure "keepout_$lane" [format "%d rows, %s, strip %.0f %% used" $rows_inside $cells_note $strip_use] \
    "no row or cell in halo, strip <= [format %.0f $strip_density] %" \
    [expr {$rows_inside == 0 && (!$legalized || $cells_inside == 0) && $strip_use <= $strip_density}]
}
figure strip_blockages "$strip_blockages" "8 until global placement, then 0" \
  [expr {$strip_blockages == 8 || $strip_blockages == 0}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set die_width [$die dx]
set centre [expr {$die_width / 2.0}]

proc pin_rule {name} {
  switch -glob -- $name {
    adc_count* - adc_dither* - clk { return {north M5} }
    tx_out*                        { return {north M7} }
    tx_in*                         { return {south M7} }
    default                        { return {south M5} }
  }
}

set wrong_side {}
set wrong_place {}
set tx_x {}
set layer_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set bpin [lindex [$bterm getBPins] 0]
  set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
  lassign [pin_rule $name] edge wanted_layer
  set on_edge [expr {$edge eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
  if {!$on_edge || $layer ne $wanted_layer || [$bpin getPlacementStatus] eq "NONE"} {
    lappend wrong_side $name
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  dict lappend layer_pins "$edge $layer" $x

  set bit 0
  regexp {\[([0-9]+)\]} $name -> bit
  set column -1
  switch -glob -- $name {
    adc_count*  { set column [expr {$bit / 14}] }
    adc_dither* { set column $bit }
    dout_data*  { set column [expr {$bit / 16}] }
  }
  if {$column >= 0} {
    set left [expr {[$core xMin] + $column * $lane_width}]
    if {$x < $left || $x > $left + $lane_width} {
      lappend wrong_place $name
    }
  } elseif {[regexp {^(tx_in|tx_out)\[} $name -> bus_name]} {
    dict set tx_x $bus_name $bit $x
    if {$x < $die_width / 3.0 || $x > 2.0 * $die_width / 3.0} {
      lappend wrong_place $name
    }
  } elseif {$name eq "clk"} {
    if {abs($x - $centre) > 1000} {
      lappend wrong_place $name
    }
  } elseif {[string match scan_* $name]} {
    if {$x >= $centre || $x < $centre - $lane_width} {
      lappend wrong_place $name
    }
  } elseif {abs($x - $centre) > $lane_width / 2.0} {
    lappend wrong_place $name
  }
}
figure pin_edges_layers "[llength $wrong_side] off edge or layer [lrange $wrong_side 0 3]" "every pin on its edge and layer" \
  [expr {[llength $wrong_side] == 0}]
figure pin_regions "[llength $wrong_place] outside region [lrange $wrong_place 0 3]" "lane columns, centre, middle third" \
  [expr {[llength $wrong_place] == 0}]

# Transmit bits straight through, ascending west to east
set tx_misaligned 0
set tx_disorder 0
set previous -1
for {set bit 0} {$bit < 256} {incr bit} {
  if {![dict exists $tx_x tx_in $bit] || ![dict exists $tx_x tx_out $bit]} {
    incr tx_misaligned
    continue
  }
  set x [dict get $tx_x tx_in $bit]
  if {$x != [dict get $tx_x tx_out $bit]} {
    incr tx_misaligned
  }
  if {$x <= $previous} {
    incr tx_disorder
  }
  set previous $x
}
figure tx_alignment "$tx_misaligned misaligned, $tx_disorder out of order" "bit i at one x, ascending" \
  [expr {$tx_misaligned == 0 && $tx_disorder == 0}]

# Track pitch and spacing on each edge and layer
set crowded 0
set off_track 0
dict for {key positions} $layer_pins {
  set layer [$tech findLayer [lindex $key 1]]
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] origin count step
  set positions [lsort -real $positions]
  set previous ""
  foreach x $positions {
    if {(round($x) - $origin) % $step != 0} {
      incr off_track
    }
    if {$previous ne "" && $x - $previous < 2 * $step} {
      incr crowded
    }
    set previous $x
  }
}
figure pin_tracks "$off_track off track, $crowded closer than 2 tracks" "on track, 2 tracks apart" \
  [expr {$off_track == 0 && $crowded == 0}]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
figure max_routing_layer "$::env(MAX_ROUTING_LAYER)" "M7" [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}]
figure min_routing_layer "$::env(MIN_ROUTING_LAYER)" "M1 or M2" [expr {$::env(MIN_ROUTING_LAYER) in {M1 M2}}]

set special_signals 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getSWires]] > 0} {
    incr special_signals
  }
}
figure signal_special_wires "$special_signals signal nets" "none, M8 and M9 for supply only" \
  [expr {$special_signals == 0}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  figure "grid_$net_name" "straps [lsort [dict keys $layers]], pins [lsort [dict keys $pin_layers]]" \
    "M8 and M9 straps, pins on M9" \
    [expr {[dict exists $layers M8] && [dict exists $layers M9] && [dict keys $pin_layers] eq {M9}}]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$misses > 0} {
  puts "check_floorplan: $misses targets missed"
  exit 1
}
puts "check_floorplan: all targets met"
