# a record FIFO macro turned with its pins away from the output logic
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set before [$inst getBBox]
    set x [$before xMin]
    set y [$before yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    lassign [$inst getLocation] origin_x origin_y
    set after [$inst getBBox]
    $inst setLocation [expr {$origin_x + $x - [$after xMin]}] [expr {$origin_y + $y - [$after yMin]}]
    break
  }
}
