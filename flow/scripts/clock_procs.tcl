# Procedures of the clock tree that flow/scripts/cts_post.tcl and the
# routed ECO's clock round (flow/scripts/eco_procs.tcl) share.

# A copy of the clock buffer template on the net input_net, driving a new
# clock net, placed at (x, y) for legalization.
proc ldpc_copy_buffer {template input_net name net_name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [$template getMaster] $name]
  [$buffer findITerm A] connect $input_net
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# The centroid {x y} of a list of entries whose fields x_index and y_index
# hold a point.
proc ldpc_centroid {entries x_index y_index} {
  set x 0
  set y 0
  foreach entry $entries {
    set x [expr {$x + [lindex $entry $x_index]}]
    set y [expr {$y + [lindex $entry $y_index]}]
  }
  return [list [expr {$x / [llength $entries]}] [expr {$y / [llength $entries]}]]
}
