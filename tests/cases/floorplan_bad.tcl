# Bad input for scripts/check_floorplan.py: a copy of the placed design with one fault of each kind.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# SRAM turned on its side
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
  }
}

# West pin moved to the south edge
set pin [lindex [[$block findBTerm "miss_req_valid\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] 20000 0 20024 192

# Cell in the keep-out corner
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[string match "INVx1*" [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$die xMax] - 5000}] [expr {[$die yMax] - 5000}]
    break
  }
}

# M2 routing blockage of the keep-out removed
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M2"} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Chain 3 cut after its first flop, which sits behind the scan input's port buffer
set net [[$block findBTerm "scan_in\[3\]"] getNet]
foreach iterm [$net getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
    set net [[[$iterm getInst] findITerm Y] getNet]
  }
}
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set qn [[[$iterm getInst] findITerm QN] getNet]
    foreach load [$qn getITerms] {
      if {[[$load getMTerm] getName] eq "SI"} {
        $load disconnect
      }
    }
  }
}

write_db $::env(BAD_ODB)
