if {[llength $argv] != 1} {
    puts stderr "usage: tclsh scripts/tech_setup.tcl OUT_DIR"
    exit 2
}
set out [file normalize [lindex $argv 0]]

foreach name {FLOW_HOME PDK_ROOT} {
    if {![info exists env($name)]} {
        puts stderr "tech_setup: $name is not set"
        exit 1
    }
}
set platform_source [file join $env(FLOW_HOME) platforms ihp-sg13g2]
set sram_source [file join $env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
foreach folder [list $platform_source $sram_source] {
    if {![file isdirectory $folder]} {
        puts stderr "tech_setup: $folder is missing"
        exit 1
    }
}

# withdrawn shapes
set withdrawn {}
set channel [open [file join [file dirname [info script]] withdrawn_macros.txt]]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend withdrawn $line
    }
}
close $channel

proc view_of {file_name macros} {
    foreach macro $macros {
        if {$file_name eq $macro || [string match $macro.* $file_name] \
                || [string match ${macro}_* $file_name]} {
            return $macro
        }
    }
    return ""
}

# memories by listing the kit
set kit_memories [lsort [lmap path [glob -directory [file join $sram_source lef] *.lef] {
    file rootname [file tail $path]
}]]
set platform_memories [lsort [lmap path [glob -directory [file join $platform_source lef] *.lef] {
    set name [file rootname [file tail $path]]
    if {$name ni $kit_memories} continue
    set name
}]]
foreach macro $withdrawn {
    if {$macro ni $kit_memories} {
        puts stderr "tech_setup: $macro is not in the kit, so the release and the kit disagree"
        exit 1
    }
}

# link trees
proc mirror {source target withdrawn} {
    set removed 0
    file mkdir $target
    foreach path [lsort [glob -nocomplain -directory $source *]] {
        set name [file tail $path]
        if {[view_of $name $withdrawn] ne ""} {
            incr removed
            continue
        }
        if {[file isdirectory $path]} {
            incr removed [mirror $path [file join $target $name] $withdrawn]
        } else {
            file link -symbolic [file join $target $name] $path
        }
    }
    return $removed
}

file mkdir $out
set removed 0
foreach {source name} [list $platform_source ihp-sg13g2 $sram_source sg13g2_sram] {
    file delete -force [file join $out $name]
    set count [mirror $source [file join $out $name] $withdrawn]
    puts "tech_setup: $name left out $count views of withdrawn memories"
    incr removed $count
}
if {$removed == 0} {
    puts stderr "tech_setup: no view of a withdrawn memory was found"
    exit 1
}

# cut resistance
# The platform's RC settings give each via cut a tenth of the resistance that
# the technology LEF states, which sign-off's extraction puts back. The copy
# takes the LEF's values, so that the flow's estimates, its extraction and
# the partition's timing views see the vias as sign-off does.
set platform [file join $out ihp-sg13g2]
set channel [open [file join $platform lef sg13g2_tech.lef]]
set cut_resistance [dict create]
set layer ""
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
        dict set cut_resistance $layer $ohms
    } elseif {[regexp {^\s*END\s} $line]} {
        set layer ""
    }
}
close $channel
set rc_file [file join $platform setRC.tcl]
set channel [open $rc_file]
set lines [split [read $channel] \n]
close $channel
set replaced 0
set rewritten {}
foreach line $lines {
    if {[regexp {^set_layer_rc -via (\S+) -resistance \S+$} $line -> via]} {
        if {![dict exists $cut_resistance $via]} {
            puts stderr "tech_setup: the technology LEF gives no resistance for $via"
            exit 1
        }
        set line "set_layer_rc -via $via -resistance [expr {[dict get $cut_resistance $via] * 1e-3}]"
        incr replaced
    }
    lappend rewritten $line
}
if {$replaced == 0} {
    puts stderr "tech_setup: $rc_file sets no via resistance"
    exit 1
}
file delete $rc_file
set channel [open $rc_file w]
puts -nonewline $channel [join $rewritten \n]
close $channel
puts "tech_setup: $replaced via resistances taken from the technology LEF"

# memory list
set list_file [file join $out memories.txt]
set channel [open $list_file.new w]
set kept 0
foreach macro $kit_memories {
    if {$macro in $withdrawn} continue
    set where kit
    if {$macro in $platform_memories} {
        set where platform,kit
    }
    puts $channel "$macro\t$where"
    incr kept
}
close $channel
file rename -force $list_file.new $list_file
puts "tech_setup: [llength $kit_memories] memories in the kit, [llength $withdrawn] withdrawn, $kept in $list_file"
