set input $::env(CHECK_INPUT)
set config_file $::env(CHECK_CONFIG)

# settings of the flow
set settings {}
set config [open $config_file]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    fail settings "$name is not set in the flow's settings"
    return ""
  }
  return [dict get $settings $name]
}

set passed 0
set failed 0

proc pass {item text} {
  global passed
  incr passed
  puts "PASS $item: $text"
}

proc fail {item text} {
  global failed
  incr failed
  puts "FAIL $item: $text"
}

proc outcome {item problems text} {
  if {[llength $problems] == 0} {
    pass $item $text
  } else {
    set count [llength $problems]
    fail $item "$count [expr {$count == 1 ? "problem" : "problems"}]: [join [lrange $problems 0 7] {; }]"
  }
}

# layout
if {[file extension $input] eq ".def"} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $input
} else {
  read_db $input
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set design [$block getName]

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc plain {name} {
  string map {\\ {}} $name
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_lx die_ly die_ux die_uy

set blocks {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend blocks $inst
  } elseif {[string match CORE* [$master getType]]} {
    lappend cells $inst
  }
}

# the side of the die that a pin touches
proc pin_side {bterm} {
  global die_lx die_ly die_ux die_uy
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      if {abs($y0 - $die_ly) < 0.01} {
        lappend sides south
      } elseif {abs($y1 - $die_uy) < 0.01} {
        lappend sides north
      } elseif {abs($x0 - $die_lx) < 0.01} {
        lappend sides west
      } elseif {abs($x1 - $die_ux) < 0.01} {
        lappend sides east
      }
    }
  }
  if {[llength [lsort -unique $sides]] != 1} {
    return none
  }
  return [lindex $sides 0]
}

proc pin_center {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  set box [$bpin getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc signal_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports $bterm
    }
  }
  return $ports
}

# routing layers
proc check_layers {top_layer} {
  set problems {}
  set max_layer [setting MAX_ROUTING_LAYER]
  if {$max_layer ne $top_layer} {
    lappend problems "MAX_ROUTING_LAYER is $max_layer, not $top_layer"
  }
  foreach name [dict keys $::settings] {
    if {[string match *LAYER* $name] && [string match *TopMetal2* [dict get $::settings $name]]} {
      lappend problems "$name names TopMetal2"
    }
  }
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [$wire getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
          lappend problems "[$net getName] has TopMetal2 shapes"
          break
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal2"} {
          lappend problems "pin [$bterm getName] on TopMetal2"
        }
      }
    }
  }
  outcome layers $problems "signals up to $top_layer, nothing on TopMetal2"
}

# scan chains, traced from scan_in[i] through the scan data pins
proc check_scan {spec limit} {
  set block [ord::get_db_block]
  set problems {}
  set on_chain 0
  set chains {}
  foreach {clock first count} $spec {
    for {set index 0} {$index < $count} {incr index} {
      lappend chains [expr {$first + $index}]
    }
  }
  foreach chain $chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend problems "scan_in\[$chain\] is missing or open"
      continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    while {1} {
      set next ""
      set ended 0
      set nets [list $net]
      while {[llength $nets] > 0 && $next eq ""} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
          set pin [[$iterm getMTerm] getName]
          set driven [$iterm getInst]
          if {$pin eq "SCD"} {
            set next $driven
          } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$driven getMaster] getName]]} {
            # repair buffers and hold delay cells may stand between two flops
            # of a chain
            foreach output [$driven getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
              }
            }
          }
        }
        foreach bterm [$net getBTerms] {
          if {[$bterm getName] eq "scan_out\[$chain\]"} {
            set ended 1
          }
        }
      }
      if {$next eq ""} {
        break
      }
      incr length
      set last $next
      set net [[$next findITerm Q] getNet]
      if {$net eq "NULL" || $length > 100000} {
        break
      }
    }
    incr on_chain $length
    if {!$ended} {
      lappend problems "chain $chain does not reach scan_out\[$chain\] ($length flops)"
    } elseif {$length > $limit} {
      lappend problems "chain $chain holds $length flops"
    } elseif {[regexp {(^|[./])stage(1|\[0\])(\[[0-9]+\])?(\$|$)} [plain [$last getName]]]} {
      lappend problems "chain $chain ends on the synchronizer stage [plain [$last getName]]"
    } else {
      puts "  chain $chain: $length flops"
    }
  }
  # plain flops are named df* and latches dlh* or dll*, so that the delay
  # cells of hold repair (dlygate*) are not taken for latches
  set flops 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $name]} {
      incr flops
    } elseif {[regexp {^sg13g2_(df|dlh|dll)} $name]} {
      lappend problems "[plain [$inst getName]] is no scan flop ($name)"
    }
  }
  if {$flops != $on_chain} {
    lappend problems "$on_chain of $flops scan flops are on the chains"
  }
  outcome scan $problems "[llength $chains] chains of at most $limit flops hold all $flops flops"
}

