# After clock tree synthesis, at both levels (POST_CTS_TCL, with
# SKIP_CTS_REPAIR_TIMING = 1).
set block [ord::get_db_block]

proc ldpc_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The instance that drives a net, or "" for a net driven from a port.
proc ldpc_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# ldpc_copy_buffer, ldpc_centroid
source $::env(PROJECT_DIR)/flow/scripts/clock_procs.tcl

# Each macro gets a clock buffer of its own, a copy of the nearest leaf
# buffer of the ungated register tree on that leaf's input net, so that the
# macro sees the leaf level's arrival. Hung on a leaf net directly, the
# macro pins' load slowed the leaf's edges past the clock pin slew limit.
# A leaf is a buffer that the tree builder added (clkbuf_leaf_*) whose net
# clocks registers, and that reaches the macro's former clock net through
# buffers alone, with no clock gate.
proc ldpc_ungated_leaf {inst root_name} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
    if {[$net getName] eq $root_name} {
      return 1
    }
    set inst [ldpc_driver $net]
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 0
}

if {[llength $::ldpc_detached_clock_pins] > 0} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [$master getName]]} {
        incr registers
      }
    }
    if {$registers == 0} continue
    lappend leaves [list $inst {*}[ldpc_centre [$inst getBBox]]]
  }

  set macro_buffers {}
  foreach entry $::ldpc_detached_clock_pins {
    lassign $entry inst_name pin_name old_net
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {![dict exists $macro_buffers $inst_name]} {
      lassign [ldpc_centre [$iterm getBBox]] px py
      set best ""
      set best_distance 0
      foreach leaf $leaves {
        lassign $leaf leaf_inst x y
        if {![ldpc_ungated_leaf $leaf_inst $old_net]} continue
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf_inst
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        utl::error FLW 932 "no leaf of the $old_net tree for $inst_name"
      }
      set index [dict size $macro_buffers]
      set net [ldpc_copy_buffer $best [[$best findITerm A] getNet] clkbuf_macro_$index clknet_macro_$index $px $py]
      dict set macro_buffers $inst_name $net
      utl::info FLW 933 "$inst_name: clock buffer beside [$best getName], [expr {double($best_distance) / [$block getDbUnitsPerMicron]}] um away"
    }
    $iterm connect [dict get $macro_buffers $inst_name]
  }
}

# Each clock pin of a macro named in LDPC_OWN_CLOCK_BUFFER_MASTERS gets a
# leaf buffer of its own, because the tree builder can hang two engine
# clock pins on one leaf, whose edge then reaches them far over the clock
# slew limit. A pin that shares its net gets a copy of the net's driver on
# the driver's input net, beside that driver, so that the pin's arrival
# stays what the tree was balanced to. The copy is not placed at the pin,
# because that stretches the driver's input net across the die and makes
# the other leaves on that trunk late.
if {[info exists ::env(LDPC_OWN_CLOCK_BUFFER_MASTERS)]} {
  set copies 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(LDPC_OWN_CLOCK_BUFFER_MASTERS)} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 934 "[$inst getName]/clk is not connected"
    }
    set net [$iterm getNet]
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} { incr loads }
    }
    if {$loads < 2} continue
    set driver [ldpc_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      utl::error FLW 935 "the clock net [$net getName] of [$inst getName] has no buffer driver"
    }
    set origin [$driver getLocation]
    set own_net [ldpc_copy_buffer $driver [[$driver findITerm A] getNet] clkbuf_own_$copies clknet_own_$copies \
      [lindex $origin 0] [lindex $origin 1]]
    $iterm disconnect
    $iterm connect $own_net
    utl::info FLW 936 "[$inst getName]/clk: own clock buffer clkbuf_own_$copies, a copy of [$driver getName]"
    incr copies
  }
  utl::info FLW 937 "$copies macro clock pins moved to buffers of their own"
}

# A register far from its leaf buffer moves to the nearest leaf of the same
# tree. The tree builder can put registers of a gated tree on a leaf whose
# other sinks stand over 100 um away, and the leaf's edge then reaches them
# well over the clock slew limit of 60 ps at TT. A register moves when it
# stands more than
# LDPC_CLOCK_SINK_REACH (um, Manhattan) from its leaf buffer and another leaf
# buffer under the same clock root (the net above the leaves' buffer chains)
# is less than half as far. Leaves of one tree stand at the same level, so
# the register keeps its insertion delay to within the leaves' skew.
proc ldpc_clock_root {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
    set driver [ldpc_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set inst $driver
  }
  return ""
}

proc ldpc_is_register_clock {iterm} {
  return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
    && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]}]
}

