set step $::env(HANDOFF_STEP)
set name $::env(HANDOFF_NAME)
set out $::env(HANDOFF_OUT)
file mkdir $out
read_db $::env(HANDOFF_DB)

switch $step {
  timing {
    set corner $::env(HANDOFF_CORNER)
    define_corners $corner
    foreach library $::env(HANDOFF_LIBS) {
      read_liberty -corner $corner $library
    }
    read_spef -corner $corner $::env(HANDOFF_SPEF)

    # A net that the parasitics miss would enter the model as an ideal wire.
    # Tie cells drive constants, and an input port that nothing reads and an
    # output that drives nothing (a spare cell's) have no wire, so their nets
    # may go without.
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers\.(.*?)Found} $text -> count listed]} {
      puts "handoff: the parasitics' annotation of $name was not reported"
      exit 1
    }
    set unannotated {}
    foreach driver [split [string trim $listed] "\n"] {
      set driver [string trim $driver]
      set port [get_ports -quiet $driver]
      if {$port ne "" && [get_property $port direction] eq "input" &&
          [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]] == 0} {
        continue
      }
      set pin [get_pins -quiet $driver]
      if {$pin ne "" && [get_property $pin direction] eq "output"} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
            && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0)} {
          continue
        }
      }
      if {$pin eq "" || ![string match *_tie* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend unannotated $driver
      }
    }
    if {[llength $unannotated] > 0} {
      puts "handoff: $name $corner: [llength $unannotated] drivers have no parasitics in\
        [file tail $::env(HANDOFF_SPEF)], such as [lindex $unannotated 0]"
      exit 1
    }

    # The model would count the clock port's driving cell into every arc, so
    # the layout's constraints are read without their driving cells.
    set source [open $::env(HANDOFF_SDC)]
    set filtered [file join $out ${name}_$corner.model.sdc]
    set target [open $filtered w]
    foreach line [split [read $source] "\n"] {
      if {![string match set_driving_cell* $line]} {
        puts $target $line
      }
    }
    close $source
    close $target
    set ::clock_tree_built 1
    read_sdc $filtered
    file delete $filtered
    set_propagated_clock [all_clocks]

    # clock insertion that the model carries
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    puts [format "handoff: %s %s clock insertion %.3f to %.3f ns at %d register clock pins" \
      $name $corner [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]

    set_clock_latency -source 0 [all_clocks]
    write_timing_model -scene $corner [file join $out ${name}_$corner.lib]
  }

  constraints {
    # The port budgets are set against the layout's mean clock arrival by the
    # sign-off helper that the SDC sources. Written out here, they name the
    # reference pin that it chose at the slow corner, so the copy reads in any
    # tool without the helper.
    define_corners slow
    foreach library $::env(HANDOFF_LIBS) {
      read_liberty -corner slow $library
    }
    read_spef -corner slow $::env(HANDOFF_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp [file join $out ${name}_$::env(HANDOFF_MODE).resolved.sdc]
  }

  abstract {
    # Metal1 to Metal5 are closed over the whole die. TopMetal1 holds the
    # supply straps, which the chip reaches from TopMetal2, so every strap
    # becomes a pin, including those drawn over the partitions after the grid,
    # and only the shapes of other nets stay as obstructions.
    set lef [file join $out $name.lef]
    write_abstract_lef -bloat_occupied_layers $lef.closed
    write_abstract_lef -bloat_factor 0 $lef.exact

    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set straps {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
            dict lappend straps [$net getName] [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] {
              format %.3f [expr {$value / $dbu}]
            }]
          }
        }
      }
    }

    # pin shapes of the supplies and the TopMetal1 obstructions
    set source [open $lef.exact]
    set exact [split [read $source] "\n"]
    close $source
    set pins {}
    set obstructions {}
    set pin ""
    set section ""
    set layer ""
    foreach line $exact {
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set section pin
      } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set section obstruction
      } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      } elseif {$layer eq "TopMetal1" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        set box [lmap value [list $x0 $y0 $x1 $y1] { format %.3f $value }]
        if {$section eq "pin" && [dict exists $straps $pin]} {
          dict lappend pins $pin $box
        } elseif {$section eq "obstruction"} {
          lappend obstructions $box
        }
      }
    }
    set problems {}
    foreach net [dict keys $straps] {
      if {![dict exists $pins $net]} {
        lappend problems "supply $net has no pin"
      }
    }

    # a shape that lies within a strap is part of it
    proc within {box boxes} {
      lassign $box x0 y0 x1 y1
      foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1 && $box ne $other} {
          return 1
        }
      }
      return 0
    }
    set all_straps [concat {*}[dict values $straps]]
    set kept {}
    foreach box $obstructions {
      if {$box ni $all_straps && ![within $box $all_straps]} {
        lappend kept $box
      }
    }
    dict for {net boxes} $pins {
      set shapes [lsort -real -index 0 [lsort -unique [concat $boxes [dict get $straps $net]]]]
      dict set pins $net [lmap box $shapes {
        if {[within $box $shapes]} continue
        set box
      }]
    }
    foreach box $kept {
      lassign $box x0 y0 x1 y1
      foreach strap $all_straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$x0 < $sx1 && $sx0 < $x1 && $y0 < $sy1 && $sy0 < $y1} {
          lappend problems "TopMetal1 obstruction $box crosses the strap $strap"
        }
      }
    }

    # the closed abstract with those pins and obstructions on TopMetal1
    set source [open $lef.closed]
    set closed [split [read $source] "\n"]
    close $source
    set target [open $lef w]
    set pin ""
    set obstruction 0
    set layer ""
    foreach line $closed {
      set skip 0
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set layer ""
      } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set obstruction 1
        set pin ""
        set layer ""
      } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
        if {[llength $kept] > 0} {
          puts $target "    LAYER TopMetal1 ;"
          foreach box $kept {
            puts $target "     RECT  [join $box { }] ;"
          }
        }
        set obstruction 0
      } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        if {$layer in {TopVia2 TopMetal2}} {
          lappend problems "the layout uses $layer"
        }
        if {$layer eq "TopMetal1" && $obstruction} {
          set skip 1
        } elseif {$layer eq "TopMetal1" && [dict exists $pins $pin]} {
          puts $target $line
          foreach box [dict get $pins $pin] {
            puts $target "        RECT  [join $box { }] ;"
          }
          set skip 1
        }
      } elseif {[regexp {^\s*(RECT|POLYGON)\s} $line] && $layer eq "TopMetal1" && ($obstruction || [dict exists $pins $pin])} {
        set skip 1
      }
      if {!$skip} {
        puts $target $line
      }
    }
    close $target
    file delete $lef.closed $lef.exact

    # read back, which stops on a statement the reader does not take
    read_lef $lef
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || [llength [$master getMTerms]] != [llength [$block getBTerms]]} {
      lappend problems "$name.lef does not read back with every pin of the block"
    }

    # antenna areas of the pins against the layout, with the inputs that
    # sign-off lets stay unread
    if {$master ne "NULL"} {
      set project [file dirname [file dirname [file normalize [info script]]]]
      source [file join $project flow scripts pin_antennas.tcl]
      lappend problems {*}[check_pin_antennas $master [unread_inputs [file join $project signoff $name.toml]]]
    }

    dict for {net boxes} $pins {
      puts "handoff: $name.lef: $net has [llength $boxes] TopMetal1 pin shapes"
    }
    puts "handoff: $name.lef: [llength $kept] TopMetal1 obstructions"
    if {[llength $problems] > 0} {
      foreach problem [lrange $problems 0 9] {
        puts "handoff: $problem"
      }
      file delete $lef
      exit 1
    }
  }

  default {
    puts "handoff: no step named $step"
    exit 1
  }
}
