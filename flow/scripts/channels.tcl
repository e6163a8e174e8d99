# -----------------------------------------------------------------------------
# channels.tcl    The macro channels during global placement
# -----------------------------------------------------------------------------

# The macros block M1 to M4, so across a macro horizontal wires have M6
# alone. Logic that global placement put in the channels between mirrored
# pairs drew wide buses across the macros on that one layer: the crossbar's
# inputs across the reorder row, and the banks' data at the channel mouths
# under the bank block. During global placement each channel is held to a
# low density, so that such logic stands outside the macro rows, where every
# layer is free. The blockages go again before legalization, which would
# otherwise count the channels' tap cells against them.
#
# The crossbar register's write data for reorder macro m (x_data bits 64 m to
# 64 m + 63) stood partly beside the macro's back, so that its wires crossed
# the macro to its pins. It stays in the channel that the macro's pins face,
# as a region of its own that placement and legalization keep.
#
#   channel_blockages create | remove

set ::channel_density 35

# A region for the crossbar register bits of two macros, in database units:
#   channel_region INDEX X0 Y0 X1 Y1 MACROS
proc channel_region { index x0 y0 x1 y1 macros } {
  set block [ord::get_db_block]
  set name "reorder_channel_$index"
  if { [$block findRegion $name] != "NULL" } {
    return
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if { [regexp {^u_back\.u_crossbar\.x_data\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]
         && [lsearch -exact $macros [expr { $bit / 64 }]] >= 0 } {
      $group addInst $inst
      incr members
    }
  }
  if { $members != 128 } {
    error "channels: $members crossbar register bits for macros $macros, 128 expected"
  }
}

# The macros of one master, each as {x_min x_max y_min y_max orientation
# index}, from west to east
proc macro_boxes { master } {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $master } {
      continue
    }
    if { ![regexp {u_(?:rob|bank)([0-9]+)} [$inst getName] -> index] } {
      error "channels: macro [$inst getName] has no index"
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getOrient] $index]
  }
  return [lsort -integer -index 0 $boxes]
}

# The channels between mirrored pairs: an MY macro with a gap to the next
# one east. Each is {x0 y0 x1 y1 west_index east_index}, inside the macros'
# 1.08 um keep-outs.
proc pair_channels { boxes } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set channels {}
  for {set k 0} {$k + 1 < [llength $boxes]} {incr k} {
    lassign [lindex $boxes $k] x0 x1 y0 y1 orient index
    lassign [lindex $boxes [expr { $k + 1 }]] next_x0 - - - - next_index
    if { $orient ne "MY" || $next_x0 - $x1 < $dbu } {
      continue
    }
    lappend channels [list [expr { $x1 + round(1.08 * $dbu) }] $y0 \
      [expr { $next_x0 - round(1.08 * $dbu) }] $y1 $index $next_index]
  }
  return $channels
}

proc channel_blockages { action } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  if { $action eq "remove" } {
    set removed 0
    foreach blockage [$block getBlockages] {
      if { [$blockage getMaxDensity] == $::channel_density && [$blockage getInstance] == "NULL" } {
        odb::dbBlockage_destroy $blockage
        incr removed
      }
    }
    if { $removed != 6 } {
      error "channels: $removed channel blockages removed, 6 expected"
    }
    return
  }

  set reorder [pair_channels [macro_boxes fakeregfile_128x64]]
  set banks   [pair_channels [macro_boxes fakeram_256x128]]
  if { [llength $reorder] != 4 || [llength $banks] != 2 } {
    error "channels: [llength $reorder] reorder and [llength $banks] bank channels found, 4 and 2 expected"
  }
  set index 0
  foreach channel [concat $reorder $banks] {
    lassign $channel x0 y0 x1 y1 west east
    create_blockage -region [list [expr { $x0 / double($dbu) }] [expr { $y0 / double($dbu) }] \
      [expr { $x1 / double($dbu) }] [expr { $y1 / double($dbu) }]] -max_density $::channel_density
    if { $index < 4 } {
      channel_region $index $x0 $y0 $x1 $y1 [list $west $east]
    }
    incr index
  }
  puts "channels: 4 reorder and 2 bank channels held to $::channel_density% during global placement"
}
