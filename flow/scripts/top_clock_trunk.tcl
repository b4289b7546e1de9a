# The core clock climbs the central channel from its port to a hub halfway up
# the partition array. Equal chains run from the hub down and up to the ends
# of the channel, where one buffer drives each pair of partition clock pins
# and others start the taps of the band beside them: its registers and clock
# gates. In the south band each score map has a tap of its own halfway to its
# clock pin, so that the two maps' branches match and each can be lined up
# alone. The tree builder then grows
# the gated clocks' trees and the band trees below the taps, and
# top_clock_balance.tcl lines the taps up with the partitions once the trees
# stand.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::trunk_stages {}
set hop [expr {400.0 * $dbu}]

# first row at or beyond y, searching up (1) or down (-1), where a buffer at x
# stays inside a row, clear of every hard placement blockage and earlier
# stage, and wholly inside or outside each exclusive region
proc free_place {x y direction} {
  set block [ord::get_db_block]
  set width [$::trunk_master getWidth]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} {
      continue
    }
    set row_y [$box yMin]
    if {($direction > 0 && $row_y < $y) || ($direction < 0 && $row_y > $y)} {
      continue
    }
    lappend rows [list $row_y $row]
  }
  set rows [lsort -integer -index 0 -[expr {$direction > 0 ? "increasing" : "decreasing"}] $rows]
  foreach entry $rows {
    lassign $entry row_y row
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set left [expr {$origin + (($x - $origin) / $site) * $site}]
    set top [expr {$row_y + [$::trunk_master getHeight]}]
    set boxes {}
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} {
        lappend boxes [$blockage getBBox]
      }
    }
    foreach name $::trunk_stages {
      lappend boxes [[$block findInst $name] getBBox]
    }
    set blocked 0
    foreach box $boxes {
      if {$left < [$box xMax] && $left + $width > [$box xMin] && $row_y < [$box yMax] && $top > [$box yMin]} {
        set blocked 1
        break
      }
    }
    foreach region [$block getRegions] {
      if {[$region getRegionType] ne "EXCLUSIVE"} {
        continue
      }
      foreach box [$region getBoundaries] {
        set overlaps [expr {$left < [$box xMax] && $left + $width > [$box xMin] && $row_y < [$box yMax] && $top > [$box yMin]}]
        set inside [expr {$left >= [$box xMin] && $left + $width <= [$box xMax] && $row_y >= [$box yMin] && $top <= [$box yMax]}]
        if {$overlaps && !$inside} {
          set blocked 1
        }
      }
    }
    if {!$blocked} {
      return [list $left $row_y [$row getOrient]]
    }
  }
  utl::error FLW 110 "no free row for a trunk buffer near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# a fixed buffer near x y driven by the given net; returns its output net,
# which takes the given name, and the buffer is named after it
proc add_stage {name x y direction input} {
  set block [ord::get_db_block]
  lassign [free_place $x $y $direction] left bottom orient
  set inst [odb::dbInst_create $block $::trunk_master ${name}_driver]
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::trunk_stages ${name}_driver
  return $output
}

