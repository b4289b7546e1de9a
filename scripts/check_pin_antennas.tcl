source [file join [file dirname [info script]] .. flow scripts pin_antennas.tcl]

# the layout that the abstract was written from, where one is given, with the
# technology and cell LEFs for a DEF
set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : ""}]
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach file $::env(CHECK_LEFS) {
    read_lef $file
  }
  if {$layout ne ""} {
    read_def $layout
  }
}

set lef $::env(CHECK_LEF)
set name [file rootname [file tail $lef]]
read_lef $lef
set master [[ord::get_db] findMaster $name]
if {$master eq "NULL"} {
  puts "FAIL pin_antennas: [file tail $lef] holds no macro $name"
  exit 1
}

# inputs that the level's sign-off configuration lets stay unread
set unread {}
if {[info exists ::env(CHECK_CONFIG)] && $::env(CHECK_CONFIG) ne ""} {
  set unread [unread_inputs $::env(CHECK_CONFIG)]
}

set pins 0
set bare {}
set problems {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set pin [$mterm getName]
  if {[gate_area $mterm] > 0 || [antenna_total [$mterm getDiffArea]] > 0} {
    if {[antenna_total [$mterm getPartialMetalArea]] == 0} {
      lappend problems "$pin has no metal area"
    }
  } elseif {$pin in $unread && [$mterm getIoType] eq "INPUT"} {
    lappend bare $pin
  } else {
    lappend problems "$pin has no gate or diffusion area"
  }
}
if {$pins == 0} {
  lappend problems "no signal pin"
}
if {$layout ne ""} {
  lappend problems {*}[check_pin_antennas $master $unread]
}

if {[llength $problems] > 0} {
  puts "FAIL pin_antennas: [file tail $lef]: [llength $problems] problems in $pins signal pins:\
    [join [lrange $problems 0 7] {; }]"
  exit 1
}
puts "PASS pin_antennas: [file tail $lef]: $pins signal pins, [llength $bare] of them unread inputs without\
  antenna areas[expr {$layout eq "" ? "" : ", areas as in [file tail $layout]"}]"
