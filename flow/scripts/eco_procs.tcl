# Procedures of the routed ECO's slew and clock rounds
# (flow/scripts/eco_route.tcl), on sign-off's extraction of one corner.

# The gaps between neighbouring partitions of the row nearest the north
# edge, as {x0 x1} in DBU, west to east. The top's strip nets run down these
# corridors from the port strip to the spine.
proc ldpc_eco_north_corridors {} {
  set block [ord::get_db_block]
  set top ""
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$top eq "" || [$box yMax] > $top} { set top [$box yMax] }
    lappend boxes [list [$box xMin] [$box xMax] [$box yMax]]
  }
  set row {}
  foreach box $boxes {
    if {[lindex $box 2] == $top} { lappend row $box }
  }
  set row [lsort -integer -index 0 $row]
  set corridors {}
  for {set i 0} {$i + 1 < [llength $row]} {incr i} {
    lappend corridors [list [lindex $row $i 1] [lindex $row [expr {$i + 1}] 0]]
  }
  return $corridors
}

# Input pins of standard cells whose slew at the loaded corner exceeds
# target (ps; get_property gives the library's unit), worst first, as
# {slew pin_name net_name}.
proc ldpc_eco_slew_violations {target} {
  set rows {}
  foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    if {$slew > $target} {
      lappend rows [list $slew [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
    }
  }
  return [lsort -real -decreasing -index 0 $rows]
}

# Slew round, strip nets: a net from a cell in the port strip to one cell in
# the spine runs down the corridor nearest its strip cell and then along the
# spine to that cell. The spine cell stands under its pin, up to 30 um from
# the corridor. The wire dominates the slew of such a net, so a stronger
# driver barely helps (BUFx24 for BUFx12f gains under 10 ps). The spine cell
# of each such net over the target moves along its row into the corridor's
# mouth, which takes that stretch out of the wire. Returns the moved cells.
proc ldpc_eco_move_strip_ends {violations} {
  set block [ord::get_db_block]
  set strip_y0 [lindex [ldpc_strip_rows] 0]
  set corridors [ldpc_eco_north_corridors]
  if {[llength $corridors] == 0} {
    utl::error FLW 990 "no corridor between the partitions of the north row"
  }
  set moved {}
  set done {}
  foreach row $violations {
    lassign $row slew pin_name net_name
    if {[dict exists $done $net_name]} continue
    dict set done $net_name 1
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set strip_cells {}
    set spine_cells {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[lindex [$inst getLocation] 1] >= $strip_y0} {
        lappend strip_cells $inst
      } else {
        lappend spine_cells $inst
      }
    }
    if {[llength $strip_cells] != 1 || [llength $spine_cells] != 1} {
      utl::info FLW 991 [format "%s (%.1f ps at %s) is no net from one strip cell to one spine cell; not moved" \
        $net_name $slew $pin_name]
      continue
    }
    set strip_inst [lindex $strip_cells 0]
    set spine_inst [lindex $spine_cells 0]
    set strip_box [$strip_inst getBBox]
    set strip_x [expr {([$strip_box xMin] + [$strip_box xMax]) / 2}]
    set best ""
    foreach corridor $corridors {
      lassign $corridor x0 x1
      set distance [expr {abs(($x0 + $x1) / 2 - $strip_x)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x0 $x1]
      }
    }
    lassign $best distance x0 x1
    lassign [$spine_inst getLocation] x y
    set width [[$spine_inst getMaster] getWidth]
    set new_x [expr {min(max($x, $x0), $x1 - $width)}]
    if {$new_x == $x} continue
    $spine_inst setLocation $new_x $y
    lappend moved $spine_inst
    utl::info FLW 992 [format "%s (%.1f ps at %s): %s moves %.2f um into the corridor mouth at x %.2f to %.2f um" \
      $net_name $slew $pin_name [$spine_inst getName] [expr {abs($new_x - $x) / 1000.0}] \
      [expr {$x0 / 1000.0}] [expr {$x1 / 1000.0}]]
  }
  return $moved
}

