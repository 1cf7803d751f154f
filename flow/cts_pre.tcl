# ============================================================================
# cts_pre.tcl : scan port buffers, table clocks off the tree
# ============================================================================

# ----------------------------------------------------------------------------
# Scan port buffers and trees
# ----------------------------------------------------------------------------
# scan_en and scan_mode are held by case analysis, and the chains were
# stitched after the port buffers went in, so the placement repair left
# these pins without a buffer and scan_en drove every scan flop from its
# pin. The case analysis is lifted while they are buffered, and the SDC
# read in cts_post.tcl sets it again.
unset_case_analysis [get_ports {scan_en scan_mode}]

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]]} continue
  set net [$bterm getNet]
  set bare {}
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend bare $iterm
    }
  }
  if {![llength $bare]} continue

  # The buffer goes in at the pin, and the legalizer moves it onto a site.
  set name   [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set inner  [odb::dbNet_create $block ${name}_inner]
  set box    [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  foreach iterm $bare {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
}
global_connect
estimate_parasitics -placement
repair_design
detailed_placement

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M4 to M7, mostly on M5 and M6, so M5 is the better estimate.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Disconnect table clock pins
# ----------------------------------------------------------------------------
# The tree builder would give the 16 table clock pins a macro tree of their
# own, balanced apart from the lane registers. They are taken off the clock
# net here and hung on the register tree by cts_post.tcl, at a point that
# runs ahead of the registers.
set ::table_clock_pins {}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  foreach pin_name {rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts_pre: [$inst getName]/$pin_name is not connected"
    }
    lappend ::table_clock_pins [list [$inst getName] $pin_name [$net getName]]
    $iterm disconnect
  }
}

if {[llength $::table_clock_pins] != 16} {
  error "cts_pre: found [llength $::table_clock_pins] table clock pins, expected 16"
}
puts "cts_pre: [llength $::table_clock_pins] table clock pins taken off the tree"
