# -----------------------------------------------------------------------------
# clock_balance.tcl    Clock leaf drivers sized into a window
# -----------------------------------------------------------------------------

# The tree builder balances the branches behind clock gates coarsely. Small
# gate copies, whose own delay sits on top of a leaf level, end up to 20 ps
# after the mean arrival, and lightly loaded leaves up to 17 ps before it,
# which left the routed tree 2.7 ps over the 40 ps bound. A whole level is
# about 35 ps at the slow corner, too coarse to move a group by, so each
# group of registers that shares a leaf driver is judged on placement wires
# and its driver alone is changed: a late one takes the faster threshold,
# then the next size up, an early one the slower threshold, then the next
# size down. A step is taken only where it keeps the group inside the window.

set ::clock_balance_sizes {
  ICG {ICGx1 ICGx2 ICGx3 ICGx4}
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
}

proc clock_balance_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_balance_arrival { pin } {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if { ![string is double -strict $rise] || ![string is double -strict $fall] } {
    return ""
  }
  return [expr { min($rise, $fall) }]
}

# Register clock pins grouped by the instance that drives their net
proc clock_balance_groups { clock } {
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [string match fake* [get_property $cell ref_name]] } {
      continue
    }
    set value [clock_balance_arrival $pin]
    if { $value == "" } {
      continue
    }
    set driver [clock_balance_driver [[sta::sta_to_db_pin $pin] getNet]]
    if { $driver == "NULL" } {
      continue
    }
    dict lappend groups [[$driver getInst] getName] $value
  }
  return $groups
}

proc clock_balance_summary { groups } {
  set total 0.0
  set count 0
  set least 1e12
  set most -1e12
  dict for {name values} $groups {
    foreach value $values {
      set total [expr { $total + $value }]
      incr count
      set least [expr { min($least, $value) }]
      set most [expr { max($most, $value) }]
    }
  }
  return [list [expr { $total / $count }] $least $most $count]
}

# Masters of the same kind within two sizes, in either threshold. Delay
# does not follow size at these loads, so each is tried.
proc clock_balance_candidates { master } {
  if { ![regexp {^(ICG|BUF)(x[0-9a-z]+)_ASAP7_75t_(SL|L)$} $master -> kind size flavour] } {
    return {}
  }
  set sizes [dict get $::clock_balance_sizes $kind]
  set index [lsearch -exact $sizes ${kind}${size}]
  if { $index < 0 } {
    return {}
  }
  set candidates {}
  foreach other [lrange $sizes [expr { max(0, $index - 2) }] [expr { $index + 2 }]] {
    foreach threshold {L SL} {
      if { "${other}_ASAP7_75t_$threshold" != $master } {
        lappend candidates ${other}_ASAP7_75t_$threshold
      }
    }
  }
  return $candidates
}

# Register clock pins behind an instance, through buffers and gates
proc clock_balance_cone { inst } {
  set pins {}
  set master [[$inst getMaster] getName]
  set output [$inst findITerm [expr { [string match ICG* $master] ? "GCLK" : "Y" }]]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    return {}
  }
  foreach iterm [[$output getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [clock_balance_input $load] != "NULL" } {
      lappend pins {*}[clock_balance_cone $load]
    } elseif { [[$load getMaster] isSequential] && ![string match fake* [[$load getMaster] getName]] } {
      lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# How far the pins lie outside the window: the furthest, and the sum
proc clock_balance_excess { pins low high } {
  set worst 0.0
  set total 0.0
  foreach pin $pins {
    set value [clock_balance_arrival $pin]
    if { $value == "" } {
      continue
    }
    set outside [expr { max(0.0, $value - $high, $low - $value) }]
    set worst [expr { max($worst, $outside) }]
    set total [expr { $total + $outside }]
  }
  return [list $worst $total]
}

# A change is kept if the furthest pin comes no further out and the sum falls
proc clock_balance_better { excess reference } {
  lassign $excess worst total
  lassign $reference reference_worst reference_total
  return [expr { $worst <= $reference_worst + 0.3 && $total < $reference_total - 0.5 }]
}

proc clock_balance_input { inst } {
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] } {
    return [$inst findITerm CLK]
  }
  if { [string match BUF* $master] } {
    return [$inst findITerm A]
  }
  return "NULL"
}

# One round: for each group outside the window, its driver and then the
# driver's parent take the master that brings the registers behind the
# next level up furthest in. Returns the drivers changed.
proc clock_balance_round { clock window } {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set groups [clock_balance_groups $clock]
  lassign [clock_balance_summary $groups] mean least most count
  puts [format "clock balance: %d registers, mean %.1f, min %.1f, max %.1f, skew %.1f ps" \
          $count $mean $least $most [expr { $most - $least }]]
  set low  [expr { $mean - $window }]
  set high [expr { $mean + $window }]

  set changed {}
  dict for {name values} $groups {
    if { [tcl::mathfunc::min {*}$values] >= $low && [tcl::mathfunc::max {*}$values] <= $high } {
      continue
    }
    set inst [$block findInst $name]
    foreach level {driver parent} {
      set input [clock_balance_input $inst]
      if { $input == "NULL" } {
        break
      }
      set upper [clock_balance_driver [$input getNet]]
      if { $upper == "NULL" } {
        break
      }
      if { [clock_balance_resize $inst [$upper getInst] $low $high] } {
        lappend changed $inst
        break
      }
      set inst [$upper getInst]
    }
  }
  return $changed
}

proc clock_balance_resize { inst scope low high } {
  set db     [ord::get_db]
  set pins   [clock_balance_cone $scope]
  set master [[$inst getMaster] getName]
  set best   $master
  set before [clock_balance_excess $pins $low $high]
  set least  $before
  foreach candidate [clock_balance_candidates $master] {
    $inst swapMaster [$db findMaster $candidate]
    set excess [clock_balance_excess $pins $low $high]
    if { [clock_balance_better $excess $least] } {
      set best $candidate
      set least $excess
    }
  }
  $inst swapMaster [$db findMaster $best]
  if { $best == $master } {
    return 0
  }
  puts [format "clock balance: %s %s for %s, outside the window by %.1f ps at most, %.1f in all, was %.1f, %.1f" \
          [$inst getName] $best $master {*}$least {*}$before]
  return 1
}

# Only the resized drivers move in legalization.
proc clock_balance { clock window rounds } {
  set block [ord::get_db_block]
  set changed {}
  for { set round 1 } { $round <= $rounds } { incr round } {
    set step [clock_balance_round $clock $window]
    if { [llength $step] == 0 } {
      break
    }
    lappend changed {*}$step
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $changed $inst] < 0 } {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  estimate_parasitics -placement
  lassign [clock_balance_summary [clock_balance_groups $clock]] mean least most count
  puts [format "clock balance: %d registers, mean %.1f, min %.1f, max %.1f, skew %.1f ps, after %d rounds" \
          $count $mean $least $most [expr { $most - $least }] [expr { $round - 1 }]]
}
