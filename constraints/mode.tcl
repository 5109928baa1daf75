# test controls of the sign-off mode, ahead of the mode's SDC so that port budgets see them
switch -- $::env(SIGNOFF_MODE) {
  func {
    # both test controls are low in operation
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
  shift {
    # both test controls are high while the chains shift
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  }
  default {
    error "no test controls for mode $::env(SIGNOFF_MODE)"
  }
}
