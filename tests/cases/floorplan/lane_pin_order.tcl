# the fa0 and fb1 clock pins traded places
set block [ord::get_db_block]
set first [lindex [[$block findBTerm fa0_clk] getBPins] 0]
set second [lindex [[$block findBTerm fb1_clk] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set first_layer [$first_box getTechLayer]
set second_layer [$second_box getTechLayer]
set first_rect [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_rect [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first $first_layer {*}$second_rect
odb::dbBox_create $second $second_layer {*}$first_rect
