# Insertion inside a partition, {early late} in ns at one corner and at the
# given slew on its clock pin, from the rising min_clock_tree_path and
# max_clock_tree_path tables of its timing view. A view written before the
# partition's tree has both at zero and is refused.
proc partition_latency {cell pin corner slew} {
  set key "[string toupper $corner]_LIB_FILES"
  set text ""
  foreach file $::env($key) {
    set channel [open $file]
    set content [read $channel]
    close $channel
    if {[regexp -indices "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $content found]} {
      set library $content
      set text [string range $content [lindex $found 1] end]
      break
    }
  }
  if {$text eq ""} {
    utl::error FLW 121 "no timing view of $cell at the $corner corner"
  }
  if {![regexp -indices "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text found]} {
    utl::error FLW 122 "the $corner view of $cell has no pin $pin"
  }
  set text [string range $text [lindex $found 1] end]
  if {[regexp -indices {\n\s*pin\s*\(} $text next]} {
    set text [string range $text 0 [lindex $next 0]]
  }

  set latency {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type\\s*:\\s*$type;\[^\}\]*cell_rise\\s*\\((\\w+)\\)\\s*\\x7b\\s*values\\s*\\(\\s*\"(\[^\"\]+)\""
    if {![regexp $pattern $text -> template values]} {
      utl::error FLW 123 "the $corner view of $cell/$pin has no $type"
    }
    set values [split [string map {" " ""} $values] ,]
    set slews [list 0.0]
    if {$template ne "scalar"} {
      regexp "lu_table_template\\s*\\(\\s*$template\\s*\\)\\s*\\x7b\[^\}\]*index_1\\s*\\(\\s*\"(\[^\"\]+)\"" \
        $library -> slews
      set slews [split [string map {" " ""} $slews] ,]
    }
    set value [lindex $values 0]
    for {set index 1} {$index < [llength $slews]} {incr index} {
      set low [lindex $slews $index-1]
      set high [lindex $slews $index]
      if {$slew <= $high || $index == [llength $slews] - 1} {
        set share [expr {($slew - $low) / ($high - $low)}]
        set value [expr {[lindex $values $index-1] + $share * ([lindex $values $index] - [lindex $values $index-1])}]
        break
      }
    }
    lappend latency $value
  }
  if {[lindex $latency 1] <= 0} {
    utl::error FLW 124 "the $corner view of $cell carries no clock insertion"
  }
  return $latency
}
