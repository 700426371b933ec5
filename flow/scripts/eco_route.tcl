# ECO on a routed level that adds and resizes cells, one corner a session:
# ECO_KIND = setup repairs setup and slew at the slow corner, ECO_KIND = hold
# repairs hold at the fast corner (CORNERS names that one corner). Port
# budgets then name the register nearest the mean clock arrival of that
# corner alone, as sign-off does; with both corners loaded, the flow's
# reference register stood 30 ps from sign-off's at SS in run decoder 8.
#
# Reads 6_1_fill.odb and the parasitics in ECO_SPEF (sign-off's extraction of
# the same database), repairs, legalizes the new and resized cells alone,
# routes globally the nets whose pins changed, routes every signal net again
# in detail and writes 6_1_fill.odb, from which the final report and the GDS
# are made once more.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]

if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 980 "eco_route.tcl times one corner a session; CORNERS is '$::env(CORNERS)'"
}
if {$::env(ECO_KIND) ni {setup hold}} {
  utl::error FLW 981 "ECO_KIND is '$::env(ECO_KIND)', not setup or hold"
}
if {![file exists $::env(ECO_SPEF)]} {
  utl::error FLW 982 "no parasitics at $::env(ECO_SPEF)"
}

set ::clock_tree_built 1
read_sdc $::env(LDPC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

proc eco_slack {label} {
  utl::info FLW 983 [format "%s (%s): setup %.1f ps, hold %.1f ps" $label $::env(CORNERS) \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
eco_slack "before the ECO"

# what stands before the repair: each instance's master and placement status,
# and each signal net's pins
set before_master {}
set before_status {}
foreach inst [$block getInsts] {
  dict set before_master [$inst getName] [[$inst getMaster] getName]
  dict set before_status [$inst getName] [$inst getPlacementStatus]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  dict set before_pins [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

if {$::env(ECO_KIND) eq "setup"} {
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
} else {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}

# The new and resized cells are legalized; every other cell is held where it
# stands.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_master $name] || [dict get $before_master $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
utl::info FLW 984 "[llength $changed] new or resized cells"
# A new cell that abuts an old one can take the old cell's last pin access
# (DRT-1231 on the old cell's pin, with the new cell beside it): each new or
# resized cell keeps a site free on either side.
if {[llength $changed] > 0} {
  set_placement_padding -instances [lmap inst $changed {sta::find_instance [$inst getName]}] -left 1 -right 1
}
if {[info exists ::env(DETAIL_PLACEMENT_ARGS)]} {
  detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
} else {
  detailed_placement
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_status $name] && [$inst getPlacementStatus] eq "LOCKED"
      && [dict get $before_status $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# the wires of every net that a changed cell touches, or whose pins changed
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 985 "[dict size $touched] nets to route again, $destroyed of them had wires"

global_route -end_incremental

# The changed nets are routed with every other signal wire taken off and the
# global route kept. Routed on top of the old wires, detailed routing stopped
# with DRT-1231 on pins next to the new cells, and clearing the wires within
# 1 um and 3 um of them did not help (on a copy of engine 9). With no cell
# changed, nothing is routed again.
if {[llength $changed] > 0} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  utl::info FLW 988 "$cleared nets lose their wires and are routed again from the global route"
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_$::env(ECO_KIND)_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1
  set violations [detailed_route_num_drvs]
  utl::info FLW 986 "detailed routing after the ECO: $violations violations"
  if {$violations > 0} {
    utl::error FLW 987 "the ECO's routing left $violations violations ($::env(REPORTS_DIR)/6_0_eco_$::env(ECO_KIND)_drc.rpt)"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

estimate_parasitics -global_routing
eco_slack "after the ECO, on global-route estimates of the new wires"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