# clocks
# the clock whose port reaches the partitions gets the trunk, and every other
# clock a tree of its own from its port
set core_port ""
set tree_nets {}
foreach clock [all_clocks] {
  set port [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
  set blocks 0
  foreach iterm [[$port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      incr blocks
    }
  }
  if {$blocks > 0} {
    set core_port $port
  } else {
    lappend tree_nets [[$port getNet] getName]
  }
}
if {$core_port eq ""} {
  utl::error FLW 111 "no clock port reaches a partition"
}
set core_net [$core_port getNet]

# sinks
set partition_pins {}
set map_pins {}
set register_pins {}
foreach iterm [$core_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $::env(SRAM_MASTER)} {
    lappend map_pins $iterm
  } elseif {[$master getType] eq "BLOCK"} {
    lappend partition_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
if {[llength $partition_pins] != 4} {
  utl::error FLW 112 "expected four partition clock pins, found [llength $partition_pins]"
}

# channel and hub
set pin_x {}
set pin_y {}
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] ok x y
  lappend pin_x $x
  lappend pin_y $y
}
set channel_x [expr {round(([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2.0)}]
set channel_x [expr {$channel_x - [$::trunk_master getWidth] / 2}]
set lower_y [tcl::mathfunc::min {*}$pin_y]
set upper_y [tcl::mathfunc::max {*}$pin_y]
set hub_y [expr {($lower_y + $upper_y) / 2}]

foreach iterm [concat $partition_pins $map_pins $register_pins] {
  $iterm disconnect
}

# root and climb to the hub
set root_y [lindex [free_place $channel_x [[$core_port getBBox] yMax] 1] 1]
set net [add_stage clk_trunk_root $channel_x $root_y 1 $core_net]
set climb [expr {int(ceil(($hub_y - $root_y) / $hop))}]
for {set step 1} {$step <= $climb} {incr step} {
  set y [expr {round($root_y + $step * ($hub_y - $root_y) / double($climb))}]
  set net [add_stage clk_trunk_climb_$step $channel_x $y 1 $net]
}
set hub_net $net

# equal chains from the hub to both ends of the channel
set reach [expr {int(ceil(($hub_y - $lower_y) / $hop))}]
set down $hub_net
set up $hub_net
for {set step 1} {$step <= $reach} {incr step} {
  set offset [expr {round($step * ($hub_y - $lower_y) / double($reach))}]
  set down [add_stage clk_trunk_down_$step $channel_x [expr {$hub_y - $offset}] 1 $down]
  set up [add_stage clk_trunk_up_$step $channel_x [expr {$hub_y + $offset}] -1 $up]
}

# ends
# the buffers of both ends stand in the band just outside the channel
set row_height [$::trunk_master getHeight]
set end [dict create \
  south [list $down [expr {$lower_y - $row_height}] -1] \
  north [list $up $upper_y 1]]
set sinks [dict create]
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] ok x y
  dict lappend sinks [expr {$y < $hub_y ? "south" : "north"}],parts $iterm
}
set map_kinds {}
foreach iterm $map_pins {
  if {![regexp {^u_([a-z]+)_map} [[$iterm getInst] getName] -> kind]} {
    utl::error FLW 115 "score map [[$iterm getInst] getName] has no kind in its name"
  }
  dict lappend sinks south,map_$kind $iterm
  lappend map_kinds map_$kind
}
foreach iterm $register_pins {
  set inst [$iterm getInst]
  set side [expr {[[$inst getBBox] yMin] < $hub_y ? "south" : "north"}]
  dict lappend sinks $side,registers $iterm
}

set taps {}
foreach side {south north} {
  lassign [dict get $end $side] feed y direction
  foreach kind [concat parts registers [lsort $map_kinds]] {
    if {![dict exists $sinks $side,$kind]} {
      continue
    }
    set name [expr {$kind eq "registers" ? "clk_$side" : "clk_${kind}_$side"}]
    if {[string match map_* $kind]} {
      # A score map's tap stands halfway to its clock pin, just above the
      # map, so that its delay stages stay out of the channel's crowded mouth.
      lassign [[lindex [dict get $sinks $side,$kind] 0] getAvgXY] ok pin_x pin_y
      set tap [add_stage $name [expr {($channel_x + $pin_x) / 2}] $pin_y 1 $feed]
    } else {
      set tap [add_stage $name $channel_x $y $direction $feed]
    }
    foreach iterm [dict get $sinks $side,$kind] {
      $iterm connect $tap
    }
    if {$kind eq "registers"} {
      lappend taps $name
    }
    utl::info FLW 113 "$name drives [llength [dict get $sinks $side,$kind]] clock pins"
  }
}
global_connect
source [file join [file dirname [info script]] top_channel.tcl]
utl::info FLW 114 [format "trunk of %d buffers, hub at %.2f um" \
  [llength $::trunk_stages] [expr {$hub_y / double($dbu)}]]

# tree builder
# The gated clocks get their trees first, so that the band trees built next
# from the taps allow for the gate and the tree behind each clock gate. The
# trunk is left as built. The gated trees are made of buffers alone, because
# the flow copies the clock network's inverters out to their loads after this
# script, which took leaves of inverter trees over the fanout limit.
set gated {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
    lappend gated [[[$inst findITerm GCLK] getNet] getName]
  }
}
set buffers [lsort -unique [lmap cell [get_lib_cells */sg13g2_buf_*] {get_name $cell}]]
set cluster_size [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_buffer_max_cap_derate $::env(CTS_CAP_DERATE)]
clock_tree_synthesis {*}$cluster_size -buf_list $buffers -clk_nets $gated
set ::env(CTS_ARGS) [list {*}$cluster_size -clk_nets [concat $tree_nets $taps]]
