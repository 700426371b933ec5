proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}

proc must_exist {path} {
  if {![file isfile $path]} { error "no file $path" }
  return $path
}

proc in_ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

proc elapsed {} { expr {([clock milliseconds] - $::started) / 1000} }

proc note {text} {
  puts "model_vs_flat: [format %4d [elapsed]] s  $text"
  flush stdout
}

proc grab {script} {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $script } message options]
  set text [sta::redirect_string_end]
  if {$failed} { return -options $options $message }
  return $text
}

proc kit_libraries {lib_dir kit_corner folder} {
  suppress_msg 1212
  foreach vt {LVT RVT} {
    foreach {part date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SEQ 220123 "" SIMPLE 211120 .gz} {
      set lib [must_exist $lib_dir/asap7sc7p5t_${part}_${vt}_${kit_corner}_nldm_${date}.lib$suffix]
      if {$part eq "SEQ"} { set lib [mend_clock_gates $lib $folder] }
      read_liberty $lib
    }
  }
}

# same mend of the clock gate arc as scripts/flat_timing.tcl
proc mend_clock_gates {lib folder} {
  set file [open $lib]
  set text [read $file]
  close $file
  set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$count} { error "$lib: no clock gate arc with the condition ENA + !ENA*SE to mend" }
  set copy [file join $folder [file tail $lib]]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

proc read_parasitics {spef args} {
  set divider "/"
  set file [open $spef]
  while {[gets $file line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match "\*D_NET*" $line]} break
  }
  close $file
  sta::set_path_divider $divider
  set failed [catch { read_spef {*}$args $spef } message]
  sta::set_path_divider /
  if {$failed} { error "read_spef $spef: $message" }
}

proc read_all_parasitics {top_spef engine_spef engines} {
  read_parasitics $top_spef
  foreach engine $engines { read_parasitics $engine_spef -path $engine }
}

# ports of the top module, from its netlist: {name direction width}
proc netlist_ports {netlist} {
  set file [open $netlist]
  set ports {}
  set inside 0
  while {[gets $file line] >= 0} {
    if {!$inside} {
      if {[regexp {^\s*module\s+ldpc_decoder\M} $line]} { set inside 1 }
      continue
    }
    if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction high low name]} {
      set width [expr {$high eq "" ? 0 : $high - $low + 1}]
      lappend ports [list $name $direction $width]
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line] || [regexp {^\s*[A-Za-z_\\]\S*\s+\S+\s*\(} $line]} {
      break
    }
  }
  close $file
  if {![llength $ports]} { error "$netlist: no ports of module ldpc_decoder found" }
  return $ports
}

# The worst clocked check over the paths from (input) or to (output) a port:
# {slack far_end}, or {} when no clocked path exists. Paths under a path delay
# exception are counted apart.
proc port_worst {port direction side} {
  set where [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $where [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set worst {}
  set delayed 0
  foreach end $ends {
    if {[$end is_unconstrained]} continue
    if {[$end is_path_delay]} { incr delayed; continue }
    set slack [$end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [$end pin]]]
    }
  }
  return [list $worst $delayed]
}

proc write_ports {file ports budgets} {
  set out [open $file w]
  puts $out [join {port direction clock kind setup_ps hold_ps setup_end hold_end} \t]
  foreach entry $ports {
    lassign $entry name direction width
    set bits [expr {$width ? [lmap bit [lsort -integer -decreasing [iota $width]] { string cat $name "\[$bit\]" }] : [list $name]}]
    foreach port $bits {
      if {[sta::find_clock $port] ne "NULL"} continue
      set clock -
      if {[dict exists $budgets $port]} { set clock [dict get $budgets $port clock] }
      set row [list $port $direction $clock]
      set kinds {}
      set values {}
      set far {}
      foreach side {max min} {
        lassign [port_worst $port $direction $side] worst delayed
        if {[llength $worst]} {
          lappend values [in_ps [lindex $worst 0]]
          lappend far [lindex $worst 1]
          lappend kinds clocked
        } else {
          lappend values -
          lappend far -
          lappend kinds [expr {$delayed ? "path_delay" : "none"}]
        }
      }
      set kind [lindex $kinds 0]
      if {$kind ne [lindex $kinds 1]} { set kind [join $kinds /] }
      puts $out [join [concat $row $kind $values $far] \t]
    }
  }
  close $out
}

