# Port budgets are read again on global-route parasitics. The SDC written
# after the tree names the register nearest the mean clock arrival of
# placement estimates as each port's reference, and on routed parasitics that
# register can lie about 20 ps after the mean at FF, which the hold repair
# after the tree does not see. The hold repair is then run again to the
# same margins.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(LDPC_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min

global_route -start_incremental
source $::env(PROJECT_DIR)/flow/scripts/repair_timing_scan.tcl
ldpc_repair_timing
# the strip keeps its port buffers alone, and the nets of new ones or of
# moved cells go on the strip nets' layers (flow/scripts/strip_procs.tcl)
set moved 0
if {[info exists ::ldpc_strip_nets]} {
  set moved [ldpc_keep_strip]
  utl::info FLW 969 "$moved cells moved from the port strip to the spine after repair"
  utl::info FLW 956 "[ldpc_mark_strip_nets] more nets between the port strip and the spine"
}
detailed_placement
check_placement -verbose
global_route -end_incremental

# Hold buffers of the stream paths go in beside the port buffer, where they
# would drive the channel wire. Moved to the spine they add less delay than
# the repair counted, so the repair runs once more on the new routes.
if {$moved > 0} {
  estimate_parasitics -global_routing
  report_worst_slack -min
  global_route -start_incremental
  ldpc_repair_timing
  utl::info FLW 969 "[ldpc_keep_strip] cells moved from the port strip to the spine after the second repair"
  utl::info FLW 956 "[ldpc_mark_strip_nets] more nets between the port strip and the spine"
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The strip nets go back to SIGNAL (flow/scripts/strip_layers.tcl), with a
# count of their guides by layer.
if {[info exists ::ldpc_strip_nets]} {
  set block [ord::get_db_block]
  set lengths [dict create]
  set restored 0
  foreach name $::ldpc_strip_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    $net setSigType SIGNAL
    incr restored
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      set length [expr {max([$box dx], [$box dy])}]
      if {[dict exists $lengths $layer]} {
        dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
      } else {
        dict set lengths $layer $length
      }
    }
  }
  set text {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend text [format "%s %.0f um" $layer [expr {[dict get $lengths $layer] / double([$block getDbUnitsPerMicron])}]]
  }
  utl::info FLW 957 "$restored strip nets back to SIGNAL; their guides: [join $text {, }]"
}