proc ldpc_clocks_registers {net} {
  foreach iterm [$net getITerms] {
    if {[ldpc_is_register_clock $iterm]} { return 1 }
  }
  return 0
}

if {[info exists ::env(LDPC_CLOCK_SINK_REACH)]} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(LDPC_CLOCK_SINK_REACH) * $dbu}]
  # A leaf is any clock buffer whose net clocks registers: the tree builder
  # names those of the register trees clkbuf_leaf_*, and those of the gated
  # trees clkbuf_<level>_<index>__f_*. A gated leaf (u_dispatcher.row_clk)
  # can spread its registers along the spine as far as a register leaf.
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {![ldpc_clocks_registers [$output getNet]]} continue
    set root [ldpc_clock_root $inst]
    if {$root eq ""} continue
    dict lappend leaves $root [list $inst {*}[ldpc_centre [$inst getBBox]]]
  }
  set reassigned 0
  set farthest 0
  dict for {root entries} $leaves {
    if {[llength $entries] < 2} continue
    foreach entry $entries {
      lassign $entry inst bx by
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![ldpc_is_register_clock $iterm]} continue
        lassign [ldpc_centre [$iterm getBBox]] px py
        set own [expr {abs($px - $bx) + abs($py - $by)}]
        set farthest [expr {max($farthest, $own)}]
        if {$own <= $reach} continue
        set best ""
        foreach other $entries {
          lassign $other other_inst ox oy
          if {$other_inst eq $inst} continue
          set d [expr {abs($px - $ox) + abs($py - $oy)}]
          if {$best eq "" || $d < $best_d} { set best $other_inst; set best_d $d }
        }
        if {$best eq "" || $best_d >= $own / 2.0} continue
        $iterm disconnect
        $iterm connect [[$best findITerm Y] getNet]
        incr reassigned
        utl::info FLW 946 [format "[[$iterm getInst] getName]: from [$inst getName] (%.1f um) to [$best getName] (%.1f um)" \
          [expr {double($own) / $dbu}] [expr {double($best_d) / $dbu}]]
      }
    }
  }
  utl::info FLW 947 [format "%d registers moved to a nearer leaf of their tree (farthest register %.1f um from its leaf buffer before)" \
    $reassigned [expr {double($farthest) / $dbu}]]

  # Registers still beyond the reach, with no nearer leaf in their tree, get
  # a copy of their leaf buffer on the leaf's input net, one for those west
  # of the buffer and one for those east, placed at their centroid. The copy
  # stands at the leaf's level, so the registers keep their insertion delay
  # to within the wire that the copy adds to the level above.
  set copies 0
  set split 0
  set farthest 0
  dict for {root entries} $leaves {
    foreach entry $entries {
      lassign $entry inst bx by
      set far [dict create west {} east {}]
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![ldpc_is_register_clock $iterm]} continue
        lassign [ldpc_centre [$iterm getBBox]] px py
        set own [expr {abs($px - $bx) + abs($py - $by)}]
        if {$own <= $reach} continue
        dict lappend far [expr {$px < $bx ? "west" : "east"}] [list $iterm $px $py]
      }
      foreach side {west east} {
        set group [dict get $far $side]
        if {[llength $group] == 0} continue
        lassign [ldpc_centroid $group 1 2] cx cy
        set net [ldpc_copy_buffer $inst [[$inst findITerm A] getNet] clkbuf_split_$copies clknet_split_$copies $cx $cy]
        foreach member $group {
          set iterm [lindex $member 0]
          set d [expr {abs([lindex $member 1] - $bx) + abs([lindex $member 2] - $by)}]
          set farthest [expr {max($farthest, $d)}]
          $iterm disconnect
          $iterm connect $net
          incr split
        }
        incr copies
      }
    }
  }
  utl::info FLW 939 [format "%d registers beyond %s um of their leaf moved to %d copies of it (farthest %.1f um)" \
    $split $::env(LDPC_CLOCK_SINK_REACH) $copies [expr {double($farthest) / $dbu}]]
}

