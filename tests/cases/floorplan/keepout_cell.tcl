# a standard cell moved into the keep-out
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [dbu 5.0] [dbu 5.4]
    break
  }
}
