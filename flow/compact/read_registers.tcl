# read registers outside the snapshot channel and its mouth
# The placer leaves a few of them below the pair, 350 um from their pins. They are moved to the
# nearest point of the mouth, east of the channel, where the bank and quarter mux stands. A fence
# instead spread all of them over its area and overflowed the mouth at global routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set low [[$block findInst snap_ram0.u_macro] getBBox]
set high [[$block findInst snap_ram1.u_macro] getBBox]
set channel_y0 [$low yMax]
set channel_y1 [$high yMin]
set mouth_x0 [expr {[$low xMax] + round($side_halo * $dbu)}]
set mouth_x1 [expr {[$low xMax] + round($mouth_depth * $dbu)}]
set band [expr {round($snap_channel * $dbu)}]
set registers 0
set moved 0
foreach inst [$block getInsts] {
  if {![string match {u_capture.read_reg*} [$inst getName]]} {
    continue
  }
  incr registers
  lassign [$inst getLocation] x y
  set in_channel [expr {$x >= [$low xMin] && $x <= [$low xMax] && $y >= $channel_y0 && $y <= $channel_y1}]
  set in_mouth [expr {$x >= $mouth_x0 && $x <= $mouth_x1 && $y >= $channel_y0 - $band && $y <= $channel_y1 + $band}]
  if {!$in_channel && !$in_mouth} {
    set x [expr {min(max($x, $mouth_x0), $mouth_x1)}]
    set y [expr {min(max($y, $channel_y0 - $band), $channel_y1 + $band)}]
    $inst setLocation $x $y
    incr moved
  }
}
if {$registers != 128} {
  error "found $registers read register bits, not 128"
}
puts "read registers: $moved of $registers moved to the channel mouth"
