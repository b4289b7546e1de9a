# nearest spare of a kind, searched ring by ring around the point's bin
# until no bin further out can hold a nearer one
proc nearest {kind x y} {
  global size columns rows bins left bottom
  set column [expr {min(max(($x - $left) / $size($kind), 0), $columns($kind) - 1)}]
  set row [expr {min(max(($y - $bottom) / $size($kind), 0), $rows($kind) - 1)}]
  set best -1
  set best_name ""
  set last [expr {max($columns($kind), $rows($kind))}]
  for {set ring 0} {$ring <= $last} {incr ring} {
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      if {abs($i - $column) == $ring} {
        set js {}
        for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
          lappend js $j
        }
      } else {
        set js [lsort -unique [list [expr {$row - $ring}] [expr {$row + $ring}]]]
      }
      foreach j $js {
        if {![info exists bins($kind,$i,$j)]} {
          continue
        }
        foreach spare $bins($kind,$i,$j) {
          lassign $spare name spare_x spare_y
          set squared [expr {($spare_x - $x) ** 2 + ($spare_y - $y) ** 2}]
          if {$best < 0 || $squared < $best} {
            set best $squared
            set best_name $name
          }
        }
      }
    }
    if {$best >= 0 && sqrt($best) <= $ring * $size($kind)} {
      break
    }
  }
  return [list [expr {sqrt($best)}] $best_name]
}

set level [expr {[info exists ::env(REACH_LEVEL)] ? $::env(REACH_LEVEL) : "unnamed"}]

