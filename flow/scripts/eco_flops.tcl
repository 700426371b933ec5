# ECO on the finished top without new wires, on sign-off's extraction of
# the same database, one corner a session (CORNERS names it), so that each
# port budget names the register that sign-off names at that corner.
#
# ECO_KIND = hold: every register at the end of a path whose hold slack is
# under ECO_HOLD_MARGIN (ps) becomes its RVT twin, whose hold time at the D
# pin is shorter and whose footprint and pins are the same, and the database
# is written again. The sr_data paths into u_framer.port_data reach their
# registers through the port buffer and one hold buffer, both RVT already
# after the threshold ECO; in run decoder 18 three of them missed hold at FF
# at sign-off by up to 2.7 ps, and the RVT twin of the register moved the
# worst to +0.03 ps (sign-off's extraction and constraints in a session of
# their own).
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
set margin [sta::time_ui_sta $::env(ECO_HOLD_MARGIN)]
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
}
utl::info FLW 979 "$swapped registers to RVT for hold"
flop_slack "after"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
