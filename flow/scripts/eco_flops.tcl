# ECO on the finished top without new wires, on sign-off's extraction of
# the same database, one corner a session (CORNERS names it), so that each
# port budget names the register that sign-off names at that corner.
#
# ECO_KIND = hold: every register at the end of a path whose hold slack is
# under ECO_HOLD_MARGIN (ps) becomes its RVT twin, whose hold time at the D
# pin is shorter and whose footprint and pins are the same, and the database
# is written again. The sr_data paths into u_framer.port_data reach their
# registers through the port buffer and one hold buffer, both RVT already
# after the threshold ECO, so the register is the one cell left on them
# that can take a slower threshold.
# ECO_KIND = check: reports the worst setup and hold of that corner and
# fails on a miss, writing nothing.
#
# The SDC is read after the parasitics, so that the reference registers of
# the port budgets come from the extracted clock arrivals.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set db [ord::get_db]

if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 976 "eco_flops.tcl times one corner a session; CORNERS is '$::env(CORNERS)'"
}
if {$::env(ECO_KIND) ni {hold check}} {
  utl::error FLW 977 "ECO_KIND is '$::env(ECO_KIND)', not hold or check"
}
if {![file exists $::env(ECO_SPEF)]} {
  utl::error FLW 978 "no parasitics at $::env(ECO_SPEF)"
}
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LDPC_SDC)
set_propagated_clock [all_clocks]

proc flop_slack {label} {
  utl::info FLW 979 [format "%s (%s): setup %.1f ps, hold %.1f ps" $label $::env(CORNERS) \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
flop_slack "before"

if {$::env(ECO_KIND) eq "check"} {
  if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
    utl::error FLW 989 "timing misses at $::env(CORNERS) after the register ECO"
  }
} else {
# find_timing_paths -slack_max takes the user's unit (ps), so the margin
# goes in as it is, not through sta::time_ui_sta
set margin $::env(ECO_HOLD_MARGIN)
set swapped 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set changed 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path_end endpoint]]]
    if {$inst eq "NULL"} continue
    set name [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF)\w*_ASAP7_75t_L$} $name]} continue
    set twin [$db findMaster [string range $name 0 end-1]R]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    utl::info FLW 979 [format "%s to %s, hold %.1f ps" [$inst getName] [$twin getName] \
      [get_property $path_end slack]]
    incr changed
  }
  incr swapped $changed
  if {$changed == 0} break
  sta::delays_invalid
}
utl::info FLW 979 "$swapped registers to RVT for hold"

# Where the register's twin is not enough, the cells of the data path take
# the next slower threshold (SLVT to LVT, LVT to RVT; same footprint and
# pins), one cell a path a pass, from the capture end back to the launch
# register. A cell is taken only if its output's setup slack at this corner
# is at least ECO_PATH_SETUP_GUARD (ps), so that the paths through it keep
# their setup at the slow corner, which the check session then times on its
# own extraction. The clock path is never touched. Such misses come from
# the clock round moving launch registers to an earlier leaf (those of
# u_dispatcher.bus_row into gen_column[2].u_bus_tap.row) when the capture
# registers are RVT already; these paths run through LVT hold buffers and
# an LVT inverter.
proc slower_twin {db name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> base vt]} { return NULL }
  return [$db findMaster [expr {$vt eq "SL" ? "${base}L" : "${base}R"}]]
}
set guard $::env(ECO_PATH_SETUP_GUARD)
set path_swaps 0
for {set pass 1} {$pass <= $::env(ECO_PATH_PASSES)} {incr pass} {
  # path ends die with the next timing update, and a setup query is one:
  # take the pin names first
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set pins {}
    foreach pin [[$path_end path] pins] { lappend pins [get_full_name $pin] }
    lappend misses [list [get_full_name [get_property $path_end endpoint]] \
      [get_full_name [get_property $path_end startpoint]] [get_property $path_end slack] $pins]
  }
  if {[llength $misses] == 0} break
  set changed 0
  set taken {}
  foreach miss $misses {
    lassign $miss endpoint startpoint slack pins
    set chosen ""
    # pins run from the endpoint back to the startpoint, then the clock path
    foreach name [lrange $pins 1 end] {
      if {$name eq $startpoint} break
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [lsearch -exact $taken [$inst getName]] >= 0} continue
      set twin [slower_twin $db [[$inst getMaster] getName]]
      if {$twin eq "NULL"} continue
      set setup [get_property $pin slack_max]
      if {$setup < $guard} {
        utl::info FLW 909 [format "%s: setup %.1f ps under the guard; kept" [$inst getName] $setup]
        continue
      }
      set chosen [list $inst $twin $setup]
      break
    }
    if {$chosen eq ""} {
      utl::warn FLW 912 [format "%s (hold %.1f ps): no cell of its data path can take a slower threshold" \
        $endpoint $slack]
      continue
    }
    lassign $chosen inst twin setup
    utl::info FLW 909 [format "pass %d, %s (hold %.1f ps): %s %s to %s, setup %.1f ps" $pass $endpoint $slack \
      [$inst getName] [[$inst getMaster] getName] [$twin getName] $setup]
    $inst swapMaster $twin
    lappend taken [$inst getName]
    incr changed
  }
  incr path_swaps $changed
  if {$changed == 0} break
  # Incremental timing after swaps between setup and hold queries can be
  # far off (a setup slack at FF some 600 ps from what a new session with
  # the same swaps reads), so all delays are found again.
  sta::delays_invalid
}
utl::info FLW 909 "$path_swaps data-path cells to a slower threshold for hold"
flop_slack "after"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