# Clock buffers that legalization left far from the sinks they drive stand
# at the nearest free site to their sinks' centroid, locked while the cells
# around them are legalized again. A leaf left tens of um from its sinks
# gives them clock slew over the limit of 60 ps at TT.
# LDPC_CLOCK_BUFFER_REACH (um) is the distance from the sinks' bounding box
# that a buffer may keep.
if {[info exists ::env(LDPC_CLOCK_BUFFER_REACH)]} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(LDPC_CLOCK_BUFFER_REACH) * $dbu)}]
  set rows [$block getRows]
  # fixed cells (the taps) count as taken sites
  set claimed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    lappend claimed [list [$box xMin] [$box yMin] [$box xMax]]
  }
  set moved {}
  set worst 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} continue
      if {[$iterm getInst] eq $inst} continue
      lassign [ldpc_centre [$iterm getBBox]] px py
      lappend xs $px
      lappend ys $py
    }
    if {[llength $xs] == 0} continue
    lassign [ldpc_centre [$inst getBBox]] bx by
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set away [expr {max(0, $x0 - $bx, $bx - $x1) + max(0, $y0 - $by, $by - $y1)}]
    set worst [expr {max($worst, $away)}]
    if {$away <= $reach} continue
    set cx [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    set cy [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
    # the row nearest the centroid, then the nearest site in it that no
    # other moved buffer takes
    set best ""
    foreach row $rows {
      set box [$row getBBox]
      if {$cx < [$box xMin] || $cx > [$box xMax]} continue
      set d [expr {abs(([$box yMin] + [$box yMax]) / 2 - $cy)}]
      if {$best eq "" || $d < $best_d} { set best $row; set best_d $d }
    }
    if {$best eq ""} continue
    set box [$best getBBox]
    set site [[$best getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set base [expr {[$box xMin] + round(($cx - $width / 2 - [$box xMin]) / double($site)) * $site}]
    set placed 0
    for {set step 0} {$step < 40 && !$placed} {incr step} {
      foreach x [list [expr {$base + $step * $site}] [expr {$base - $step * $site}]] {
        if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
        set free 1
        foreach other $claimed {
          lassign $other ox0 oy ox1
          if {$oy == [$box yMin] && $x < $ox1 && $x + $width > $ox0} { set free 0; break }
        }
        if {!$free} continue
        $inst setOrient [$best getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus LOCKED
        lappend claimed [list $x [$box yMin] [expr {$x + $width}]]
        lappend moved $inst
        set placed 1
        break
      }
    }
  }
  utl::info FLW 938 [format "%d clock buffers moved to their sinks (farthest %.1f um from its sinks' box)" \
    [llength $moved] [expr {double($worst) / $dbu}]]
  if {[llength $moved] > 0} {
    detailed_placement
    foreach inst $moved { $inst setPlacementStatus PLACED }
    check_placement -verbose
  }
}

# Port budgets follow the built tree: the SDC is read again with the clock
# tree marked as built, so that at_mean_arrival gives the tree's arrival.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(LDPC_SDC)
set_propagated_clock [all_clocks]

# the timer's clock pin of each register, by the register's name, for the
# two steps below (the top's)
set ::ldpc_clock_pins [dict create]
if {[info exists ::env(LDPC_CLOCK_LEAF_SLEW)] || [info exists ::env(LDPC_PORT_SKEW_GOAL)]} {
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ne "NULL"} { dict set ::ldpc_clock_pins [$inst getName] $pin }
  }
}

# Buffers of the tree with slow edges at their registers step up to the
# next size of the tree's buffer list. Routing adds to this stage's
# estimate, so the bar LDPC_CLOCK_LEAF_SLEW (ps, slow corner, placement
# estimate) is set below the sign-off limit of 60 ps at TT.

proc ldpc_register_clock_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {![ldpc_is_register_clock $iterm]} continue
    set pin [dict get $::ldpc_clock_pins [[$iterm getInst] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

if {[info exists ::env(LDPC_CLOCK_LEAF_SLEW)]} {
  set sizes $::env(CTS_BUF_LIST)
  set upsized 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $sizes $master]
    if {$index < 0} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set slew [ldpc_register_clock_slew [$output getNet]]
    if {$slew <= $::env(LDPC_CLOCK_LEAF_SLEW)} continue
    if {$index + 1 >= [llength $sizes]} {
      lappend kept [format "%s %.1f ps" [$inst getName] $slew]
      continue
    }
    set bigger [lindex $sizes [expr {$index + 1}]]
    $inst swapMaster [[ord::get_db] findMaster $bigger]
    incr upsized
    utl::info FLW 958 [format "%s: %s to %s, %.1f ps at its registers" [$inst getName] $master $bigger $slew]
  }
  utl::info FLW 958 "$upsized leaf buffers up one size; at the largest size already: [expr {[llength $kept] ? [join $kept {, }] : {none}}]"
  estimate_parasitics -placement
}

# Registers on port paths must see their clock near its mean arrival: the
# port budgets count from the mean, and sign-off holds each such register to
# 5% of the period from it at every corner. The tree builder balances the
# gated tree of the stream's input registers (u_framer.port_data) short,
# and they fall further before the mean from this stage's estimate to
# sign-off. A clock gate whose port registers' mean arrival is more than
# LDPC_PORT_SKEW_GOAL (ps, slow corner) before the clock's mean gets
# buffers of the tree in front of its clock input, one at a time, until it
# is within the goal. Registers on port paths are the registers at
# the ends of the timed paths from the inputs and to the outputs whose port
# delays count on the same clock.
proc ldpc_gate_of {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set driver [ldpc_driver [$input getNet]]
    if {$driver eq ""} { return "" }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return [expr {[string match ICG* [[$driver getMaster] getName]] ? $driver : ""}]
    }
    set inst $driver
  }
  return ""
}

