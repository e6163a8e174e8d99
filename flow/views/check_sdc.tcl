# -----------------------------------------------------------------------------
# check_sdc.tcl    One mode's constraints read back on the final netlist
# -----------------------------------------------------------------------------

set mode $::env(VIEW_MODE)

# Levels of the mode pins in each mode
set mode_pins {
  func  {scan_mode 0 scan_en 0 mbist_mode 0}
  shift {scan_mode 1 scan_en 1 mbist_mode 0}
  mbist {scan_mode 0 scan_en 0 mbist_mode 1}
}
set clocks {clk reg_clk tck}

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
link_design tl1
read_spef $::env(VIEW_SPEF)

set faults {}

# -----------------------------------------------------------------------------
# Standalone file
# -----------------------------------------------------------------------------

# The view must stand alone, so it sources no file, neither of the repository
# nor of the machine.
set file [open $::env(VIEW_SDC)]
set text [read $file]
close $file
foreach line [split $text "\n"] {
  if {[regexp {^\s*source\s+(\S+)} $line -> path]} {
    lappend faults "sources $path"
  }
}

# -----------------------------------------------------------------------------
# Read
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
with_output_to_variable messages { read_sdc $::env(VIEW_SDC) }
foreach line [split $messages "\n"] {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend faults "read_sdc: $line"
  }
}

# -----------------------------------------------------------------------------
# Clocks and mode pins
# -----------------------------------------------------------------------------

set found {}
set periods {}
foreach clock [all_clocks] {
  lappend found [get_name $clock]
  lappend periods "[get_name $clock] [format %g [get_property $clock period]]"
}
if {[lsort $found] ne [lsort $clocks]} {
  lappend faults "clocks {$found}, not {$clocks}"
}

set levels {}
foreach {pin level} [dict get $mode_pins $mode] {
  set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $pin]]]
  lappend levels $pin $value
  if {$value ne $level} {
    lappend faults "$pin is held at '$value', not $level"
  }
}

# -----------------------------------------------------------------------------
# Port delays
# -----------------------------------------------------------------------------

# Every port other than the clocks and the mode pins has a budget.
with_output_to_variable setup { check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints }
set section ""
set unconstrained 0
foreach line [split $setup "\n"] {
  if {[regexp {input port.* missing set_input_delay} $line]} {
    set section input
  } elseif {[regexp {output port.* missing set_output_delay} $line]} {
    set section output
  } elseif {[regexp {unconstrained endpoint} $line]} {
    set section endpoint
  } elseif {[regexp {^Warning} $line]} {
    lappend faults "check_setup: $line"
    set section ""
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    if {$section eq "input" && [dict exists [dict get $mode_pins $mode] $name]} continue
    if {$section eq "endpoint"} {
      incr unconstrained
    } elseif {$section ne ""} {
      lappend faults "$section port $name has no delay"
    }
  }
}

# -----------------------------------------------------------------------------
# Read back
# -----------------------------------------------------------------------------

# Written out again, the constraints must give the view's own lines, so that
# every object that the view names was found. Lines are compared as a set,
# because the view repeats the macros' derates once for each corner loaded.
write_sdc -no_timestamp $::env(VIEW_ROUND_TRIP)
set file [open $::env(VIEW_ROUND_TRIP)]
set again [lsort -unique [split [read $file] "\n"]]
close $file
set given [lsort -unique [split $text "\n"]]
foreach line $given { set in_view($line) 1 }
foreach line $again { set in_again($line) 1 }
set lost {}
foreach line $given {
  if {![info exists in_again($line)]} { lappend lost $line }
}
set gained {}
foreach line $again {
  if {![info exists in_view($line)]} { lappend gained $line }
}
foreach line [lrange $lost 0 4] {
  lappend faults "not read back: $line"
}
foreach line [lrange $gained 0 4] {
  lappend faults "read back but not in the view: $line"
}

puts "VIEW CHECK sdc $mode: read, clocks [join $periods {, }] ps, mode pins $levels,\
      $unconstrained endpoints unconstrained by the timer's own count,\
      [llength $given] distinct lines, [expr {[llength $lost] + [llength $gained]}] lost or gained when written again"
foreach fault [lrange $faults 0 19] {
  puts "VIEW CHECK sdc $mode: FAIL $fault"
}
exit [expr {[llength $faults] > 0}]
