# Parasitics of a stage for each loaded corner. Stages before detailed
# routing are estimated from the placement. Routed stages are extracted, and
# the slow and fast corners take the rules' nominal capacitance 12% up and
# down, the spread that sign-off extracts with.
proc read_stage_parasitics {stage} {
  if {[string match {[34]_*} $stage] || [string match 5_1_* $stage]} {
    estimate_parasitics -placement
    return
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(OBJECTS_DIR) ${stage}_nominal.spef]
  write_spef $spef
  set source [open $spef]
  set text [read $source]
  close $source
  set scales [dict create slow 1.12 typ 1.0 fast 0.88]
  foreach corner $::env(CORNERS) {
    set scaled [file join $::env(OBJECTS_DIR) ${stage}_$corner.spef]
    set target [open $scaled w]
    puts -nonewline $target [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $scales $corner] PF"] $text]
    close $target
    read_spef -corner $corner $scaled
  }
}