if {[info exists ::env(LDPC_PORT_SKEW_GOAL)]} {
  set clock_name $::env(LDPC_PORT_SKEW_CLOCK)
  set goal $::env(LDPC_PORT_SKEW_GOAL)
  set registers [dict create]
  set ends {}
  # only ports timed on this clock: paths between its registers and ports of
  # another clock are crossings
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    set clock [get_property $path_end startpoint_clock]
    if {$clock in {"" NULL} || [get_property $clock name] ne $clock_name} continue
    lappend ends [get_property $path_end endpoint]
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    set clock [get_property $path_end endpoint_clock]
    if {$clock in {"" NULL} || [get_property $clock name] ne $clock_name} continue
    lappend ends [get_property $path_end startpoint]
  }
  foreach pin $ends {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {![dict exists $::ldpc_clock_pins [$inst getName]]} continue
    set clocks [get_property [dict get $::ldpc_clock_pins [$inst getName]] clocks]
    if {$clock_name ni [lmap clock $clocks { get_property $clock name }]} continue
    dict set registers [$inst getName] $inst
  }
  if {[dict size $registers] == 0} {
    utl::error FLW 968 "no registers on port paths"
  }
  proc ldpc_arrival {inst} {
    return [get_property [dict get $::ldpc_clock_pins [$inst getName]] arrival_max_rise]
  }
  set gates [dict create]
  dict for {name inst} $registers {
    set gate [ldpc_gate_of $inst]
    if {$gate ne ""} { dict lappend gates [$gate getName] $inst }
  }
  set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set inserted 0
  dict for {gate_name members} $gates {
    set gate [$block findInst $gate_name]
    for {set step 0} {$step <= 12} {incr step} {
      set mean [mean_clock_arrival $clock_name slow]
      set sum 0
      foreach inst $members { set sum [expr {$sum + [ldpc_arrival $inst]}] }
      set early [expr {$mean - $sum / [llength $members]}]
      if {$step == 0} {
        utl::info FLW 959 [format "%s: %d port registers, %.1f ps before the mean %.1f ps" \
          $gate_name [llength $members] $early $mean]
      }
      if {$early <= $goal} break
      if {$step == 12} {
        utl::warn FLW 959 [format "%s: still %.1f ps before the mean after 12 buffers" $gate_name $early]
        break
      }
      set clock_input [$gate findITerm CLK]
      set net [$clock_input getNet]
      lassign [$gate getLocation] x y
      set buffer [odb::dbInst_create $block $buffer_master clkbuf_port_delay_$inserted]
      set delayed [odb::dbNet_create $block clknet_port_delay_$inserted]
      $delayed setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      $clock_input disconnect
      $clock_input connect $delayed
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr inserted
      estimate_parasitics -placement
    }
    if {$step > 0} {
      utl::info FLW 959 [format "%s: %d buffers in front, now %.1f ps before the mean" $gate_name $step $early]
    }
  }
  utl::info FLW 959 "[dict size $registers] registers on port paths, [dict size $gates] of them behind clock gates; $inserted delay buffers"
  if {$inserted > 0} {
    # the port budgets' reference register follows the new mean
    estimate_parasitics -placement
    read_sdc $::env(LDPC_SDC)
    set_propagated_clock [all_clocks]
  }
}

# the top's output port buffers far from their pins drive their wires
# strongly, and the strip's port nets are left alone by the repair
# (flow/scripts/strip_procs.tcl)
if {[info exists ::env(DECODER_PORT_STRIP)]} {
  source $::env(PROJECT_DIR)/flow/scripts/strip_procs.tcl
  utl::info FLW 972 "[ldpc_strong_far_port_buffers] output port buffers more than $::env(LDPC_PORT_WIRE_LAYER_LENGTH) um from their pins to $::env(DECODER_PORT_BUFFER)"
  utl::info FLW 973 "[ldpc_hold_port_nets] port nets in the port strip dont_touch"
  estimate_parasitics -placement
}

source $::env(PROJECT_DIR)/flow/scripts/repair_timing_scan.tcl
ldpc_repair_timing
# the port strip at the top keeps its port buffers alone
if {[info exists ::env(DECODER_PORT_STRIP)]} {
  utl::info FLW 969 "[ldpc_keep_strip] cells moved from the port strip to the spine after repair"
}
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
