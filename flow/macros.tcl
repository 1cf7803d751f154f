# ============================================================================
# macros.tcl : table macros back to back on the lane boundaries
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core        [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set lane_width  [expr {[$core dx] / double($dbu) / 8.0}]

set site_width  0.054
set m4_pitch    0.048

# ----------------------------------------------------------------------------
# Find the tables and their lanes
# ----------------------------------------------------------------------------
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  if {![regexp {lane[^0-9]*([0-9]+)} [$inst getName] -> lane]} {
    error "macros.tcl: no lane index in [$inst getName]"
  }
  if {[dict exists $tables $lane]} {
    error "macros.tcl: lane $lane has two tables"
  }
  dict set tables $lane $inst
}
if {[lsort -integer [dict keys $tables]] ne {0 1 2 3 4 5 6 7}} {
  error "macros.tcl: expected tables in lanes 0 to 7, found [dict keys $tables]"
}

# ----------------------------------------------------------------------------
# Place in pairs at mid-height
# ----------------------------------------------------------------------------
# The macro origin is kept on a multiple of the M4 pitch, so that its M4 pins
# land on the routing tracks.
set master       [[dict get $tables 0] getMaster]
set table_width  [expr {[$master getWidth] / double($dbu)}]
set table_height [expr {[$master getHeight] / double($dbu)}]
set table_y      [expr {$core_bottom + $core_height / 2.0 - $table_height / 2.0}]
set table_y      [expr {round($table_y / $m4_pitch) * $m4_pitch}]

dict for {lane inst} $tables {
  set boundary [expr {$core_left + (2 * ($lane / 2) + 1) * $lane_width}]
  set boundary [expr {$core_left + round(($boundary - $core_left) / $site_width) * $site_width}]
  if {$lane % 2 == 0} {
    set x [expr {$boundary - $table_width}]
    set orientation R0
  } else {
    set x $boundary
    set orientation MY
  }
  place_macro -macro_name [$inst getName] -location [list $x $table_y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# The halo is also given as a hard blockage, because the tapcell step only
# cuts the rows and global placement sees the macro alone.
#
# Each table has 144 inputs on its pin edge, and hold repair later adds about
# five buffers to each (about 53 um2 of BUFx2). A strip in front of the pins
# is held to 40% logic density until legalization, to leave those buffers
# room beside the pins.
set strip_width   4.32
set strip_density 40
lassign $::env(MACRO_ROWS_HALO_X) halo_x
lassign $::env(MACRO_ROWS_HALO_Y) halo_y

dict for {lane inst} $tables {
  set box    [$inst getBBox]
  set left   [expr {[$box xMin] / double($dbu)}]
  set right  [expr {[$box xMax] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu) - $halo_y}]
  set top    [expr {[$box yMax] / double($dbu) + $halo_y}]
  create_blockage -region [list [expr {$left - $halo_x}] $bottom [expr {$right + $halo_x}] $top]

  if {$lane % 2 == 0} {
    set strip [list [expr {$left - $halo_x - $strip_width}] $bottom [expr {$left - $halo_x}] $top]
  } else {
    set strip [list [expr {$right + $halo_x}] $bottom [expr {$right + $halo_x + $strip_width}] $top]
  }
  create_blockage -region $strip -max_density $strip_density
}
