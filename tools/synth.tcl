# usage: gatesyn tools/synth.tcl top NAME out DIR tech DIR sdc FILE threads N files {FILES} [blackbox NAME]
set options [dict create blackbox {} threads 1]
foreach {key value} $argv {
    dict set options $key $value
}
foreach key {top out tech sdc files} {
    if {![dict exists $options $key]} {
        error "synth.tcl: $key is not given"
    }
}
set top [dict get $options top]
set out [dict get $options out]
set platform [file join [dict get $options tech] ihp-sg13g2]
file mkdir $out

# libraries at the slow corner
read_liberty [file join $platform lib sg13g2_stdcell_slow_1p08V_125C.lib]
read_liberty [file join $platform lib RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
read_lef -tech [file join $platform lef sg13g2_tech.lef]
read_lef [file join $platform lef sg13g2_stdcell.lef]
read_lef [file join $platform lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef]

# the platform's barred cells, but for the clock gate that sos_clock_gate instantiates
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count [dict get $options threads]

# design
set blackbox [dict get $options blackbox]
if {$blackbox ne ""} {
    read_rtl -top $top -blackbox $blackbox [dict get $options files]
} else {
    read_rtl -top $top [dict get $options files]
}

# registers stay as written, in their own polarity, so that sign-off's
# register-by-register comparison with the RTL finds every one of them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff [dict get $options sdc]

# the inner stages guide the equivalence check and leave the netlist as it is
synthesize -stages [file join $out stages]

report_results > [file join $out results.txt]
report_cell_usage > [file join $out cell_usage.txt]
report_checks -path_count 4 > [file join $out paths.txt]
write_netlist [file join $out synth.v]

# cell counts with and without buffers, macros and partitions apart
set counts [dict create logic 0 buffer 0 macro 0 block 0]
set areas [dict create logic 0.0 buffer 0.0 macro 0.0 block 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master eq $blackbox} {
        set kind block
    } elseif {[get_property $cell is_macro]} {
        set kind macro
    } elseif {[get_property $cell is_buffer]} {
        set kind buffer
    } else {
        set kind logic
    }
    dict incr counts $kind
    if {$kind ne "block"} {
        dict set areas $kind [expr {[dict get $areas $kind] + [get_property $cell area]}]
    }
}
set report [open [file join $out cell_counts.txt] w]
puts $report [format "%-28s %8s %12s" kind cells area_um2]
foreach kind {logic buffer macro block} {
    puts $report [format "%-28s %8d %12.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
set cells [expr {[dict get $counts logic] + [dict get $counts buffer]}]
set area [expr {[dict get $areas logic] + [dict get $areas buffer]}]
puts $report [format "%-28s %8d %12.1f" "standard cells" $cells $area]
puts $report [format "%-28s %8d %12.1f" "standard cells, no buffers" [dict get $counts logic] [dict get $areas logic]]
close $report
