# ============================================================================
# grid.tcl : power grid of a database rebuilt by a pdn script
# ============================================================================

read_db $::env(GRID_INPUT_ODB)
set block [ord::get_db_block]

# Old grid removed
# Signal wires stay where they are, so new straps may overlap them. The
# result serves a drop estimate only.
if {[info exists ::env(GRID_STRIP)] && $::env(GRID_STRIP)} {
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
    }
  }
}

# New grid
source $::env(GRID_PDN_TCL)
pdngen

write_db $::env(GRID_OUTPUT_ODB)
if {[info exists ::env(GRID_OUTPUT_DEF)]} {
  write_def $::env(GRID_OUTPUT_DEF)
}
