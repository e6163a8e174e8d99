# -----------------------------------------------------------------------------
# layout_picture.tcl    Picture of a saved stage for the documents
# -----------------------------------------------------------------------------

# Runs in OpenROAD, whose viewer draws without a screen:
#   QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/layout_picture.tcl
# Two modes (PICTURE_MODE):
#   layout      the floorplan as built: macros outlined and named, their
#               keep-outs, the standard-cell area as the placement density,
#               the pin groups along the edges, every placement region and
#               instance group of the database, the top supply layers faint
#               and the signal wires left out
#   congestion  the same outline, with the router's congestion map of a stage
#               after global routing in place of the placement density; the
#               map comes from flow/scripts/congestion_map.tcl
# Environment:
#   PICTURE_DEF         the stage as DEF (required)
#   PICTURE_PNG         the picture to write (required)
#   PICTURE_MODE        layout (default) or congestion
#   PICTURE_MAP         congestion: the gcell capacities and usage (required)
#   PICTURE_RESOLUTION  microns per pixel (default 0.4, congestion 0.5)
#   PICTURE_PIN_GROUPS  a pin order table with the columns port and group
#                       (doc/pin_order.csv); without it, a pin's group is its
#                       name up to the first '_'
#   PICTURE_TITLE       a caption for the top left corner
#   PICTURE_ALPHA       opacity of the map, 0 to 255 (default 150)
#   PICTURE_BIN         layout: the density map's bin in microns (default 5.4,
#                       ten rows)
#   PICTURE_CONGESTION_FROM  congestion: the lowest share of capacity drawn,
#                       in percent (default 90)
# Anything missing or unreadable ends the run with exit code 1 and no picture.

namespace eval picture {
  variable dbu 1000.0
}

proc picture::fail { message } {
  puts "picture: $message"
  exit 1
}

proc picture::env { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default eq "" } {
    picture::fail "$name is not set"
  }
  return $default
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set picture::def   [picture::env PICTURE_DEF]
set picture::png   [file normalize [picture::env PICTURE_PNG]]
set picture::mode  [picture::env PICTURE_MODE layout]
set picture::resolution [picture::env PICTURE_RESOLUTION [expr { $picture::mode eq "congestion" ? 0.5 : 0.4 }]]
set picture::alpha [picture::env PICTURE_ALPHA 150]
set picture::bin [picture::env PICTURE_BIN 5.4]
set picture::congestion_from [picture::env PICTURE_CONGESTION_FROM 90]
if { $picture::mode ni {layout congestion} } {
  picture::fail "PICTURE_MODE is '$picture::mode', not layout or congestion"
}
foreach file [list $picture::def] {
  if { ![file readable $file] } {
    picture::fail "cannot read $file"
  }
}

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/fakeram_256x128.lef
read_lef $platform/fakeregfile_128x64.lef
read_def $picture::def

set picture::block [ord::get_db_block]
set picture::dbu [expr { double([$picture::block getDbUnitsPerMicron]) }]

# -----------------------------------------------------------------------------
# Congestion map
# -----------------------------------------------------------------------------

# Loads the capacity and usage of each gcell and layer into the database's
# gcell grid, which the viewer's routing congestion map reads.
proc picture::load_congestion { path } {
  variable block
  if { ![file readable $path] } {
    picture::fail "cannot read $path"
  }
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  if { $grid eq "NULL" } {
    set grid [odb::dbGCellGrid_create $block]
  }
  set stream [open $path]
  set loaded 0
  set overflow 0
  set grid_x {}
  set grid_y {}
  while { [gets $stream line] >= 0 } {
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    set words [split $line]
    switch -- [lindex $words 0] {
      grid_x { set grid_x [lrange $words 1 end] }
      grid_y {
        set grid_y [lrange $words 1 end]
        picture::set_grid $grid $grid_x $grid_y
      }
      capacity -
      usage {
        lassign $words kind name x
        set layer [$tech findLayer $name]
        if { $layer eq "NULL" } {
          picture::fail "$path names layer $name, which the technology lacks"
        }
        set values [lrange $words 3 end]
        if { [llength $values] != [llength $grid_y] } {
          picture::fail "$path: $kind of $name at x $x has [llength $values] values for [llength $grid_y] rows"
        }
        set y 0
        foreach value $values {
          if { $kind eq "capacity" } {
            $grid setCapacity $layer $x $y $value
          } else {
            $grid setUsage $layer $x $y $value
            set over [expr { $value - [$grid getCapacity $layer $x $y] }]
            if { $over > 0 } {
              set overflow [expr { $overflow + $over }]
            }
          }
          incr y
        }
        incr loaded
      }
      default {
        picture::fail "$path: unread line '[string range $line 0 40]'"
      }
    }
  }
  close $stream
  if { $loaded == 0 || $grid_y eq "" } {
    picture::fail "$path holds no congestion map"
  }
  puts [format "picture: congestion of %d x %d gcells, %d layer columns, %d tracks over capacity" \
    [llength $grid_x] [llength $grid_y] $loaded [expr { round($overflow) }]]
}

