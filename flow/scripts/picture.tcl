foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells listed in PICTURE_HIGHLIGHT stand out, which needs the tool's GUI
# (run offscreen), and PICTURE_AREA (microns, x0 y0 x1 y1) narrows the picture
set area {}
if {[info exists ::env(PICTURE_AREA)]} {
  set area [list -area $::env(PICTURE_AREA)]
}
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
  set listing [open $::env(PICTURE_HIGHLIGHT)]
  foreach name [split [string trim [read $listing]] "\n"] {
    gui::highlight_inst $name 0
  }
  close $listing
}

# cells, macros and blockages, and the signal and clock wiring of a routed
# layout, without the supply grid
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
save_image -width $::env(PICTURE_WIDTH) {*}$area \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $wires] \
  -display_option [list Nets/Clock $wires] \
  -display_option {Misc/Instances/Pins false} \
  $::env(PICTURE_PNG)

if {[gui::enabled]} {
  exit
}