# Clock round: a register clock pin over the target (ps) at the loaded corner
# moves to the sibling leaf, a buffer on the same parent net as its own
# driver, whose output stands nearest it, when that one is at least
# min_gain (um) nearer than its own driver. A gated leaf can drive
# registers tens of um away while a sibling (a clkbuf_split_* copy) stands
# beside them. Returns the number of clock pins moved.
proc ldpc_eco_clock_sinks {target min_gain} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gain [expr {round($min_gain * $dbu)}]
  set moves {}
  set ::ldpc_eco_clock_unmoved [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $target} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      utl::info FLW 993 [format "%s (%.1f ps): its clock net %s has no buffer as driver; not moved" \
        [get_full_name $pin] $slew [$net getName]]
      continue
    }
    set parent [[$driver findITerm A] getNet]
    lassign [$inst getLocation] sink_x sink_y
    set own [ldpc_eco_distance $driver $sink_x $sink_y]
    set best ""
    foreach sibling_iterm [$parent getITerms] {
      set sibling [$sibling_iterm getInst]
      if {$sibling eq $driver || [$sibling_iterm isOutputSignal]} continue
      if {![string match BUF* [[$sibling getMaster] getName]]} continue
      set distance [ldpc_eco_distance $sibling $sink_x $sink_y]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $sibling]
      }
    }
    if {$best eq "" || [lindex $best 0] > $own - $gain} {
      utl::info FLW 994 [format "%s (%.1f ps): no sibling leaf of %s stands %.1f um nearer; not moved" \
        [get_full_name $pin] $slew [$driver getName] $min_gain]
      dict lappend ::ldpc_eco_clock_unmoved [$driver getName] $iterm
      continue
    }
    lappend moves [list $iterm [lindex $best 1] $slew $own [lindex $best 0]]
  }
  foreach move $moves {
    lassign $move iterm sibling slew own distance
    set new_net [[$sibling findITerm Y] getNet]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $new_net
    utl::info FLW 995 [format "%s/%s (%.1f ps): from %s (%.1f um) to %s (%.1f um)" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew [$old_net getName] \
      [expr {$own / double($dbu)}] [$new_net getName] [expr {$distance / double($dbu)}]]
  }
  return [llength $moves]
}

# Clock round, after ldpc_eco_clock_sinks: a leaf buffer whose register
# clock pins stay over the target with no sibling nearer is split. A copy of
# it (same cell) on its parent net stands at the centroid of those pins, and
# takes every register of the leaf that stands nearer the centroid than the
# leaf itself, the slow pins among them; when that would be all of them, the
# half nearer the leaf stays. More than 20 such registers go to two copies,
# the west and the east half, each at its half's centroid. The copy stands
# at the leaf's level, so the moved registers keep their insertion delay to
# within the wires that change. The split is needed because the tree
# builder's post-step can move a group of registers (u_dispatcher.bus_row)
# onto one gated leaf of u_dispatcher.row_clk far from them, with no
# sibling leaf nearer. Returns the number of copies.
source $::env(PROJECT_DIR)/flow/scripts/clock_procs.tcl
proc ldpc_eco_clock_split {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set copies 0
  dict for {driver_name slow} $::ldpc_eco_clock_unmoved {
    set driver [$block findInst $driver_name]
    set leaf_net [[$driver findITerm Y] getNet]
    set parent [[$driver findITerm A] getNet]
    lassign [ldpc_centroid [lmap iterm $slow {ldpc_eco_centre [$iterm getInst]}] 0 1] cx cy
    set sinks {}
    set taken {}
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
      lassign [ldpc_eco_centre [$iterm getInst]] x y
      set own [ldpc_eco_distance $driver $x $y]
      lappend sinks [list $iterm $own $x $y]
      if {$iterm in $slow || abs($x - $cx) + abs($y - $cy) < $own} {
        lappend taken [list $iterm $own $x $y]
      }
    }
    if {[llength $taken] == [llength $sinks]} {
      set taken [lrange [lsort -real -decreasing -index 1 $taken] 0 [expr {[llength $taken] / 2 - 1}]]
    }
    if {[llength $taken] == 0} continue
    # more than 20 registers go to two copies, the west and the east half
    set groups [list $taken]
    if {[llength $taken] > 20} {
      set by_x [lsort -integer -index 2 $taken]
      set half [expr {[llength $by_x] / 2}]
      set groups [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]]
    }
    foreach group $groups {
      lassign [ldpc_centroid $group 2 3] gx gy
      while {[$block findInst clkbuf_eco_split_$copies] ne "NULL" || [$block findNet clknet_eco_split_$copies] ne "NULL"} {
        incr copies
      }
      set name clkbuf_eco_split_$copies
      set net [ldpc_copy_buffer $driver $parent $name clknet_eco_split_$copies \
        [expr {$gx - [[$driver getMaster] getWidth] / 2}] $gy]
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $net
      }
      utl::info FLW 915 [format "%s (%s, %d registers, %d of them slow): %d registers to its copy %s at (%.1f, %.1f) um" \
        $driver_name [[$driver getMaster] getName] [llength $sinks] [llength $slow] [llength $group] $name \
        [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}]]
      incr copies
    }
  }
  utl::info FLW 916 "[dict size $::ldpc_eco_clock_unmoved] leaf buffers split into $copies copies"
  return $copies
}