# Sets the grid lines, as runs of equal steps, unless the DEF gave the same.
proc picture::set_grid { grid xs ys } {
  if { [$grid getGridX] eq $xs && [$grid getGridY] eq $ys } {
    return
  }
  $grid resetGrid
  foreach { axis lines } [list X $xs Y $ys] {
    set start 0
    while { $start < [llength $lines] } {
      set origin [lindex $lines $start]
      set count 1
      set step 0
      if { $start + 1 < [llength $lines] } {
        set step [expr { [lindex $lines [expr { $start + 1 }]] - $origin }]
        while { $start + $count < [llength $lines]
                && [lindex $lines [expr { $start + $count }]] - [lindex $lines [expr { $start + $count - 1 }]] == $step } {
          incr count
        }
      }
      $grid addGridPattern$axis $origin $count $step
      incr start $count
    }
  }
}

if { $picture::mode eq "congestion" } {
  picture::load_congestion [picture::env PICTURE_MAP]
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# The group of each port from the pin order table, if given.
proc picture::pin_groups {} {
  set groups [dict create]
  if { ![info exists ::env(PICTURE_PIN_GROUPS)] || $::env(PICTURE_PIN_GROUPS) eq "" } {
    return $groups
  }
  set path $::env(PICTURE_PIN_GROUPS)
  if { ![file readable $path] } {
    picture::fail "cannot read $path"
  }
  set stream [open $path]
  set columns {}
  while { [gets $stream line] >= 0 } {
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    set fields [split $line ,]
    if { $columns eq "" } {
      set columns $fields
      set port_column [lsearch -exact $columns port]
      set group_column [lsearch -exact $columns group]
      if { $port_column < 0 || $group_column < 0 } {
        picture::fail "$path has no port and group columns"
      }
      continue
    }
    dict set groups [lindex $fields $port_column] [lindex $fields $group_column]
  }
  close $stream
  return $groups
}

# Runs of neighbouring pins of one group along each edge:
# {edge group first last count names}, in microns along the edge.
proc picture::pin_runs {} {
  variable block
  variable dbu
  set groups [picture::pin_groups]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$bterm getName]
    if { [dict exists $groups $name] } {
      set group [dict get $groups $name]
    } else {
      set group [lindex [split $name {_[}] 0]
    }
    set box [$bterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    set distances [list \
      south [expr { $y - [$die yMin] }] north [expr { [$die yMax] - $y }] \
      west [expr { $x - [$die xMin] }] east [expr { [$die xMax] - $x }]]
    set edge south
    set nearest inf
    foreach { side distance } $distances {
      if { $distance < $nearest } {
        set edge $side
        set nearest $distance
      }
    }
    set along [expr { ($edge in {south north} ? $x : $y) / $dbu }]
    lappend pins [list $edge $along $group $name]
  }
  set runs {}
  foreach edge {south west north east} {
    set run {}
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign $pin - along group name
      if { $run ne "" && [lindex $run 1] eq $group } {
        lset run 3 $along
        lset run 4 [expr { [lindex $run 4] + 1 }]
        lset run 5 [concat [lindex $run 5] [list $name]]
      } else {
        if { $run ne "" } {
          lappend runs $run
        }
        set run [list $edge $group $along $along 1 [list $name]]
      }
    }
    if { $run ne "" } {
      lappend runs $run
    }
  }
  return $runs
}

# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------

