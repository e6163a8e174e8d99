# -----------------------------------------------------------------------------
# post_detail_route.tcl    Hold repair on the routed wires
# -----------------------------------------------------------------------------

# Hold is repaired with 10 ps of margin after global routing, and detailed
# routing took up to 9 ps of it from input-port paths, whose launch shares no
# clock tree with the capture. Each endpoint that holds less than the margin
# below at the fast corner, on wires extracted from this routing, gets a
# buffer in front of its pin, and only the nets that this touches are routed
# again. Endpoints with little setup slack are left for the report.
set_cmd_units -time ps
set hold_margin 5
set setup_floor 100

# Extracted wires, one set of rules for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_hold.spef
write_spef $spef
read_spef -corner fast $spef
read_spef -corner slow $spef

# Endpoints short of the margin
set short_pins {}
foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
                    -group_path_count 1000 -endpoint_path_count 1] {
  set pin [$path_end pin]
  set hold [sta::format_time [$path_end slack] 2]
  set setup [format %.2f [get_property $pin slack_max]]
  if { $setup < $setup_floor } {
    puts "hold repair: [get_full_name $pin] holds $hold ps, left with $setup ps of setup"
    continue
  }
  puts "hold repair: [get_full_name $pin] holds $hold ps, setup $setup ps"
  lappend short_pins $pin
}

# Buffers in front of the short endpoints
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    lappend locked $inst
  }
}
global_route -start_incremental
set touched {}
foreach pin $short_pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set buffer [insert_buffer -load_pins [get_full_name $pin] -buffer_cell BUFx2_ASAP7_75t_L \
                -buffer_name hold_route -net_name hold_route]
  lappend touched $net [[$buffer findITerm Y] getNet]
}

# Only the new buffers move in legalization
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Touched nets lose their detailed wires and are routed again
foreach net $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
if { [llength $short_pins] > 0 } {
  detailed_route {*}$::all_args
}
puts "hold repair: [llength $short_pins] buffers on the routed wires"
