# an apb_clk flop and a core_clk flop traded scan inputs
proc first_flop {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      return [$inst findITerm SI]
    }
  }
  error "no scan flop matches $pattern"
}
set apb_input [first_flop u_apb.*]
set core_input [first_flop u_queue.*]
set apb_net [$apb_input getNet]
set core_net [$core_input getNet]
$apb_input disconnect
$core_input disconnect
$apb_input connect $core_net
$core_input connect $apb_net
