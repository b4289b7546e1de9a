set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set edge_lx [expr {[$core xMin] / double($dbu) + 10.0}]
set edge_ux [expr {[$core xMax] / double($dbu) - 10.0}]
set edge_y [expr {[$die yMin] / double($dbu)}]
set pin_layer Metal2
set pin_size {0.2 0.8}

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
      utl::error FLW 10 "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# port edge, west to east
# lane 0 returns its sums at the west end and lane 1 east of the load and
# command groups; test, reset and the clock face the central channel of the
# top in every copy
set groups [list \
  [ports_of {psum_s0* psum_q0* psum_clamp0*}] \
  [ports_of {ld_valid ld_base ld_addr* ld_data*}] \
  [ports_of {cmd_valid cmd_data*}] \
  [ports_of {psum_valid psum_s1* psum_q1* psum_clamp1*}] \
  [ports_of {test_mode scan_en scan_in* scan_out*}] \
  [ports_of {part_id* rst_n}] \
  [ports_of {clk}]]

set count 0
foreach group $groups {
  incr count [llength $group]
}
set all_ports [llength [$block getBTerms]]
if {$count != $all_ports} {
  utl::error FLW 11 "pin groups hold $count of $all_ports ports"
}

# one slot a pin and one between groups
set slots [expr {$count + [llength $groups] - 1}]
set step [expr {($edge_ux - $edge_lx) / ($slots - 1)}]
set slot 0
foreach group $groups {
  foreach port $group {
    set x [expr {$edge_lx + $slot * $step}]
    place_pin -pin_name $port -layer $pin_layer -location [list $x $edge_y] \
      -pin_size $pin_size -force_to_die_boundary
    incr slot
  }
  incr slot
}
utl::info FLW 12 [format "%d pins on the port edge, %.2f um apart" $count $step]
