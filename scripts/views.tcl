# ============================================================================
# views.tcl : hand-off views from the final database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

set results   [file normalize $::env(RESULTS_DIR)]
set views_dir [file normalize $::env(VIEWS_DIR)]
set design    $::env(DESIGN_NAME)
set step      $::env(VIEWS_STEP)
set corner    $::env(VIEWS_CORNER)

set odb_file $results/6_final.odb
if {![file exists $odb_file]} {
  error "views: missing $odb_file"
}
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------
# A session holds one corner only. With two loaded, the fast model gets the
# slow clock-to-output and hides hold misses at the next level.
set library_key "[string toupper $corner]_LIB_FILES"
if {![info exists ::env($library_key)]} {
  error "views: no $library_key for corner $corner"
}
foreach library $::env($library_key) {
  read_liberty $library
}
read_db $odb_file
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so both corners carry the same
# resistance and capacitance.
set spef_file $views_dir/${design}_${corner}.spef
if {$step eq "liberty"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  file delete -force $design.totCap
}
if {![file exists $spef_file]} {
  error "views: missing $spef_file, write the $corner Liberty first"
}
read_spef $spef_file

switch $step {
  liberty {
    # ------------------------------------------------------------------------
    # Timing model
    # ------------------------------------------------------------------------
    # The model must not count the clock ports' driving cell into every arc,
    # so set_driving_cell skips clk and cfg_clk while the SDC is read.
    rename ::sta::set_driving_cell ::sta::views_set_driving_cell
    proc ::sta::set_driving_cell {args} {
      set ports {}
      foreach port [lindex $args end] {
        if {[get_full_name $port] ni {clk cfg_clk}} {
          lappend ports $port
        }
      }
      if {[llength $ports]} {
        ::sta::views_set_driving_cell {*}[lrange $args 0 end-1] $ports
      }
    }
    read_sdc $::env(FUNC_SDC_FILE)
    rename ::sta::set_driving_cell {}
    rename ::sta::views_set_driving_cell ::sta::set_driving_cell

    write_timing_model -library_name ${design}_${corner} -cell_name $design \
      $views_dir/${design}_${corner}.lib

    # ------------------------------------------------------------------------
    # Abstract and netlist
    # ------------------------------------------------------------------------
    if {$corner eq "slow"} {
      write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
      write_verilog -remove_cells [find_physical_only_masters] $views_dir/$design.v
    }
  }
  sdc {
    # ------------------------------------------------------------------------
    # Constraints by mode
    # ------------------------------------------------------------------------
    # Written from a session with the tree and parasitics, so that every
    # port budget names its reference register.
    set mode $::env(VIEWS_MODE)
    read_sdc [file join [file dirname $::env(FUNC_SDC_FILE)] $mode.sdc]
    write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
  }
  default {
    error "views: unknown step $step"
  }
}
puts "views: $step $corner done"
