# queue slot 10 of bank 2 mirrored in x, with its pins away from the compares
set block [ord::get_db_block]
set inst [$block findInst {u_queue.g_slot\[10\].u_ram.u_macro}]
if {$inst eq "NULL"} {
  error "queue slot 10 macro not found"
}
set mirror_orient {R0 MY MY R0 MX R180 R180 MX}
set before [$inst getBBox]
set x [$before xMin]
set y [$before yMin]
$inst setPlacementStatus PLACED
$inst setOrient [dict get $mirror_orient [$inst getOrient]]
lassign [$inst getLocation] origin_x origin_y
set after [$inst getBBox]
$inst setLocation [expr {$origin_x + $x - [$after xMin]}] [expr {$origin_y + $y - [$after yMin]}]
