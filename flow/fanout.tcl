# LOAD GROUPS
# A net's loads are halved along the longer side of their box until each group holds at most limit loads.
# Each load is a list of its pin and location.
proc load_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [load_groups [lrange $sorted $half end] $limit]]
}

# FANOUT SPLIT
# Each group of the net's loads gets a buffer of its own at its centre, driven by the old driver. Names are
# prefix_buffer_N and prefix_net_N, counted on from the global count in the variable named by counter. Returns
# one line a buffer for the stage's report.
proc split_fanout {net limit cell prefix counter} {
  upvar #0 $counter count
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    lappend loads [list $pin $x $y]
  }
  set lines [list "[$net getName] loads [llength $loads]"]
  foreach group [load_groups $loads $limit] {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load pin x y
      lappend pins $pin
      incr sum_x $x
      incr sum_y $y
    }
    set x [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]]
    set y [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]
    incr count
    insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name ${prefix}_buffer_$count \
      -net_name ${prefix}_net_$count -location [list $x $y]
    lappend lines "${prefix}_buffer_$count [llength $group] loads at $x $y"
  }
  return $lines
}