proc picture::microns { value } {
  variable dbu
  return [expr { $value / $dbu }]
}

# A short name for a macro: its first level without the u_ prefix
# (u_rob3.u_macro is rob3).
proc picture::macro_label { name } {
  set first [lindex [split $name .] 0]
  regsub {^u_} $first {} first
  return $first
}

proc picture::draw {} {
  variable block
  variable mode
  variable png
  variable resolution

  # Signal wires off, the top supply layers faint (off under the congestion
  # map), the rest of the metal off; macros and their keep-outs stay, filler
  # and tap cells go.
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Shape Types/Pin Names" visible false
  foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    if { [$layer getType] ni {ROUTING CUT} } {
      continue
    }
    if { $name in {M8 M9} && $mode eq "layout" } {
      gui::set_display_controls "Layers/$name" color "#b0b0b01c"
    } else {
      gui::set_display_controls "Layers/$name" visible false
    }
  }
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Regions" color "#40c0ff50"
  gui::set_display_controls "Blockages/Placement" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # The standard-cell area by its placement density, or the congestion map
  if { $mode eq "layout" } {
    set map Placement
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  } else {
    set map Routing
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing Type Congestion
    gui::set_heatmap Routing Direction All
    gui::set_heatmap Routing Layer All
    # Only gcells from 90% of their capacity on (PICTURE_CONGESTION_FROM), so
    # that the overflow (over 100%) stands out, the rest stays dark and the
    # picture small
    gui::set_heatmap Routing DisplayMin $::picture::congestion_from
    gui::set_heatmap Routing DisplayMax 110
    gui::set_heatmap Routing ShowMin 0
    gui::set_heatmap Routing ShowMax 1
  }
  gui::set_heatmap $map Alpha $::picture::alpha
  if { $mode eq "layout" } {
    gui::set_heatmap $map GridX $::picture::bin
    gui::set_heatmap $map GridY $::picture::bin
  }
  gui::set_heatmap $map ShowLegend 1
  gui::set_heatmap $map rebuild

  # Macros: outlined as a selection and named
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
      gui::selection_add_inst [$inst getName]
    }
  }
  set labels {}
  foreach inst [lsort -command picture::by_row $macros] {
    set box [$inst getBBox]
    lappend labels [list \
      [picture::microns [expr { ([$box xMin] + [$box xMax]) / 2.0 }]] \
      [picture::microns [expr { ([$box yMin] + [$box yMax]) / 2.0 }]] \
      [picture::macro_label [$inst getName]] 0.0]
  }
  # Two macros that abut in a row get their names one above the other
  for { set i 1 } { $i < [llength $labels] } { incr i } {
    lassign [lindex $labels [expr { $i - 1 }]] x_a y_a - shift_a
    lassign [lindex $labels $i] x_b y_b
    if { $shift_a == 0.0 && abs($y_a - $y_b) < 1.0 && abs($x_a - $x_b) < 14.0 } {
      lset labels [expr { $i - 1 }] 3 2.5
      lset labels $i 3 -2.5
    }
  }
  foreach label $labels {
    lassign $label x y text shift
    gui::add_label $x [expr { $y + $shift }] $text "center" "white" 7
  }

  # Placement regions, named: regions whose names differ only in a trailing
  # number are named once, under their common bounds, with their cell count
  set families [dict create]
  foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    if { [llength $boxes] == 0 } {
      continue
    }
    regsub {_[0-9]+$} [$region getName] {} family
    set cells 0
    foreach group [$region getGroups] {
      incr cells [llength [$group getInsts]]
    }
    dict lappend families $family [list [picture::bounds $boxes] $cells [$region getName]]
  }
  dict for {family members} $families {
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    set cells 0
    foreach member $members {
      lassign $member bounds count
      lassign $bounds bx0 by0 bx1 by1
      set x0 [expr { min($x0, $bx0) }]
      set y0 [expr { min($y0, $by0) }]
      set x1 [expr { max($x1, $bx1) }]
      set y1 [expr { max($y1, $by1) }]
      incr cells $count
    }
    if { [llength $members] == 1 } {
      set text "region $family ($cells cells)"
    } else {
      set text "regions ${family}_0 to [expr { [llength $members] - 1 }] ($cells cells)"
    }
    gui::add_label [expr { ($x0 + $x1) / 2.0 }] [expr { $y1 + 1.0 }] $text "bottom center" "cyan" 8
  }
  # The cells of a group without a region are highlighted, a colour a group
  set highlight 2
  foreach group [$block getGroups] {
    set insts [$group getInsts]
    set region [$group getRegion]
    if { $region ne "NULL" && [llength [$region getBoundaries]] > 0 } {
      continue
    }
    if { [llength $insts] == 0 } {
      continue
    }
    foreach inst $insts {
      gui::highlight_inst [$inst getName] $highlight
    }
    lassign [picture::bounds [lmap inst $insts { $inst getBBox }]] x0 y0 x1 y1
    gui::add_label [expr { ($x0 + $x1) / 2.0 }] [expr { $y1 + 1.0 }] \
      "group [$group getName] ([llength $insts] cells)" "bottom center" "cyan" 8
    set highlight [expr { $highlight % 7 + 1 }]
  }


  # Pin groups: their pins highlighted, a colour a group, and named beside
  # the edge
  set die [$block getDieArea]
  set x0 [picture::microns [$die xMin]]
  set y0 [picture::microns [$die yMin]]
  set x1 [picture::microns [$die xMax]]
  set y1 [picture::microns [$die yMax]]
  set colour 0
  set west_margin 0.0
  set east_margin 0.0
  foreach run [picture::pin_runs] {
    lassign $run edge group first last count names
    # select takes a pattern, in which a bit's brackets match as any character
    set selected 0
    foreach name $names {
      incr selected [select -type BTerm -name [string map {[ ? ] ?} $name] -highlight $colour]
    }
    if { $selected != $count } {
      picture::fail "$selected of the $count pins of $group on the $edge edge were found to draw"
    }
    set middle [expr { ($first + $last) / 2.0 }]
    switch $edge {
      south { gui::add_label $middle [expr { $y0 - 2.0 }] "$group ($count)" "top center" "white" 7 }
      north { gui::add_label $middle [expr { $y1 + 2.0 }] "$group ($count)" "bottom center" "white" 7 }
      west  {
        gui::add_label [expr { $x0 - 2.0 }] $middle "$group ($count)" "right center" "white" 7
        set west_margin [expr { max($west_margin, [picture::text_width "$group ($count)"]) }]
      }
      east  {
        gui::add_label [expr { $x1 + 2.0 }] $middle "$group ($count)" "left center" "white" 7
        set east_margin [expr { max($east_margin, [picture::text_width "$group ($count)"]) }]
      }
    }
    set colour [expr { ($colour + 1) % 8 }]
  }

  if { [info exists ::env(PICTURE_TITLE)] && $::env(PICTURE_TITLE) ne "" } {
    gui::add_label $x0 [expr { $y1 + 3.0 }] $::env(PICTURE_TITLE) "bottom left" "white" 9
  }

  # The die with room for the pin labels, the caption and, on the right, the
  # legend (125 pixels)
  set legend [expr { 125 * $resolution }]
  set area [list [expr { $x0 - 6 - $west_margin }] [expr { $y0 - 12 }] \
    [expr { $x1 + max($legend, 6 + $east_margin) }] [expr { $y1 + 12 }]]
  save_image -resolution $resolution -area $area $png
}

# The width in microns of a label of size 7 at the picture's resolution
proc picture::text_width { text } {
  variable resolution
  return [expr { [string length $text] * 6.0 * $resolution }]
}

# Macros by row (bottom first), then from west to east
proc picture::by_row { a b } {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  if { [$box_a yMin] != [$box_b yMin] } {
    return [expr { [$box_a yMin] < [$box_b yMin] ? -1 : 1 }]
  }
  return [expr { [$box_a xMin] - [$box_b xMin] }]
}

# {x0 y0 x1 y1} in microns around a list of boxes
proc picture::bounds { boxes } {
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach box $boxes {
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
  return [lmap value [list $x0 $y0 $x1 $y1] { picture::microns $value }]
}

file delete -force $picture::png
gui::show picture::draw false
if { ![file exists $picture::png] || [file size $picture::png] == 0 } {
  picture::fail "no picture was written to $picture::png"
}
puts "picture: $picture::png, [file size $picture::png] bytes, $picture::mode"
