set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set centre [expr {($die_lx + $die_ux) / 2.0}]
set corner_gap 10.0

# hooks run inside a procedure, so the die reaches the procedure below
# through a global
set ::pin_die [list $die_lx $die_ly $die_ux $die_uy]

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$port getName]]} {
        lappend matched [$port getName]
      }
    }
    if {$matched eq ""} {
      utl::error FLW 70 "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# spreads ports evenly over a stretch of one edge, alternating between the
# given layers, and returns how many it placed
proc spread {ports edge from to layers} {
  lassign $::pin_die die_lx die_ly die_ux die_uy
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set index 0
  foreach port $ports {
    set along [expr {$from + $index * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west {set location [list $die_lx $along]}
      east {set location [list $die_ux $along]}
      south {set location [list $along $die_ly]}
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size {0.2 0.8} \
      -force_to_die_boundary
    incr index
  }
  return $count
}

# the bands, from the partitions' place
set lower_y {}
set upper_y {}
foreach inst [$block getInsts] {
  if {[regexp {^u_part([0-3])$} [$inst getName] -> index]} {
    set box [$inst getBBox]
    if {$index < 2} {
      lappend lower_y [expr {[$box yMin] / double($dbu)}]
    } else {
      lappend upper_y [expr {[$box yMax] / double($dbu)}]
    }
  }
}
set south_top [tcl::mathfunc::min {*}$lower_y]
set north_bottom [tcl::mathfunc::max {*}$upper_y]

set placed 0

# west edge
# the descriptor and the lower half of the load word beside the south band,
# the upper half beside the north band on two layers to fit its height
set south_west [ports_of {desc_valid desc_ready desc_data* load_valid load_ready}]
foreach bit [lsort -integer -decreasing [lmap p [ports_of {load_data*}] {
  regexp {\[([0-9]+)\]} $p -> bit; set bit}]] {
  if {$bit < 128} {
    lappend south_west "load_data\[$bit\]"
  } else {
    lappend north_west "load_data\[$bit\]"
  }
}
incr placed [spread $south_west west [expr {$die_ly + $corner_gap}] [expr {$south_top - $corner_gap}] {Metal3 Metal5}]
incr placed [spread $north_west west [expr {$north_bottom + $corner_gap / 2.0}] [expr {$die_uy - $corner_gap}] {Metal3 Metal5}]

# east edge
# the result and the register port beside the south band
set south_east [ports_of {res_valid res_ready res_data* reg_clk reg_rst_n cfg_req cfg_write cfg_ack cfg_addr* cfg_wdata* cfg_rdata*}]
incr placed [spread $south_east east [expr {$die_ly + $corner_gap}] [expr {$south_top - $corner_gap}] {Metal3 Metal5}]

# south edge
# clock and reset at the middle, test inputs west of them and test outputs
# east of them, all in the gap between the score maps under the central
# channel, which leads on to the partitions' test pins
incr placed [spread {clk rst_n} south [expr {$centre - 2.0}] [expr {$centre + 2.0}] {Metal2}]
set gap_west $die_lx
set gap_east $die_ux
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    set box [$inst getBBox]
    if {[$box xMax] / double($dbu) < $centre} {
      set gap_west [expr {max($gap_west, [$box xMax] / double($dbu))}]
    } else {
      set gap_east [expr {min($gap_east, [$box xMin] / double($dbu))}]
    }
  }
}
set test_in [ports_of {test_mode scan_en scan_in*}]
set test_out [ports_of {scan_out*}]
incr placed [spread $test_in south [expr {$gap_west + 20.0}] [expr {$centre - 20.0}] {Metal2}]
incr placed [spread $test_out south [expr {$centre + 20.0}] [expr {$gap_east - 20.0}] {Metal2}]

set signals 0
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
if {$placed != $signals} {
  utl::error FLW 71 "$placed of $signals signal pins placed"
}
utl::info FLW 72 "$placed pins placed"
