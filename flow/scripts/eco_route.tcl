# ECO on a routed level that adds, resizes, moves or rewires cells, one
# corner a session (CORNERS names that one corner), on sign-off's extraction
# of the database that it starts from (ECO_SPEF):
#   setup  repairs setup and slew at the slow corner (repair_design, repair_timing),
#          after sizes timed on the extraction where ECO_SETUP_SIZE_MOVES is set
#   hold   repairs hold at the fast corner (repair_timing -hold)
#   slew   repairs input pins over ECO_SLEW_TARGET (ps) at the slow corner:
#          a strip net's spine cell moves into its corridor's mouth, and
#          repair_design takes the other nets (flow/scripts/eco_procs.tcl)
#   clock  moves register clock pins over ECO_CLOCK_SLEW_TARGET (ps) at the
#          typical corner to a nearer sibling leaf, and splits a leaf whose
#          slow pins have none (flow/scripts/eco_procs.tcl)
# Port budgets then name the register nearest the mean clock arrival of that
# corner alone, as sign-off does. With both corners loaded, the flow's
# reference register can stand some 30 ps from sign-off's at SS.
#
# Reads 6_1_fill.odb, repairs, legalizes the new, resized and moved cells
# alone, routes again, globally and in detail, only the nets whose pins or
# cells changed (and those that an earlier round left without wires), and
# writes 6_1_fill.odb, from which the final report and the GDS are made once
# more. With ECO_DETAIL_ROUTE = 0 it stops after global routing and leaves
# the fillers out, for a next round. With nothing to repair, nothing
# changes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]

if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 980 "eco_route.tcl times one corner a session; CORNERS is '$::env(CORNERS)'"
}
if {$::env(ECO_KIND) ni {setup hold slew clock}} {
  utl::error FLW 981 "ECO_KIND is '$::env(ECO_KIND)', not setup, hold, slew or clock"
}
source $::env(PROJECT_DIR)/flow/scripts/eco_procs.tcl
if {[info exists ::env(DECODER_PORT_STRIP)]} {
  source $::env(PROJECT_DIR)/flow/scripts/strip_procs.tcl
}
if {![file exists $::env(ECO_SPEF)]} {
  utl::error FLW 982 "no parasitics at $::env(ECO_SPEF)"
}

# The SDC is read after the parasitics, so that the reference registers of
# the port budgets come from the extracted clock arrivals. Read before them,
# the budgets come from estimated arrivals, and the hold round can pass a
# port path (sr_data into u_framer.port_data) over its margin that then
# misses on the extraction.
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LDPC_SDC)
set_propagated_clock [all_clocks]

