# -----------------------------------------------------------------------------
# gate_clones.tcl    Clock gates copied where their registers spread
# -----------------------------------------------------------------------------

# A wait-store entry's 126 registers lie with their bits' read multiplexers,
# across the whole store, so one clock gate drove a subtree over about
# 125 x 90 um, whose wires made those registers the latest of the clock. A
# gate whose registers spread wider than four bands in x plus y gets one copy
# for each tile of four bands square that holds some of them, placed at
# their centre, so that each copy drives a local group. A copy has the same
# cell and the same clock, enable and test enable as its gate.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set band  [expr { [$core dy] / 28.0 }]
set tile  [expr { 4 * $band }]

proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}

set copied 0
set copies 0
foreach gate $gates {
  set gclk [[$gate findITerm GCLK] getNet]
  if { $gclk == "NULL" } {
    continue
  }
  set sinks {}
  set only_registers 1
  foreach iterm [$gclk getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { ![[[$iterm getInst] getMaster] isSequential] || [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      set only_registers 0
    }
    lappend sinks $iterm
  }
  if { !$only_registers || [llength $sinks] < 2 || [llength [$gclk getBTerms]] > 0 } {
    continue
  }

  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  set groups [dict create]
  foreach iterm $sinks {
    lassign [inst_centre [$iterm getInst]] x y
    set x_min [expr { min($x_min, $x) }]
    set x_max [expr { max($x_max, $x) }]
    set y_min [expr { min($y_min, $y) }]
    set y_max [expr { max($y_max, $y) }]
    set key [expr { int(($x - [$core xMin]) / $tile) }],[expr { int(($y - [$core yMin]) / $tile) }]
    dict lappend groups $key $iterm
  }
  if { ($x_max - $x_min) + ($y_max - $y_min) <= $tile || [dict size $groups] < 2 } {
    continue
  }

  # A tile with more than 32 of the gate's registers (the crossbar
  # register, which stands in the reorder channels) is cut into runs of at
  # most 32 along the tile's longer side, so that no copy drives a subtree
  # much heavier than the rest.
  set split [dict create]
  dict for {key members} $groups {
    if { [llength $members] <= 32 } {
      dict set split $key $members
      continue
    }
    set placed {}
    set xs {}
    set ys {}
    foreach iterm $members {
      lassign [inst_centre [$iterm getInst]] x y
      lappend placed [list $x $y $iterm]
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
    set placed [lsort -real -index $axis $placed]
    set runs [expr { ([llength $placed] + 31) / 32 }]
    set size [expr { ([llength $placed] + $runs - 1) / $runs }]
    for {set run 0} {$run < $runs} {incr run} {
      set part {}
      foreach entry [lrange $placed [expr { $run * $size }] [expr { ($run + 1) * $size - 1 }]] {
        lappend part [lindex $entry 2]
      }
      dict set split $key/$run $part
    }
  }
  set groups $split

  # The largest group keeps the gate; each other group gets a copy.
  set keys [lsort -command [list apply {{groups a b} {
    expr { [llength [dict get $groups $b]] - [llength [dict get $groups $a]] }
  }} $groups] [dict keys $groups]]
  set index 0
  foreach key $keys {
    set members [dict get $groups $key]
    set sx 0.0
    set sy 0.0
    foreach iterm $members {
      lassign [inst_centre [$iterm getInst]] x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
    }
    set cx [expr { int($sx / [llength $members]) }]
    set cy [expr { int($sy / [llength $members]) }]
    if { $index == 0 } {
      $gate setLocation $cx $cy
    } else {
      set name "[$gate getName]_copy$index"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      $copy setLocation $cx $cy
      $copy setPlacementStatus PLACED
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if { $net != "NULL" } {
          [$copy findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block "${name}_gclk"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    incr index
  }
  incr copied
}
global_connect
puts "gate_clones: $copied clock gates copied, $copies copies added"
