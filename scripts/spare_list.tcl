# A spare flop sits in a scan chain on the clock tree: its clock pin is on a
# clock net, its scan enable on the scan enable's tree, its scan input comes
# from a flop or a scan input port through buffers, and its output goes only
# to scan inputs or a scan output port. Every other spare input is tied.
proc is_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}
proc is_scan_input {iterm} {
  return [expr {[is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "SCD"}]
}
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

# the flop or port behind a net, through buffers and pairs of inverters
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {$inversions % 2 ? "" : [$bterm getName]}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return [expr {$inversions % 2 ? "" : $driver}]
    }
    if {[string match sg13g2_inv* [[$driver getMaster] getName]]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# whether a net reaches only scan inputs and scan output ports, through buffers
proc scan_only {net} {
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [is_scan_input $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm [expr {[string match sg13g2_inv* [[$inst getMaster] getName]] ? "Y" : "X"}]]
    if {![is_buffer $inst] || ![scan_only [$output getNet]]} {
      return 0
    }
  }
  return 1
}

proc flop_pin_allowed {pin net} {
  switch $pin {
    CLK {return [expr {[$net getSigType] eq "CLOCK"}]}
    SCE {return [expr {[source_of $net] eq "scan_en"}]}
    SCD {
      set source [source_of $net]
      return [expr {[string match scan_in* $source] || ($source ne "" && [is_flop $source])}]
    }
  }
  return 0
}

# The whole check runs under catch, so that an error still ends on a FAIL
# line, and a list is written only when every spare passes.
if {[catch {
  if {![info exists ::env(SPARE_LIST)] || $::env(SPARE_LIST) eq ""} {
    error "SPARE_LIST names no file"
  }
  set list_file $::env(SPARE_LIST)
  file delete -force $list_file
  if {![info exists ::env(SPARE_DB)] || ![file isfile $::env(SPARE_DB)]} {
    error "SPARE_DB names no file"
  }
  read_db $::env(SPARE_DB)
  set block [ord::get_db_block]
  set level [$block getName]
  set scale [$block getDbUnitsPerMicron]

  # spares and the tie nets of each cluster
  set failed {}
  set spares {}
  set tie_nets [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match spare_c* $name]} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    set cell [string range $master_name 7 end]
    if {![regexp {^spare_c([0-9]{2,})_(\w+)_[0-9]+$} $name -> cluster named_cell] || $named_cell ne $cell} {
      lappend failed "$name ($master_name) does not follow spare_c<cluster>_<cell>_<index>"
      continue
    }
    if {![$inst isPlaced]} {
      lappend failed "$name is not placed"
      continue
    }
    lappend spares [list $inst $name $master_name $cluster]
    if {[string match tie* $cell]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          dict set tie_nets [string map {\\ {}} [[$iterm getNet] getName]] $cluster
        }
      }
    }
  }
  if {[llength $spares] == 0} {
    lappend failed "$::env(SPARE_DB) holds no spare"
  }

  set rows {}
  foreach spare $spares {
    lassign $spare inst name master_name cluster
    set inputs {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          lappend failed "$name/$pin is on no net"
          continue
        }
        set net_name [string map {\\ {}} [$net getName]]
        lappend inputs "$pin=$net_name"
        if {[dict exists $tie_nets $net_name] && [dict get $tie_nets $net_name] eq $cluster} {
          continue
        }
        if {[is_flop $inst] && [flop_pin_allowed $pin $net]} {
          continue
        }
        lappend failed "$name/$pin is on $net_name, which no tie cell of cluster $cluster drives"
      } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ![string match tie* [string range $master_name 7 end]]} {
        if {![is_flop $inst] || ![scan_only $net]} {
          lappend failed "$name/$pin drives [string map {\\ {}} [$net getName]], which reaches more than scan inputs of flops"
        }
      }
    }

    set box [$inst getBBox]
    regsub {_[0-9]+$} [string range $master_name 7 end] {} kind
    lappend rows [list $name $kind $master_name $cluster \
      [format %.3f [expr {double([$box xMin]) / $scale}]] [format %.3f [expr {double([$box yMin]) / $scale}]] \
      [$inst getOrient] [join [lsort -dictionary $inputs] " "]]
  }

  foreach problem $failed {
    puts "spare_list $level: $problem"
  }
  if {[llength $failed] > 0} {
    set more [expr {[llength $failed] - 1}]
    puts "spare_list $level: FAIL ([lindex $failed 0][expr {$more > 0 ? ", and $more more" : ""}])"
    exit 1
  }

  # fields with a comma or a quote are quoted
  set output [open $list_file w]
  puts $output "name,kind,master,cluster,x_um,y_um,orientation,inputs"
  foreach row [lsort -dictionary -index 0 $rows] {
    set fields {}
    foreach field $row {
      if {[regexp {[,"]} $field]} {
        set field "\"[string map {\" \"\"} $field]\""
      }
      lappend fields $field
    }
    puts $output [join $fields ,]
  }
  close $output
  puts "spare_list $level: PASS ([llength $rows] spares in [llength [lsort -unique [lmap row $rows {lindex $row 3}]]] clusters written to $list_file)"
} message]} {
  puts "spare_list: FAIL (cannot run: $message)"
  exit 1
}
