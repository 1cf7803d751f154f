# ============================================================================
# load_corner.tcl : one mode at one corner of a routed database
# ============================================================================

# Only one corner is loaded, because with several a generated or
# port-referenced clock mixes their latencies.

set repo   [file normalize [file join [file dirname [info script]] .. ..]]
set mode   $::env(STEP1_MODE)
set corner $::env(STEP1_CORNER)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The same files as the flow's WC, TC and BC lists, for every threshold
# flavour. The table macro has only its typical view, loaded at each corner.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
suppress_message STA 1212
foreach flavour {L R SL} {
  foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                 OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib
                 SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour $corner]
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib

# ----------------------------------------------------------------------------
# Database, parasitics, constraints
# ----------------------------------------------------------------------------
read_db $::env(STEP1_ODB)

# The parasitics go in ahead of the SDC, whose port delays count from the
# mean clock arrival with the wires loaded.
read_spef $::env(STEP1_SPEF)

set ::clock_tree_built 1
read_sdc $repo/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# The lane gates pass no clock edge with SE held at 1
if {$mode eq "shift"} {
  source $repo/flow/scan_port_hold.tcl
  shift_clock_gates_open
}

set clock_period [get_property [get_clocks clk] period]
puts [format "load_corner: %s %s, clk period %.2f ps, %s" $mode $corner $clock_period $::env(STEP1_ODB)]