# a cell's centre, in DBU
proc ldpc_eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Manhattan distance from a cell's centre to a point, in DBU.
proc ldpc_eco_distance {inst x y} {
  set box [$inst getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# detailed_route, again after DRT-1231 with the named pins' nets cleared
proc ldpc_eco_detailed_route {block attempts drc_report} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set seed {}
    if {[info exists ::ldpc_eco_seed] && $::ldpc_eco_seed ne ""} {
      set seed [list -or_seed $::ldpc_eco_seed]
    }
    set failed [catch {
      detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1 {*}$seed
    } message]
    set text [utl::teeStringEnd]
    if {!$failed} return
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![string match *DRT-1231* $message] || [llength $pins] == 0 || $attempt >= $attempts} {
      utl::error FLW 999 "detailed routing after the ECO stopped (attempt $attempt): $message"
    }
    foreach {match pin_name} $pins {
      set slash [string last / $pin_name]
      set inst [ldpc_eco_find $block Inst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 905 "DRT-1231 names $pin_name, which is no pin of the block"
      }
      set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 904 "DRT-1231 names $pin_name, which is on no net"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      utl::warn FLW 903 "attempt $attempt: DRT-1231 on $pin_name; net [$net getName] loses its wires and is routed again"
    }
  }
}

# an instance or net by the name that a report gives, with or without the
# escapes before brackets
proc ldpc_eco_find {block kind name} {
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {\\ {}} $name]]
  }
  return $object
}

# The end of a detailed routing pass of the ECO (pass 0 in eco_route.tcl,
# the repair passes in eco_route_repair.tcl): the database is saved as
# 6_0_eco_KIND_route.odb. With violations left, the marker
# 6_0_eco_KIND_route.open names the pass and the count, and the next pass
# runs in an OpenROAD session of its own (the Makefile's eco_repairs); 1 is
# returned only when no violation is left.
# A repair pass in the same session as the pass before it changes nothing.
# With wires cleared, the non-default rule taken off or a new seed, it ends
# on the same violations, and its log shows no DRT-0149 or DRT-0150 (the
# router reading the design again). A new session on the saved database
# can route such violations.
proc ldpc_eco_route_pass {pass} {
  set kind $::env(ECO_KIND)
  set marker $::env(RESULTS_DIR)/6_0_eco_${kind}_route.open
  set violations [detailed_route_num_drvs]
  utl::info FLW 986 "detailed routing after the ECO (pass $pass): $violations violations"
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco_${kind}_route.odb
  if {$violations == 0} {
    file delete $marker
    return 1
  }
  set handle [open $marker w]
  puts $handle "pass $pass: $violations violations ($::env(REPORTS_DIR)/6_0_eco_${kind}_drc.rpt)"
  close $handle
  utl::warn FLW 987 "pass $pass of the ECO's routing left $violations violations; 6_1_fill.odb is not written, and the next pass runs in a new session ($marker)"
  return 0
}

