# Worst setup and hold slack of the paths from each input and to each output, one port a line
proc write_port_slacks {path} {
  set out [open $path w]
  puts $out "port\tdirection\tsetup\thold"
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk_core clk_sc}} {
      continue
    }
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set figures {}
    foreach delay {max min} {
      set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        lappend figures none
      } else {
        lappend figures [format %.4f [get_property [lindex $paths 0] slack]]
      }
    }
    puts $out [join [concat $name $direction $figures] "\t"]
  }
  close $out
}
