# ECO on a finished level without new wires: RVT cells on failing setup paths
# at the slow corner become LVT, then the LVT buffers and gates on each
# failing hold path at the fast corner become their RVT twins. Twins have the
# same footprint and pins. Works on 6_1_fill.odb with
# the final SPEF and writes 6_1_fill.odb again, from which the final report
# and the GDS are made once more.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# parasitics first: at_mean_arrival picks the port budgets' reference
# register from the clock arrivals at the time the SDC is read
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(LDPC_SDC)
set_propagated_clock [all_clocks]

proc slack_line {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    utl::info FLW 960 [format "%s, %s: setup %.1f ps, hold %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

slack_line "before the ECO"

# setup first
# The RVT cells on each failing setup path at the slow corner, the endpoint's
# clock gate included, become their LVT twins. The design's clock gates are
# RVT, whose enable setup is the longest, and the hold pass below leaves
# these cells alone.
# find_timing_paths -slack_max and get_property slack take and give the
# user's unit (ps), so the margins go in as they are. Passed through
# sta::time_ui_sta, they would be seconds read as ps, a margin of 0.
set setup_margin $::env(ECO_SETUP_MARGIN)
set setup_cells {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $setup_margin] {
    set pins [list [get_property $path_end endpoint]]
    foreach point [get_property $path_end points] {
      lappend pins [get_property $point pin]
    }
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL"} continue
      set name [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|AND|OR|NAND|NOR|XOR|XNOR|AO|OA|AOI|OAI|MAJ|HB|ICG)\w*_ASAP7_75t_R$} $name]} continue
      dict set candidates [$inst getName] [string range $name 0 end-1]L
    }
  }
  set changed 0
  dict for {cell twin_name} $candidates {
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} continue
    [$block findInst $cell] swapMaster $twin
    lappend setup_cells $cell
    incr changed
  }
  utl::info FLW 964 "setup pass $pass: $changed cells to LVT"
  if {$changed == 0} break
}

# The flip-flops stay as they are, since their clock to output serves their
# setup paths too.
set margin $::env(ECO_HOLD_MARGIN)
set swapped 0
for {set pass 1} {$pass <= 5} {incr pass} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path_end points] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
      if {$inst eq "NULL"} continue
      set name [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|AND|OR|NAND|NOR|XOR|XNOR|AO|OA|AOI|OAI|MAJ|HB)\w*_ASAP7_75t_L$} $name]} continue
      if {[$inst getName] in $setup_cells} continue
      dict set candidates [$inst getName] [string range $name 0 end-1]R
    }
  }
  if {[dict size $candidates] == 0} break
  set changed 0
  dict for {cell twin_name} $candidates {
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} continue
    [$block findInst $cell] swapMaster $twin
    incr changed
  }
  incr swapped $changed
  utl::info FLW 961 "pass $pass: $changed cells to RVT"
  if {$changed == 0} break
}
utl::info FLW 962 "$swapped cells to RVT in all"

# Hold at the slow corner. A shift path from one gated tree into another can
# run from QN straight into SI with no cell between, and then misses hold
# at SS alone, by less than 1 ps. On such a path the launching flop becomes
# its RVT twin, whose clock to output is longer, where every setup path from
# that flop keeps ECO_FLOP_SETUP_ROOM (ps) at the slow corner; on other
# paths the LVT gates and buffers become RVT as above.
set flop_room $::env(ECO_FLOP_SETUP_ROOM)
set slow_swapped 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -corner slow -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set gates {}
    set points [get_property $path_end points]
    foreach point $points {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
      if {$inst eq "NULL"} continue
      set name [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|AND|OR|NAND|NOR|XOR|XNOR|AO|OA|AOI|OAI|MAJ|HB)\w*_ASAP7_75t_L$} $name]} continue
      if {[$inst getName] in $setup_cells} continue
      dict set gates [$inst getName] [string range $name 0 end-1]R
    }
    if {[dict size $gates] == 0} {
      set launch [get_cells -of_objects [get_property [lindex $points 0] pin]]
      set inst [sta::sta_to_db_inst $launch]
      if {$inst eq "NULL"} continue
      set name [[$inst getMaster] getName]
      if {![regexp {^SDF\w*_ASAP7_75t_L$} $name]} continue
      set setup_paths [find_timing_paths -from $launch -path_delay max -corner slow]
      if {[llength $setup_paths] > 0 && [get_property [lindex $setup_paths 0] slack] < $flop_room} {
        utl::info FLW 965 "[$inst getName] kept: its setup slack at the slow corner is under $::env(ECO_FLOP_SETUP_ROOM) ps"
        continue
      }
      dict set gates [$inst getName] [string range $name 0 end-1]R
    }
    set candidates [dict merge $candidates $gates]
  }
  set changed 0
  dict for {cell twin_name} $candidates {
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} continue
    [$block findInst $cell] swapMaster $twin
    utl::info FLW 966 "$cell to $twin_name for hold at the slow corner"
    incr changed
  }
  incr slow_swapped $changed
  if {$changed == 0} break
}
utl::info FLW 967 "$slow_swapped cells to RVT for hold at the slow corner"

# An instance or net with a bus index inside its name (scan_out[0]_buffer,
# from stitch scripts that named them so) cannot be found again in the SPEF.
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[regexp {\[[0-9]+\]\S} $name] && ![string match {*\\*} $name]} {
    set new_name [string map {[ _ ] {}} $name]
    $object rename $new_name
    utl::info FLW 963 "$name renamed $new_name"
  }
}

slack_line "after the ECO"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
