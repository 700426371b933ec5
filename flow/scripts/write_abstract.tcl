# One corner a session: with several loaded, write_timing_model gives every
# view the slow corner's clock to output.
set corner $::env(ABSTRACT_CORNER)
set out_dir $::env(ABSTRACT_DIR)
set design $::env(DESIGN_NAME)

source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set odb 3_place.odb
if {[info exists ::env(ABSTRACT_ODB)]} {
  set odb $::env(ABSTRACT_ODB)
}
read_db $::env(RESULTS_DIR)/$odb

# Past the clock tree, the views carry the tree's insertion delay, and the
# port budgets count from its mean arrival.
set stage [string index $odb 0]
if {$stage >= 4} {
  set ::clock_tree_built 1
}

source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/[file rootname $odb].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The views come from an SDC without set_driving_cell, because
# write_timing_model would count the port's driver into every arc. It is
# read after the parasitics, since at_mean_arrival picks its reference
# register from the clock arrivals at that time.
read_sdc $::env(ABSTRACT_SDC)
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name ${design}_${corner} $out_dir/${design}_${corner}.lib

# The view carries the kit's slew limit for its pins (LDPC_VIEW_MAX_TRANSITION,
# in ps), which write_timing_model leaves out. Without it nothing at the level
# above limits the slew into the partition, and hundreds of engine input
# pins can exceed 320 ps at the slow corner unseen by repair and sign-off.
if {[info exists ::env(LDPC_VIEW_MAX_TRANSITION)]} {
  set lib_file $out_dir/${design}_${corner}.lib
  set handle [open $lib_file r]
  set text [read $handle]
  close $handle
  if {![regsub {(library \([^)]*\) \{\n)} $text \
      "\\1  default_max_transition : $::env(LDPC_VIEW_MAX_TRANSITION);\n" text]} {
    utl::error FLW 960 "no library group in $lib_file"
  }
  set handle [open $lib_file w]
  puts -nonewline $handle $text
  close $handle
  utl::info FLW 961 "$lib_file: default_max_transition $::env(LDPC_VIEW_MAX_TRANSITION)"
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/${design}.lef
}
