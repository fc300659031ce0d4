# Runs one of the flow's own checks on a bad input; the case names which.
source $::env(FLOW_DIR)/load.tcl
switch $::env(CASE) {
  constraints {
    load_design $::env(CASE_ODB)
    check_constraints
  }
  supply {
    load_design $::env(CASE_ODB)
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match "INVx1*" [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
    check_supply
  }
  drivers {
    source $::env(FLOW_DIR)/handoff.tcl
    load_design $::env(CASE_ODB)
    check_no_drivers
  }
}