proc eco_slack {label} {
  utl::info FLW 983 [format "%s (%s): setup %.1f ps, hold %.1f ps" $label $::env(CORNERS) \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
eco_slack "before the ECO"

# what stands before the repair: each instance's master and placement status,
# and each signal net's pins
set before_master {}
set before_status {}
set before_location {}
foreach inst [$block getInsts] {
  dict set before_master [$inst getName] [[$inst getMaster] getName]
  dict set before_status [$inst getName] [$inst getPlacementStatus]
  dict set before_location [$inst getName] [$inst getLocation]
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

switch $::env(ECO_KIND) {
  setup {
    # sizes timed on the extraction first, where ECO_SETUP_SIZE_MOVES is set
    # (the top's round: flow/scripts/eco_procs.tcl)
    if {[info exists ::env(ECO_SETUP_SIZE_MOVES)]} {
      ldpc_eco_setup_sizes $::env(ECO_SETUP_MARGIN) $::env(ECO_SETUP_SIZE_MOVES)
    }
    repair_design
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
  }
  hold {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  }
  slew {
    set target $::env(ECO_SLEW_TARGET)
    set violations [ldpc_eco_slew_violations $target]
    utl::info FLW 996 [format "%d input pins over %s ps at %s" [llength $violations] $target $::env(CORNERS)]
    foreach row [lrange $violations 0 19] {
      utl::info FLW 997 [format "  %.1f ps  %s  (net %s)" {*}$row]
    }
    # The top's strip nets (DECODER_PORT_STRIP) have their own repair, and
    # stay out of repair_design, which would buffer them in the corridor,
    # where no row is.
    set held {}
    if {[info exists ::env(DECODER_PORT_STRIP)]} {
      ldpc_eco_move_strip_ends $violations
      lassign [ldpc_strip_rows] strip_y0 spine_row_y
      foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        foreach iterm [$net getITerms] {
          if {[lindex [[$iterm getInst] getLocation] 1] >= $strip_y0} {
            $net setDoNotTouch 1
            lappend held $net
            break
          }
        }
      }
    }
    # repair_design repairs to the library's limit less the margin, in
    # percent; it runs only when a pin off the strip nets is over the target
    set others 0
    foreach row $violations {
      set net [$block findNet [lindex $row 2]]
      if {$net ne "NULL" && ![$net isDoNotTouch]} { incr others }
    }
    if {$others > 0} {
      set limit $::env(ECO_SLEW_LIMIT)
      repair_design -slew_margin [expr {100.0 * ($limit - $target) / $limit}]
    }
    foreach net $held {
      $net setDoNotTouch 0
    }
  }
  clock {
    ldpc_eco_clock_sinks $::env(ECO_CLOCK_SLEW_TARGET) $::env(ECO_CLOCK_MIN_GAIN)
    ldpc_eco_clock_split
  }
}

# The new, resized and moved cells are legalized; every other cell is held
# where it stands.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_master $name] || [dict get $before_master $name] ne [[$inst getMaster] getName]
      || [dict get $before_location $name] ne [$inst getLocation]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
utl::info FLW 984 "[llength $changed] new, resized or moved cells"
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
# nets that an earlier round of the same ECO left without wires
# (ECO_DETAIL_ROUTE = 0) are routed in detail with this round's
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] $net
    incr unrouted
  }
}
if {$unrouted > 0} {
  utl::info FLW 906 "$unrouted nets without wires from an earlier round"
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

# Nets that ran on the upper layers (the strip nets, typed CLOCK for global
# routing by flow/scripts/strip_layers.tcl) go there again.
set retyped {}
if {[info exists ::env(DECODER_PORT_STRIP)]} {
  lassign [ldpc_strip_rows] strip_y0 spine_row_y
  dict for {name net} $touched {
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      if {[lindex [[$iterm getInst] getLocation] 1] >= $strip_y0} {
        $net setSigType CLOCK
        lappend retyped $net
        break
      }
    }
  }
  utl::info FLW 998 "[llength $retyped] of the nets to route again go on the clock layer range"
}
global_route -end_incremental
foreach net $retyped {
  $net setSigType SIGNAL
}

# Detailed routing takes the nets without wires and leaves the others as
# they are. With ECO_DETAIL_ROUTE = 0 the round stops after global routing,
# and the next round routes its nets in detail with its own: each detailed
# route of the top takes the better part of an hour, however few the nets.
# It can stop with DRT-1231 (a pin without access point) on a net that was
# not touched (such as the SE pin of a register of u_apb_regs); that net
# then loses its wires too, and routing starts again,
# up to ECO_ROUTE_ATTEMPTS times. Violations left after it are repaired in
# sessions of their own (flow/scripts/eco_route_repair.tcl), which then fill
# and write 6_1_fill.odb; this session does so only when none is left.
set detail_route [expr {![info exists ::env(ECO_DETAIL_ROUTE)] || $::env(ECO_DETAIL_ROUTE)}]
file delete $::env(RESULTS_DIR)/6_0_eco_$::env(ECO_KIND)_route.open

set clean 1
if {[dict size $touched] > 0 && $detail_route} {
  set attempts [expr {[info exists ::env(ECO_ROUTE_ATTEMPTS)] ? $::env(ECO_ROUTE_ATTEMPTS) : 6}]
  set drc_report $::env(REPORTS_DIR)/6_0_eco_$::env(ECO_KIND)_drc.rpt
  ldpc_eco_detailed_route $block $attempts $drc_report
  set clean [ldpc_eco_route_pass 0]
}

if {$clean} {
  if {$detail_route} {
    filler_placement $::env(FILL_CELLS)
  }
  global_connect
  check_placement
  if {[dict size $touched] > 0} {
    estimate_parasitics -global_routing
    eco_slack "after the ECO, on global-route estimates of every wire"
  } else {
    eco_slack "after the ECO, nothing changed"
  }
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
