# one spare NAND2 input taken off its tie cell
set inst [[ord::get_db_block] findInst spare_0_nand2_0]
set term [$inst findITerm A]
[$term getNet] setDoNotTouch 0
$inst setDoNotTouch 0
$term disconnect
$inst setDoNotTouch 1