if {$design eq "sos_part"} {
  set sram_master [setting SRAM_MASTER]
  lassign [setting MACRO_PLACE_HALO] halo_x halo_y

  # utilization at the start of placement
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set macro_area 0.0
  foreach inst $blocks {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  lassign $core core_lx core_ly core_ux core_uy
  set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set text [format "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macro_area $core_area]
  if {abs($utilization - 53.0) <= 1.0} {
    pass utilization $text
  } else {
    fail utilization "$text, not 53% within a point"
  }

  # macro orientation and place
  set problems {}
  set found {}
  foreach inst $blocks {
    set name [plain [$inst getName]]
    if {[[$inst getMaster] getName] ne $sram_master} {
      lappend problems "$name is a [[$inst getMaster] getName]"
      continue
    }
    if {![regexp {u_lane([01])[./]u_bank[./]u_ram_(lo|hi)} $name -> lane bank]} {
      lappend problems "$name belongs to no lane bank"
      continue
    }
    set want [expr {$bank eq "lo" ? "MX" : "R0"}]
    if {[$inst getOrient] ne $want} {
      lappend problems "$name is [$inst getOrient], not $want"
    }
    dict set found $lane$bank [box_um [$inst getBBox]]
  }
  if {[dict size $found] != 4} {
    lappend problems "[dict size $found] of the four lane macros found"
  } else {
    foreach lane {0 1} {
      if {[lindex [dict get $found ${lane}lo] 3] > [lindex [dict get $found ${lane}hi] 1]} {
        lappend problems "lane $lane: u_ram_lo is not below u_ram_hi"
      }
    }
    if {[lindex [dict get $found 0lo] 2] > [lindex [dict get $found 1lo] 0]} {
      lappend problems "lane 0 is not west of lane 1"
    }
  }
  outcome orientation $problems "u_ram_lo MX below u_ram_hi R0, lane 0 west of lane 1"

  # keep-outs
  set problems {}
  foreach macro $blocks {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    set keepout [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
    foreach inst $cells {
      if {[$inst isPlaced] && [overlaps [box_um [$inst getBBox]] $keepout]} {
        lappend problems "[plain [$inst getName]] within $halo_x um of [plain [$macro getName]]"
      }
    }
  }
  outcome keepout $problems "no cell over a macro or within its halo of $halo_x um"

  # pins
  set problems {}
  set east_x -1
  set east_pin ""
  foreach bterm [signal_ports] {
    set side [pin_side $bterm]
    if {$side ne "south"} {
      lappend problems "[$bterm getName] is on side $side"
      continue
    }
    set x [lindex [pin_center $bterm] 0]
    if {$x > $east_x} {
      set east_x $x
      set east_pin [$bterm getName]
    }
  }
  if {$east_pin ne "clk"} {
    lappend problems "the east end of the port edge holds $east_pin, not clk"
  }
  outcome pins $problems "every signal pin on the south edge, clk at its east end"

  check_scan [setting SCAN_CHAINS] 1050
  check_layers Metal5
} elseif {$design eq "sos_top"} {
  set channel_limit 60.0

  # partitions
  set problems {}
  set parts {}
  foreach inst $blocks {
    set name [plain [$inst getName]]
    if {[regexp {^u_part([0-3])$} $name -> index]} {
      dict set parts $index $inst
    }
  }
  set want {0 R0 1 MY 2 MX 3 R180}
  if {[dict size $parts] != 4} {
    lappend problems "[dict size $parts] of four partitions found"
  } else {
    dict for {index orient} $want {
      set inst [dict get $parts $index]
      if {[$inst getOrient] ne $orient} {
        lappend problems "u_part$index is [$inst getOrient], not $orient"
      }
    }
    lassign [box_um [[dict get $parts 0] getBBox]] p0x0 p0y0 p0x1 p0y1
    lassign [box_um [[dict get $parts 1] getBBox]] p1x0 p1y0 p1x1 p1y1
    lassign [box_um [[dict get $parts 2] getBBox]] p2x0 p2y0 p2x1 p2y1
    lassign [box_um [[dict get $parts 3] getBBox]] p3x0 p3y0 p3x1 p3y1
    set vertical [expr {$p1x0 - $p0x1}]
    set horizontal [expr {$p2y0 - $p0y1}]
    if {$vertical <= 0 || $vertical > $channel_limit + 0.01} {
      lappend problems [format "central channel %.2f um" $vertical]
    }
    if {$horizontal <= 0 || $horizontal > $channel_limit + 0.01} {
      lappend problems [format "row channel %.2f um" $horizontal]
    }
    if {abs($p2x0 - $p0x0) > 0.01 || abs($p3x0 - $p1x0) > 0.01 || abs($p3y0 - $p2y0) > 0.01 || abs($p1y0 - $p0y0) > 0.01} {
      lappend problems "the partitions are not two by two"
    }
  }
  outcome orientation $problems "u_part0 R0, u_part1 MY, u_part2 MX, u_part3 R180, channels at most $channel_limit um"

  # keep-outs and channels
  # cells stay off the partitions and the SRAMs, and only buffers and
  # inverters stand in the central channel
  set problems {}
  lassign [setting MACRO_PLACE_HALO] halo_x halo_y
  if {[dict size $parts] == 4} {
    set central [list $p0x1 $p0y0 $p1x0 $p3y1]
    set row_west [list $p0x0 $p0y1 $p0x1 $p2y0]
    set row_east [list $p1x0 $p1y1 $p1x1 $p3y0]
    foreach inst $cells {
      if {![$inst isPlaced]} {
        continue
      }
      set box [box_um [$inst getBBox]]
      set master [[$inst getMaster] getName]
      set repeater [regexp {^sg13g2_(buf|inv)_} $master]
      if {[overlaps $box $central] && !$repeater} {
        lappend problems "[plain [$inst getName]] ($master) in the central channel"
      } elseif {[overlaps $box $row_west] || [overlaps $box $row_east]} {
        lappend problems "[plain [$inst getName]] ($master) in the row channel"
      }
    }
  }
  foreach macro $blocks {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    if {[regexp {^u_part} [plain [$macro getName]]]} {
      set keepout [list $x0 $y0 $x1 $y1]
    } else {
      set keepout [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
    }
    foreach inst $cells {
      if {[$inst isPlaced] && [overlaps [box_um [$inst getBBox]] $keepout]} {
        lappend problems "[plain [$inst getName]] over or beside [plain [$macro getName]]"
      }
    }
  }
  outcome keepout $problems "no cell over a partition or by an SRAM, repeaters alone in the central channel"

  # pins
  set problems {}
  # the bands lie below and above the partitions
  if {[dict size $parts] == 4} {
    set south_top $p0y0
    set north_bottom $p2y1
  } else {
    set south_top $die_ly
    set north_bottom $die_uy
  }
  set middle [expr {($die_lx + $die_ux) / 2.0}]
  foreach bterm [signal_ports] {
    set name [plain [$bterm getName]]
    set side [pin_side $bterm]
    lassign [pin_center $bterm] x y
    if {[regexp {^(load|desc)_} $name]} {
      set want west
    } elseif {[regexp {^(res|cfg|reg)_} $name]} {
      set want east
    } else {
      set want south
    }
    if {$side ne $want} {
      lappend problems "$name is on side $side, not $want"
      continue
    }
    if {[regexp {^load_data\[([0-9]+)\]$} $name -> bit]} {
      if {$bit < 128 && $y > $south_top} {
        lappend problems "$name is not beside the south band"
      } elseif {$bit >= 128 && $y < $north_bottom} {
        lappend problems "$name is not beside the north band"
      }
    }
    if {$name in {clk rst_n} && abs($x - $middle) > 100.0} {
      lappend problems [format "%s is %.0f um from the middle of the south edge" $name [expr {$x - $middle}]]
    }
  }
  outcome pins $problems "load and descriptor west, result and register port east, clock, reset and test south"

  check_scan [setting SCAN_CHAINS] 1050
  check_layers TopMetal1
} else {
  fail design "no targets for a design named $design"
}

if {$failed == 0} {
  puts "FLOORPLAN PASS ($passed checks on $design)"
} else {
  puts "FLOORPLAN FAIL ($failed of [expr {$passed + $failed}] checks on $design)"
  exit 1
}
