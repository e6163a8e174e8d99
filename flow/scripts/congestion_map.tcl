# -----------------------------------------------------------------------------
# congestion_map.tcl    Global-route congestion of a saved stage, for a picture
# -----------------------------------------------------------------------------

# Runs in the place-and-route tool on a database after global routing
# (5_1_grt.odb or later). OpenROAD cannot read that database, so this writes
# what flow/scripts/layout_picture.tcl needs to draw the router's congestion
# map in OpenROAD's viewer:
#   MAP_DEF  the stage as DEF
#   MAP_OUT  the gcell grid and, for each routing layer and gcell, the
#            capacity and usage (tracks) that global routing left
# Inputs: MAP_ODB. A database without a gcell grid or without any capacity
# (no global route yet) is an error, not an empty map.

foreach name {MAP_ODB MAP_DEF MAP_OUT} {
  if { ![info exists ::env($name)] } {
    puts "congestion map: $name is not set"
    exit 1
  }
}

read_db $::env(MAP_ODB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if { $grid eq "NULL" } {
  puts "congestion map: $::env(MAP_ODB) has no gcell grid (not globally routed)"
  exit 1
}

set xs [$grid getGridX]
set ys [$grid getGridY]
set out [open $::env(MAP_OUT) w]
puts $out "# Global-route congestion of $::env(MAP_ODB), written by flow/scripts/congestion_map.tcl"
puts $out "# gcell lines in database units; then per layer and column x: capacity or usage, y = 0 upwards"
puts $out "grid_x $xs"
puts $out "grid_y $ys"

set layers 0
set total_capacity 0
set total_usage 0
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getRoutingLevel] == 0 } {
    continue
  }
  set capacity_rows {}
  set usage_rows {}
  set layer_capacity 0
  set layer_usage 0
  for { set x 0 } { $x < [llength $xs] } { incr x } {
    set capacity {}
    set usage {}
    for { set y 0 } { $y < [llength $ys] } { incr y } {
      set c [expr { round([$grid getCapacity $layer $x $y]) }]
      set u [expr { round([$grid getUsage $layer $x $y]) }]
      lappend capacity $c
      lappend usage $u
      incr layer_capacity $c
      incr layer_usage $u
    }
    lappend capacity_rows "capacity [$layer getName] $x $capacity"
    lappend usage_rows "usage [$layer getName] $x $usage"
  }
  if { $layer_capacity == 0 } {
    continue
  }
  incr layers
  incr total_capacity $layer_capacity
  incr total_usage $layer_usage
  puts $out [join $capacity_rows "\n"]
  puts $out [join $usage_rows "\n"]
}
close $out

if { $total_capacity == 0 } {
  puts "congestion map: no gcell of $::env(MAP_ODB) has capacity (not globally routed)"
  exit 1
}
puts [format "congestion map: %d x %d gcells on %d layers, usage %d of %d tracks, in %s" \
  [llength $xs] [llength $ys] $layers $total_usage $total_capacity $::env(MAP_OUT)]

write_def $::env(MAP_DEF)
