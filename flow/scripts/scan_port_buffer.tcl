# A scan output port that the RTL tied low has no port buffer, since the flow
# buffers no constant output. Its chain gets one, at the pin, which detailed
# placement then legalizes.
proc scan_port_buffer {block port_name chain_net} {
  set bterm [$block findBTerm $port_name]
  # scan_out[1] gives scan_out_1_port and scan_out_1_buffer, since a bus
  # index inside a name does not survive the SPEF
  set stem [string map {[ _ ] {}} $port_name]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || $port_net eq $chain_net} {
    $bterm disconnect
    set port_net [odb::dbNet_create $block "${stem}_port"]
    $bterm connect $port_net
  }
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master "${stem}_buffer"]
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A scan input port that the RTL leaves unread has no net when the flow
# buffers its ports, so it would drive its chain's first flop straight from
# the pin. Its chain starts at a buffer at the pin instead, and the returned
# net is the buffer's output.
proc scan_input_buffer {block port_name port_net} {
  set bterm [$block findBTerm $port_name]
  set stem [string map {[ _ ] {}} $port_name]
  set chain_net [odb::dbNet_create $block "${stem}_chain"]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master "${stem}_buffer"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $chain_net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $chain_net
}