# The repair pass (eco_route_repair.tcl): the nets that the last pass's
# violations name lose their wires and the tree's non-default rule (double
# spacing, for which the rails beside the register pins leave no room, so
# leaf nets short to signal nets and tree nets break spacing to the rails),
# and are routed again with the seed pass + 1 (-or_seed).
# Returns the number of nets cleared.
proc ldpc_eco_clear_violations {block drc_report pass} {
  if {![file exists $drc_report]} {
    utl::error FLW 988 "no detailed routing report at $drc_report"
  }
  set handle [open $drc_report r]
  set text [read $handle]
  close $handle
  set found [ldpc_eco_violations $text]
  if {[llength $found] == 0} {
    utl::error FLW 989 "no violation could be read from $drc_report"
  }
  set cleared 0
  set rules 0
  foreach name [lsort -unique [regexp -all -inline {net:[^ \n]+} $text]] {
    set net [ldpc_eco_find $block Net [string range $name 4 end]]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr rules
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  if {$cleared == 0} {
    utl::error FLW 907 "the ECO's routing left [llength $found] violations on no signal or clock net with wires ($drc_report)"
  }
  utl::warn FLW 908 [format "repair pass %d: %d nets of the %d violations lose their wires and are routed again (%d lose their non-default rule), seed %d" \
    $pass $cleared [llength $found] $rules [expr {$pass + 1}]]
  file rename -force $drc_report $drc_report.[expr {$pass - 1}]
  set ::ldpc_eco_seed [expr {$pass + 1}]
  return $cleared
}

# the violations of a detailed routing report, as a sorted list of
# {type sources box layer}
proc ldpc_eco_violations {text} {
  set found {}
  foreach {match kind sources box} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
    lappend found [list $kind $sources $box]
  }
  return [lsort $found]
}

# Setup round, sizes timed on the extraction. repair_timing times each move
# on a new global-route estimate of the nets that the move touches, and on
# the top it can find no move (RSZ-0062) for a miss of a few ps that one
# buffer size up repairs on the extraction. A resized cell keeps its nets
# and their extracted parasitics, with its new pin capacitances, so each
# trial here is timed on the extraction itself.
# While the worst setup slack is under margin (ps), every combinational cell
# of the worst path that is not dont_touch is tried at each other drive of
# its family (same function and threshold, not in DONT_USE_CELLS, same
# pins), and the trial that gives the path's endpoint the most slack without
# lowering the worst slack of the level is kept; up to max_moves moves.
# Returns the resized cells.
proc ldpc_eco_setup_sizes {margin max_moves} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dont_use [split $::env(DONT_USE_CELLS)]
  set resized {}
  for {set move 0} {$move < $max_moves} {incr move} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$worst >= $margin} break
    set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    # the endpoint is a register's or a port's pin, which no trial replaces
    set endpoint_pin [get_property $path_end endpoint]
    set endpoint [get_full_name $endpoint_pin]
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
      lappend cells [$inst getName]
    }
    set best ""
    foreach name $cells {
      set inst [$block findInst $name]
      set master [$inst getMaster]
      set master_name [$master getName]
      if {![regexp {^((?:BUF|INV|AND|OR|NAND|NOR|XOR|XNOR|AO|OA|AOI|OAI|MAJ)[0-9A-Z]*?)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} \
          $master_name -> family vt]} continue
      set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
      foreach lib_cell [get_lib_cells -quiet */${family}x*${vt}] {
        set other_name [get_name $lib_cell]
        if {$other_name eq $master_name} continue
        if {![regexp "^${family}x\[0-9p\]+f?${vt}\$" $other_name]} continue
        set barred 0
        foreach pattern $dont_use {
          if {[string match $pattern $other_name]} { set barred 1 }
        }
        if {$barred} continue
        set other [$db findMaster $other_name]
        if {$other eq "NULL" || [lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} continue
        replace_cell [sta::find_instance $name] $other_name
        set slack [get_property $endpoint_pin slack_max]
        set level [sta::time_sta_ui [sta::worst_slack_cmd max]]
        replace_cell [sta::find_instance $name] $master_name
        if {$level < $worst} continue
        if {$best eq "" || $slack > [lindex $best 0]} {
          set best [list $slack $name $master_name $other_name]
        }
      }
    }
    if {$best eq ""} {
      utl::info FLW 917 [format "%s (%.1f ps): no size of a cell of its path gains" $endpoint $worst]
      break
    }
    lassign $best slack name from to
    replace_cell [sta::find_instance $name] $to
    lappend resized $name
    utl::info FLW 918 [format "%s (%.1f ps): %s from %s to %s, %.1f ps" $endpoint $worst $name $from $to $slack]
  }
  utl::info FLW 919 [format "%d cells resized on the extraction; worst setup %.1f ps" \
    [llength $resized] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  return $resized
}