# The whole check runs under catch, so that an error still ends on a FAIL
# line that make can quote.
if {[catch {
  foreach name {REACH_DB REACH_SYNTH} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
      error "$name names no file"
    }
  }
  set kinds [lsort -unique $::env(SPARE_KINDS)]
  set limit $::env(SPARE_REACH)
  if {![string is double -strict $limit] || $limit <= 0} {
    error "SPARE_REACH is '$limit', not a distance in um"
  }
  if {[llength $kinds] == 0} {
    error "SPARE_KINDS lists no kind"
  }

  read_db $::env(REACH_DB)
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]

  # a planted fault for the check's own test
  if {[info exists ::env(REACH_PLANT)] && $::env(REACH_PLANT) ne ""} {
    puts "spare_reach $level: planting $::env(REACH_PLANT)"
    source $::env(REACH_PLANT)
  }

  # instance names of the synthesized netlist
  set synthesized [dict create]
  set netlist [open $::env(REACH_SYNTH)]
  foreach line [split [read $netlist] "\n"] {
    if {[regexp {^\s*(sg13g2_\w+)\s+(\S+)\s*\($} $line -> master name]} {
      dict set synthesized [string map {\\ {}} $name] $master
    }
  }
  close $netlist

  # control registers keep a spare within a closer reach
  set control_patterns {}
  set control_limit $limit
  if {[info exists ::env(SPARE_CONTROL)] && $::env(SPARE_CONTROL) ne ""} {
    set control_patterns $::env(SPARE_CONTROL)
    if {![info exists ::env(SPARE_CONTROL_REACH)] || ![string is double -strict $::env(SPARE_CONTROL_REACH)]} {
      error "SPARE_CONTROL is given without a SPARE_CONTROL_REACH in um"
    }
    set control_limit $::env(SPARE_CONTROL_REACH)
  }

  # logic cells and spares, by the centres of their placed boxes
  set failed {}
  set logic {}
  set unplaced {}
  set unknown [dict create]
  foreach kind $kinds {
    set spares($kind) {}
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [string map {\\ {}} [$inst getName]]
    if {[$master getType] eq "BLOCK" || [string match sg13g2_tie* $master_name]} {
      continue
    }
    set spare [string match spare_c* $name]
    if {!$spare && ![dict exists $synthesized $name]} {
      continue
    }
    if {![$inst isPlaced]} {
      lappend unplaced $name
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {!$spare} {
      set control 0
      foreach pattern $control_patterns {
        if {[string match $pattern $name]} {
          set control 1
          break
        }
      }
      lappend logic [list $name $master_name $x $y $control]
      continue
    }
    regsub {_[0-9]+$} [string range $master_name 7 end] {} kind
    if {$kind ni $kinds} {
      dict incr unknown $kind
      continue
    }
    lappend spares($kind) [list $name $x $y]
  }
  dict for {kind count} $unknown {
    lappend failed "$count spares of kind $kind, which SPARE_KINDS does not list"
  }
  if {[llength $unplaced] > 0} {
    lappend failed "[llength $unplaced] logic cells or spares are not placed, first [lindex $unplaced 0]"
  }
  if {[llength $logic] == 0} {
    lappend failed "no logic cell of $::env(REACH_SYNTH) is in $::env(REACH_DB)"
  }

  # a grid of bins for each kind, about one spare to a bin
  set die [$block getDieArea]
  set left [$die xMin]
  set bottom [$die yMin]
  foreach kind $kinds {
    set count [llength $spares($kind)]
    if {$count == 0} {
      lappend failed "kind $kind has no spare"
      continue
    }
    set size($kind) [expr {max($scale, int(sqrt(double([$die dx]) * [$die dy] / $count)))}]
    set columns($kind) [expr {[$die dx] / $size($kind) + 1}]
    set rows($kind) [expr {[$die dy] / $size($kind) + 1}]
    foreach spare $spares($kind) {
      lassign $spare name x y
      lappend bins($kind,[expr {($x - $left) / $size($kind)}],[expr {($y - $bottom) / $size($kind)}]) $spare
    }
  }

  # farthest logic cell from its nearest spare, kind by kind
  set farthest_all 0.0
  foreach kind $kinds {
    if {[llength $spares($kind)] == 0 || [llength $logic] == 0} {
      puts [format "spare_reach %s: %-8s %4d spares" $level $kind [llength $spares($kind)]]
      continue
    }
    set farthest -1
    set beyond 0
    set control_farthest 0.0
    set control_beyond 0
    set controls 0
    foreach cell $logic {
      lassign $cell name master_name x y control
      lassign [nearest $kind $x $y] distance spare
      set distance [expr {$distance / $scale}]
      if {$distance > $limit} {
        incr beyond
      }
      if {$control} {
        incr controls
        set control_farthest [expr {max($control_farthest, $distance)}]
        if {$distance > $control_limit} {
          incr control_beyond
        }
      }
      if {$distance > $farthest} {
        set farthest $distance
        set worst [list $name $master_name $spare]
      }
    }
    lassign $worst name master_name spare
    puts [format "spare_reach %s: %-8s %4d spares, farthest %s (%s) %.1f um from %s, control registers %.1f um" \
      $level $kind [llength $spares($kind)] $name $master_name $farthest $spare $control_farthest]
    set farthest_all [expr {max($farthest_all, $farthest)}]
    if {$beyond > 0} {
      lappend failed [format "%s: %d logic cells beyond %s um, farthest %.1f um" $kind $beyond $limit $farthest]
    }
    if {$control_beyond > 0} {
      lappend failed [format "%s: %d control registers beyond %s um, farthest %.1f um" \
        $kind $control_beyond $control_limit $control_farthest]
    }
  }

  foreach problem $failed {
    puts "spare_reach $level: $problem"
  }
  if {[llength $failed] > 0} {
    puts "spare_reach $level: FAIL ([join $failed {; }])"
    exit 1
  }
  set controls [llength [lsearch -all -index 4 $logic 1]]
  if {[llength $control_patterns] > 0 && $controls == 0} {
    puts "spare_reach $level: FAIL (no register matches SPARE_CONTROL)"
    exit 1
  }
  puts [format "spare_reach %s: PASS (%d logic cells within %s um of a spare of each of %d kinds, farthest %.1f um; %d control registers within %s um)" \
    $level [llength $logic] $limit [llength $kinds] $farthest_all $controls $control_limit]
} message]} {
  puts "spare_reach $level: FAIL (cannot run: $message)"
  exit 1
}
