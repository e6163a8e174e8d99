# -----------------------------------------------------------------------------
# port_timing.tcl    Flat timing of the block's ports at one corner
# -----------------------------------------------------------------------------

# The block as the timing model sees it: the same netlist, parasitics and
# constraints, and one corner loaded, so that each model arc can be set
# against the flat paths through its port.

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
link_design tl1
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(VIEW_FLAT) w]
puts $out "# Flat port timing of tl1 at $::env(VIEW_CORNER), times in ps"
puts $out "# netlist $::env(VIEW_NETLIST)"
puts $out "# parasitics $::env(VIEW_SPEF)"
puts $out "# constraints $::env(VIEW_SDC)"

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "port timing: FAIL the parasitic annotation report has no count"
  exit 1
}
puts $out "spef\t[llength [get_nets *]]\t$unannotated"

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

# Direction, clock source and constant value under the mode's case analysis
foreach port [get_ports *] {
  if {[$port is_bus]} continue
  set pin [sta::get_port_pin $port]
  puts $out "port\t[get_full_name $port]\t[get_property $port direction]\t[sta::is_clock_src $pin]\t[sta::pin_sim_logic_value $pin]"
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# For each transition at the port, the worst path to every endpoint that it
# reaches. The data delay counts from the port, and the capture clock's delay
# from its edge at the clock port, as a setup or hold arc of the model does.
# The endpoints are named, because a search from a port alone visits every
# endpoint of the block and took twenty times as long.
set inputs 0
foreach port [all_inputs] {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock_src $pin]} continue
  set name [get_full_name $port]
  incr inputs
  set endpoints [get_fanout -from $port -endpoints_only -flat]
  if {![llength $endpoints]} continue
  foreach transition {rise fall} {
    foreach min_max {max min} {
      set ends [find_timing_paths -${transition}_from $port -to $endpoints -path_delay $min_max \
                  -group_path_count 100000 -endpoint_path_count 1]
      foreach end $ends {
        if {[$end is_unconstrained]} continue
        set start [[$end path] start_path]
        set data [expr {([$end data_arrival_time] - [$start arrival]) * 1e12}]

        # A hold or removal check on the other edge can launch the data a
        # period of the input's clock later than the port's own arrival
        # counts; data delays of the ports are far shorter than a period.
        set tag [$start tag]
        if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) [\^v] } $tag -> launch_clock]} {
          puts "port timing: FAIL no clock in the tag {$tag} of a path from $name"
          exit 1
        }
        set period [sta::time_sta_ui [[lindex [get_clocks $launch_clock] 0] period]]
        set data [expr {$data - $period * floor(($data + $period / 2) / $period)}]
        if {$data < 0} {
          puts "port timing: FAIL a path from $name to [get_full_name [$end pin]] has a data delay of [format %.3f $data] ps"
          exit 1
        }
        set edge [$end target_clk_edge]
        if {$edge eq "NULL" || $edge eq ""} {
          set clock -
          set clock_edge -
        } else {
          set clock [get_name [$edge clock]]
          set clock_edge [$edge transition]
        }
        puts $out [join [list in $name $transition $min_max [$end check_role] $clock $clock_edge \
                           [format %.3f $data] [ps [$end target_clk_delay]] [ps [$end margin]] \
                           [expr {[$end is_path_delay] ? "path_delay" : "check"}] \
                           [get_full_name [$end pin]]] "\t"]
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

# Clock to output from the launching edge at the clock port. The launching
# clock and edge are read from the tag of the path's start.
set outputs 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  incr outputs
  foreach transition {rise fall} {
    foreach min_max {max min} {
      set ends [find_timing_paths -${transition}_to $port -path_delay $min_max \
                  -group_path_count 1000 -endpoint_path_count 20]
      foreach end $ends {
        if {[$end is_unconstrained]} continue
        set start [[$end path] start_path]
        set tag [$start tag]
        if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } $tag -> clock clock_edge]} {
          puts "port timing: FAIL no launching clock in the tag {$tag} of a path to $name"
          exit 1
        }
        set waveform [[lindex [get_clocks $clock] 0] waveform]
        set edge_time [sta::time_sta_ui [lindex $waveform [expr {$clock_edge eq "^" ? 0 : 1}]]]
        set arrival [expr {[$end data_arrival_time] * 1e12 - $edge_time}]
        puts $out [join [list out $name $transition $min_max $clock \
                           [expr {$clock_edge eq "^" ? "rise" : "fall"}] \
                           [format %.3f $arrival] [get_full_name [$start pin]]] "\t"]
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Clock insertion
# -----------------------------------------------------------------------------

# Early and late arrival of each clock's rising edge at the register clock
# pins. A pin's earlier transition is the one that the rising edge at the
# port causes, inverted or not.
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $name -clock_pins] {
    set values {}
    foreach kind {min_rise min_fall max_rise max_fall} {
      lappend values [get_property $pin arrival_$kind]
    }
    lassign $values min_rise min_fall max_rise max_fall
    if {![string is double -strict $min_rise] || ![string is double -strict $max_rise]} continue
    puts $out [join [list sink $name register [get_full_name $pin] \
                       [format %.3f [expr {min($min_rise, $min_fall)}]] \
                       [format %.3f [expr {min($max_rise, $max_fall)}]]] "\t"]
  }
}

close $out
puts "port timing: $::env(VIEW_CORNER), $inputs inputs and $outputs outputs written to $::env(VIEW_FLAT)"
