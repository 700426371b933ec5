proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}

proc must_exist {path} {
  if {![file isfile $path]} { error "no file $path" }
  return $path
}

proc grab {script} {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $script } message options]
  set text [sta::redirect_string_end]
  if {$failed} { return -options $options $message }
  return $text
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

proc worst {side} {
  set text [grab { report_worst_slack -$side -digits 3 }]
  if {![regexp "worst slack $side (-?\[0-9.\]+)" $text -> slack]} {
    error "report_worst_slack -$side: unread '$text'"
  }
  return $slack
}

proc violations {kind} {
  set text [grab { report_check_types -$kind -violators -digits 3 }]
  set count 0
  foreach line [split $text \n] {
    if {[string match *VIOLATED* $line]} { incr count }
  }
  return $count
}

proc engine_inputs {} {
  set corner [setting EI_CORNER]
  set mode [setting EI_MODE]
  set slew [setting EI_SLEW]
  set lib_dir [setting EI_LIB_DIR]
  set sdc_dir [file normalize [setting EI_SDC_DIR]]
  set kit_corner [dict get {slow SS typical TT fast FF} $corner]

  # libraries
  suppress_msg 1212
  foreach vt {LVT RVT} {
    foreach {part date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SEQ 220123 "" SIMPLE 211120 .gz} {
      set lib [must_exist $lib_dir/asap7sc7p5t_${part}_${vt}_${kit_corner}_nldm_${date}.lib$suffix]
      if {$part eq "SEQ"} { set lib [mend_clock_gates $lib [pwd]] }
      read_liberty $lib
    }
  }
  foreach macro {fakeram_256x64 fakeregfile_64x64} { read_liberty [must_exist $lib_dir/$macro.lib] }

  # design
  read_verilog [must_exist [setting EI_NETLIST]]
  link_design ldpc_engine
  if {[sta::top_instance] eq "NULL"} { error "ldpc_engine did not link" }
  set spef [must_exist [setting EI_SPEF]]
  set divider /
  set file [open $spef]
  while {[gets $file line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $file
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /

  # constraints, with the flow's input slew in place of the driving cell
  set ldpc_input_slew $slew
  set ::clock_tree_built 1
  source /opt/signoff/sdc.tcl
  source [must_exist $sdc_dir/ldpc_engine_$mode.sdc]
  set_propagated_clock [all_clocks]

  set port_pins 0
  set port_slew 0.0
  foreach port [all_inputs] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]] {
      if {[get_property $pin direction] ne "input"} continue
      set value [get_property $pin slew_max]
      if {$value eq ""} { error "no slew at [get_full_name $pin]" }
      set port_slew [expr {max($port_slew, $value)}]
      incr port_pins
    }
  }
  if {$port_pins == 0} { error "no cell pin on an input port's net" }
  set input_slew 0.0
  foreach port [all_inputs] {
    set value [get_property [sta::find_pin [get_full_name $port]] slew_max]
    if {$value ne ""} { set input_slew [expr {max($input_slew, $value)}] }
  }

  puts [format "EI_RESULT corner=%s mode=%s slew=%s input_slew_ps=%.1f setup_ps=%.3f hold_ps=%.3f slew_violations=%d capacitance_violations=%d port_pins=%d port_pin_slew_ps=%.1f" \
    $corner $mode $slew $input_slew [worst max] [worst min] [violations max_slew] [violations max_capacitance] \
    $port_pins $port_slew]
}

if {[catch engine_inputs message]} {
  puts "EI_ERROR $message"
}
