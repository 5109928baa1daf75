# the spare XOR2 gates of the die's middle third removed
set block [ord::get_db_block]
set width [um [[$block getDieArea] dx]]
foreach inst [$block getInsts] {
  if {![string match spare_*_xor2_* [$inst getName]]} continue
  set x [um [lindex [$inst getLocation] 0]]
  if {$x > $width / 3 && $x < 2 * $width / 3} {
    [[$inst findITerm A] getNet] setDoNotTouch 0
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
