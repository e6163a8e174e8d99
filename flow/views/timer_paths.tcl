# -----------------------------------------------------------------------------
# timer_paths.tcl    Worst paths to named output ports, stage by stage
# -----------------------------------------------------------------------------

# The same session as the model's and the flat port timing's (netlist,
# parasitics, constraints, one corner), run once in the sign-off timer and
# once in the router's timer, which writes the Liberty models. Each worst
# path is written with the capacitance, slew, delay and arrival of every
# stage, so that the two timers can be set side by side
# (flow/views/timer_paths.py).

# One thread in the router's timer; the sign-off timer takes -threads.
if {[llength [info commands set_thread_count]]} {
  set_thread_count 1
}

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
link_design tl1
read_spef $::env(VIEW_SPEF)

# An experiment may resize cells before timing, in both timers' sessions and
# on the same parasitics: VIEW_RESIZE holds pairs of instance and cell. The
# report names them, and the comparison holds the two reports to one list.
set resized {}
if {[info exists ::env(VIEW_RESIZE)]} {
  set resized $::env(VIEW_RESIZE)
}
if {[llength $resized] % 2} {
  puts "timer paths: FAIL VIEW_RESIZE needs pairs of instance and cell: $resized"
  exit 1
}
foreach {instance cell} $resized {
  set found [get_cells -quiet $instance]
  if {[llength $found] != 1} {
    puts "timer paths: FAIL no instance $instance"
    exit 1
  }
  if {![llength [get_lib_cells -quiet */$cell]]} {
    puts "timer paths: FAIL no library cell $cell"
    exit 1
  }
  replace_cell $found $cell
  set now [get_property [get_cells $instance] ref_name]
  if {$now ne $cell} {
    puts "timer paths: FAIL $instance is $now after its resize to $cell"
    exit 1
  }
}

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The router's timer takes the settings with which it writes the models.
if {$::env(VIEW_TIMER) eq "router"} {
  if {![file readable $::env(VIEW_TIMER_SETTINGS)]} {
    puts "timer paths: FAIL no timer settings $::env(VIEW_TIMER_SETTINGS)"
    exit 1
  }
  source $::env(VIEW_TIMER_SETTINGS)
}

# The text is gathered and written at the end: the sign-off timer's report
# redirection closed a file that stayed open across it.
set text "# Worst paths of tl1 at $::env(VIEW_CORNER) to $::env(VIEW_PROBE_PORTS)\n"
append text "# timer $::env(VIEW_TIMER)\n"
append text "# resized $resized\n"
foreach port $::env(VIEW_PROBE_PORTS) {
  foreach min_max {max min} {
    foreach transition {rise fall} {
      if {![llength [get_ports -quiet $port]]} {
        puts "timer paths: FAIL no port $port"
        exit 1
      }
      set part $::env(VIEW_PATHS).part
      report_checks -${transition}_to [get_ports $port] -path_delay $min_max \
        -fields {slew cap} -digits 3 -group_path_count 1 > $part
      set handle [open $part]
      set report [read $handle]
      close $handle
      file delete $part
      append text "PATH $port $min_max $transition\n" $report "\nEND PATH\n"
    }
  }
}
set out [open $::env(VIEW_PATHS) w]
puts -nonewline $out $text
close $out
puts "timer paths: $::env(VIEW_TIMER) at $::env(VIEW_CORNER), [llength $::env(VIEW_PROBE_PORTS)] ports written to $::env(VIEW_PATHS)"