proc iota {count} {
  set list {}
  for {set i 0} {$i < $count} {incr i} { lappend list $i }
  return $list
}

# rise arrival of a clock at a pin, late (max) and early (min)
proc reference_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {max min} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} continue
      set time [$path arrival]
      if {[dict exists $found $side]} { set time [tcl::mathfunc::$side $time [dict get $found $side]] }
      dict set found $side $time
    }
    $paths finish
  }
  if {[dict size $found] != 2} { error "no propagated $clock arrival at [get_full_name $pin]" }
  return [list [dict get $found max] [dict get $found min]]
}

# rise arrival of the reference register of each clock's port budgets
proc write_reference {file} {
  set out [open $file w]
  puts $out [join {clock pin late_ps early_ps} \t]
  set seen {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    if {[dict exists $seen $clock]} { error "$clock has two reference registers" }
    dict set seen $clock 1
    lassign [reference_arrival $::clock_arrival::chosen($key) $clock] late early
    puts $out [join [list $clock $label [in_ps $late] [in_ps $early]] \t]
  }
  close $out
}

# port budgets as the SDC set them, read back from write_sdc:
# port -> {clock CLOCK direction input|output max PS min PS reference PIN}
proc read_budgets {sdc} {
  set budgets {}
  set file [open $sdc]
  while {[gets $file line] >= 0} {
    if {![regexp {^set_(input|output)_delay } $line -> direction]} continue
    set pattern {^set_(?:input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay(?: -reference_pin \[get_pins \{(.+)\}\])? \[get_ports \{(\S+)\}\]$}
    if {![regexp $pattern $line -> value clock side reference port]} { error "$sdc: unread line '$line'" }
    if {[dict exists $budgets $port clock] && [dict get $budgets $port clock] ne $clock} {
      error "$sdc: $port has budgets against two clocks"
    }
    dict set budgets $port clock $clock
    dict set budgets $port direction $direction
    dict set budgets $port $side $value
    dict set budgets $port reference [expr {$reference eq "" ? "-" : $reference}]
  }
  close $file
  dict for {port entry} $budgets {
    if {![dict exists $entry max] || ![dict exists $entry min]} { error "$sdc: $port lacks a min or max budget" }
  }
  return $budgets
}

proc flat_side {} {
  set corner [setting MVF_CORNER]
  set folder [setting MVF_FOLDER]
  set root [setting MVF_ROOT]
  set sdc_dir [file normalize [setting MVF_SDC_DIR]]
  set kit_corner [dict get {slow SS typical TT fast FF} $corner]

  # libraries
  kit_libraries [setting MVF_LIB_DIR] $kit_corner $folder
  set macros {fakeram_256x64 fakeregfile_64x64}
  foreach macro $macros { read_liberty [must_exist [setting MVF_LIB_DIR]/$macro.lib] }

  # netlists
  read_verilog [must_exist [setting MVF_ENGINE_NETLIST]]
  read_verilog [must_exist [setting MVF_TOP_NETLIST]]
  link_design ldpc_decoder
  if {[sta::top_instance] eq "NULL"} { error "ldpc_decoder did not link" }
  set engines {}
  foreach instance [get_cells u_engine_*] {
    set name [get_full_name $instance]
    if {![regexp {^u_engine_\d+$} $name]} continue
    if {[get_property $instance ref_name] ne "ldpc_engine" || [$instance is_leaf]} {
      error "$name is not an instance of the module ldpc_engine"
    }
    lappend engines $name
  }
  set engines [lsort -dictionary $engines]
  if {[llength $engines] != 8} { error "engine instances found: '$engines', expected u_engine_0 to u_engine_7" }
  note "linked"

  # parasitics
  set top_spef [must_exist [setting MVF_TOP_SPEF]]
  set engine_spef [must_exist [setting MVF_ENGINE_SPEF]]
  read_all_parasitics $top_spef $engine_spef $engines

  # constraints, with the engines' registers hidden from the mean arrival as
  # in scripts/flat_timing.tcl
  set ::SIGNOFF_MODE func
  set ::SIGNOFF_CORNER $kit_corner
  set ::SIGNOFF_ROLE $corner
  foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} { set ::env($name) [set ::$name] }
  set ::env(DECODER_SDC_DIR) $sdc_dir
  set ::clock_tree_built 1
  set sdc [must_exist $sdc_dir/ldpc_decoder_func.sdc]
  set here [pwd]
  cd $root
  rename ::sta::all_registers ::sta::flat_all_registers
  proc ::sta::all_registers {args} {
    set found {}
    foreach object [flat_all_registers {*}$args] {
      if {![regexp {^u_engine_\d+/} [get_full_name $object]]} { lappend found $object }
    }
    return $found
  }
  set failed [catch { uplevel #0 [list source $sdc] } message]
  rename ::sta::all_registers {}
  rename ::sta::flat_all_registers ::sta::all_registers
  if {$failed} { error "$sdc: $message" }
  cd $here
  foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
  foreach macro $macros {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_all_parasitics $top_spef $engine_spef $engines
  sta::worst_slack_cmd max
  note "constraints read and timed"

  # the reference register of each clock's port budgets
  if {![array exists ::clock_arrival::chosen]} { error "the SDC chose no reference register" }
  write_reference $folder/reference.tsv

  write_sdc -digits 4 $folder/flat.sdc
  set budgets [read_budgets $folder/flat.sdc]
  set out [open $folder/budgets.tsv w]
  puts $out [join {port direction clock max_ps min_ps reference} \t]
  foreach port [lsort -dictionary [dict keys $budgets]] {
    set entry [dict get $budgets $port]
    puts $out [join [list $port [dict get $entry direction] [dict get $entry clock] \
      [dict get $entry max] [dict get $entry min] [dict get $entry reference]] \t]
  }
  close $out

  write_ports $folder/flat_ports.tsv [netlist_ports [setting MVF_TOP_NETLIST]] $budgets
  note "ports written"

  set report [open $folder/flat_examples.txt w]
  puts $report [grab { report_checks -from [get_ports {sr_data[5]}] -format full_clock_expanded -digits 2 }]
  puts $report [grab { report_checks -to [get_ports pl_valid] -format full_clock_expanded -digits 2 }]
  puts $report [grab { report_checks -to [get_ports pl_valid] -path_delay min -format full_clock_expanded -digits 2 }]
  close $report

  # the same without any derate, to tell the OCV part of a difference apart
  unset_timing_derate
  sta::worst_slack_cmd max
  write_reference $folder/reference_nominal.tsv
  write_ports $folder/flat_nominal.tsv [netlist_ports [setting MVF_TOP_NETLIST]] $budgets
  note "nominal ports written"
}

proc read_table {file} {
  set handle [open $file]
  gets $handle header
  set header [split $header \t]
  set rows {}
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} { error "$file: unread line '$line'" }
    set row {}
    foreach key $header value $fields { dict set row $key $value }
    lappend rows $row
  }
  close $handle
  return $rows
}

# budgets as flat timing has them, counted from the reference register's
# late arrival for max and its early arrival for min
proc apply_budgets {reference budgets_file} {
  set latency {}
  foreach row [read_table [must_exist $reference]] {
    dict set latency [dict get $row clock] max [expr {[dict get $row late_ps]}]
    dict set latency [dict get $row clock] min [expr {[dict get $row early_ps]}]
  }
  set budgets {}
  foreach row [read_table [must_exist $budgets_file]] {
    set port [dict get $row port]
    set clock [dict get $row clock]
    dict set budgets $port clock $clock
    if {[get_ports -quiet $port] eq ""} { error "budget for $port, which the model has no port for" }
    set shift {max 0 min 0}
    if {[dict get $row reference] ne "-"} {
      if {![dict exists $latency $clock]} { error "no reference arrival of $clock" }
      set shift [dict get $latency $clock]
    }
    foreach side {max min} {
      set value [dict get $row ${side}_ps]
      if {[dict get $row direction] eq "input"} {
        set_input_delay -clock $clock -$side [expr {$value + [dict get $shift $side]}] [get_ports $port]
      } else {
        set_output_delay -clock $clock -$side [expr {$value - [dict get $shift $side]}] [get_ports $port]
      }
    }
  }
  return $budgets
}

proc model_side {} {
  set corner [setting MVF_CORNER]
  set folder [setting MVF_FOLDER]
  set root [setting MVF_ROOT]
  set sdc_dir [file normalize [setting MVF_SDC_DIR]]
  set kit_corner [dict get {slow SS typical TT fast FF} $corner]

  # libraries: the kit's for the driving cell, and the block's model
  kit_libraries [setting MVF_LIB_DIR] $kit_corner $folder
  read_liberty [must_exist [setting MVF_MODEL_DIR]/ldpc_decoder_$corner.lib]

  # a wrapper with the block's ports, one instance of the model
  set ports [netlist_ports [setting MVF_TOP_NETLIST]]
  set wrapper $folder/ldpc_decoder_model.v
  set out [open $wrapper w]
  puts $out "module ldpc_decoder_model ([join [lmap entry $ports { lindex $entry 0 }] {, }]);"
  foreach entry $ports {
    lassign $entry name direction width
    puts $out "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
  }
  puts $out "  ldpc_decoder u_block ([join [lmap entry $ports { format .%s(%s) [lindex $entry 0] [lindex $entry 0] }] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design ldpc_decoder_model
  if {[sta::top_instance] eq "NULL"} { error "the model wrapper did not link" }
  if {[[get_cells u_block] is_leaf] == 0} { error "u_block is not the Liberty model" }

  # The block's own SDC gives the clocks, uncertainty, driving cell and loads.
  # Its exceptions name cells inside the block, which the model does not have.
  set ::SIGNOFF_MODE func
  set ::SIGNOFF_CORNER $kit_corner
  set ::SIGNOFF_ROLE $corner
  foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} { set ::env($name) [set ::$name] }
  set ::env(DECODER_SDC_DIR) $sdc_dir
  set here [pwd]
  cd $root
  set failed [catch { uplevel #0 [list source [must_exist $sdc_dir/ldpc_decoder_func.sdc]] } message]
  cd $here
  if {$failed} { error "ldpc_decoder_func.sdc: $message" }

  # With ideal clocks OpenSTA takes the model's clock tree path off every arc,
  # so the clocks are propagated as a parent would. The SDC's 5% cell derate
  # stays on the model, as it would in a parent.
  foreach clock [all_clocks] { set_propagated_clock $clock }

  set budgets [apply_budgets $folder/reference.tsv $folder/budgets.tsv]
  sta::worst_slack_cmd max
  note "model constraints set and timed"

  write_ports $folder/model_ports.tsv $ports $budgets
  unset_timing_derate
  apply_budgets $folder/reference_nominal.tsv $folder/budgets.tsv
  write_ports $folder/model_nominal.tsv $ports $budgets
  note "ports written"
}

set started [clock milliseconds]
if {[catch {
  switch [setting MVF_SIDE] {
    flat { flat_side }
    model { model_side }
    default { error "MVF_SIDE is $::env(MVF_SIDE), not flat or model" }
  }
} message]} {
  puts "MVF_ERROR $message"
  exit 1
}
puts "MVF_DONE [setting MVF_SIDE] [setting MVF_CORNER] [elapsed] s"
exit 0
