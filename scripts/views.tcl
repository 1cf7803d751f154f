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
# Libraries by corner
# ----------------------------------------------------------------------------
# A model session holds one corner only. With two loaded, the fast model
# gets the slow clock-to-output and hides hold misses at the next level.
if {[llength $corner] > 1} {
  define_corners {*}$corner
}
foreach name $corner {
  set library_key "[string toupper $name]_LIB_FILES"
  if {![info exists ::env($library_key)]} {
    error "views: no $library_key for corner $name"
  }
  set corner_option [expr {[llength $corner] > 1 ? [list -corner $name] : {}}]
  foreach library $::env($library_key) {
    read_liberty {*}$corner_option $library
  }
}
read_db $odb_file
set ::clock_tree_built 1

switch $step {
  model {
    # ------------------------------------------------------------------------
    # Parasitics
    # ------------------------------------------------------------------------
    # The kit has one set of extraction rules, so both corners carry the same
    # resistance and capacitance.
    set spef_file $views_dir/${design}_${corner}.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef_file
    file delete -force $design.totCap
    read_spef $spef_file

    # ------------------------------------------------------------------------
    # Timing model
    # ------------------------------------------------------------------------
    # write_timing_model adds the delay of a port's driving cell to every arc
    # from that port, so the clock pins would carry a BUFx4 into every
    # clock-to-output and setup figure. The model is made from a copy of the
    # functional SDC without set_driving_cell.
    set source [open $::env(FUNC_SDC_FILE)]
    set lines [split [read $source] "\n"]
    close $source

    set model_sdc $::env(OBJECTS_DIR)/views_func_model.sdc
    set target [open $model_sdc w]
    set dropped 0
    foreach line $lines {
      if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
      }
      puts $target $line
    }
    close $target
    if {$dropped == 0} {
      error "views: no set_driving_cell in $::env(FUNC_SDC_FILE)"
    }
    read_sdc $model_sdc

    set lib_file $views_dir/${design}_${corner}.lib
    write_timing_model -library_name ${design}_${corner} -cell_name $design $lib_file

    # The model lists VDD and VSS as signal inputs. They become supply pins
    # at the library's own voltage, so that a chip netlist need not tie them.
    set source [open $lib_file]
    set text [read $source]
    close $source

    if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
      error "views: no nom_voltage in $lib_file"
    }
    set supplies 0
    foreach {net type} {VDD primary_power VSS primary_ground} {
      set pattern "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
      set supply "pg_pin(\"$net\") {\n      pg_type : $type;\n      voltage_name : $net;\n    }"
      incr supplies [regsub $pattern $text $supply text]
    }
    if {$supplies > 0} {
      regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
    }

    set target [open $lib_file w]
    puts -nonewline $target $text
    close $target
  }
  abstract {
    # ------------------------------------------------------------------------
    # Abstract
    # ------------------------------------------------------------------------
    # The abstract tool covers every occupied layer. Its obstructions keep
    # the routing and cut layers below M9 only:
    # - The block's only M9 shapes are the supply straps, which are its pins,
    #   so the M9 cover is dropped to let the chip grid land on them.
    # - The implant and well layers are occupied or not by whichever cells a
    #   placement happens to use (an SLVT implant only where an SLVT cell was
    #   placed), and the chip routes on none of them. Dropping them makes the
    #   abstract of two releases with the same outline, pins and grid the
    #   same file whatever cells each placed.
    set lef_file $views_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    set source [open $lef_file]
    set lines [split [read $source] "\n"]
    close $source

    set tech [[ord::get_db] getTech]
    set kept {}
    set kept_layers {}
    set dropped_layers {}
    set in_obstruction 0
    set in_dropped_layer 0
    foreach line $lines {
      regexp {^\s*(\S*)\s*(\S*)} $line -> word argument
      set argument [string trimright $argument ";"]
      if {$word eq "OBS"} {
        set in_obstruction 1
      } elseif {$in_obstruction && $word eq "END"} {
        set in_obstruction 0
        set in_dropped_layer 0
      } elseif {$in_obstruction && $word eq "LAYER"} {
        set layer [$tech findLayer $argument]
        if {$layer eq "NULL" || $layer eq ""} {
          error "views: obstruction on layer $argument, which the technology lacks"
        }
        set type [$layer getType]
        set in_dropped_layer [expr {$argument eq "M9" || ($type ne "ROUTING" && $type ne "CUT")}]
        if {$in_dropped_layer} {
          lappend dropped_layers $argument
        } else {
          lappend kept_layers $argument
        }
      }
      if {!$in_dropped_layer} {
        lappend kept $line
      }
    }
    if {[llength $kept_layers] == 0} {
      error "views: no routing or cut layer obstruction in $lef_file"
    }
    puts "views: obstructions kept on [lsort -unique $kept_layers], dropped on [lsort -unique $dropped_layers]"
    set target [open $lef_file w]
    puts -nonewline $target [join $kept "\n"]
    close $target

    # ------------------------------------------------------------------------
    # Netlists
    # ------------------------------------------------------------------------
    write_verilog -remove_cells [find_physical_only_masters] $views_dir/$design.v
    write_verilog -include_pwr_gnd $views_dir/${design}_lvs.v
  }
  sdc {
    # ------------------------------------------------------------------------
    # Constraints by mode
    # ------------------------------------------------------------------------
    # Written from a session with the tree and parasitics at both corners,
    # so that every port budget names the register nearest the mean clock
    # arrival at each of them.
    foreach name $corner {
      set spef_file $views_dir/${design}_$name.spef
      if {![file exists $spef_file]} {
        error "views: missing $spef_file, make the $name model first"
      }
      set corner_option [expr {[llength $corner] > 1 ? [list -corner $name] : {}}]
      read_spef {*}$corner_option $spef_file
    }

    set mode $::env(VIEWS_MODE)
    read_sdc [file join [file dirname $::env(FUNC_SDC_FILE)] $mode.sdc]
    write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
  }
  default {
    error "views: unknown step $step"
  }
}
puts "views: $step [join $corner {, }] done"
