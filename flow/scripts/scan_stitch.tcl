# -----------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains by clock domain and location
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Chains of each clock, in the order of their scan_in and scan_out ports
set chain_plan {clk 14 reg_clk 1 tck 1}

# The clock port behind a clock pin, and the first clock gate on the way
proc clock_source { net } {
  set gate ""
  while { 1 } {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gate]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    if { [string match ICG* [[$inst getMaster] getName]] } {
      if { $gate == "" } {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif { [llength $inputs] == 1 } {
      set net [[lindex $inputs 0] getNet]
    } else {
      error "scan_stitch: clock net [$net getName] is driven by [$inst getName]"
    }
  }
}

# Items {x y name} in a serpentine through horizontal bands
proc serpentine { items band } {
  set keyed {}
  foreach item $items {
    lassign $item x y name
    set row [expr { int($y / $band) }]
    lappend keyed [list $row [expr { $row % 2 == 0 ? $x : -$x }] $name]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

# The flop that a first stage feeds at D, through at most two gates (the
# synchronous reset sits between the stages)
proc next_flop { inst } {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $nets {
      if { $net == "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if { ![$iterm isInputSignal] } {
          continue
        }
        if { [string match SDFH* [[$load getMaster] getName]] } {
          if { [[$iterm getMTerm] getName] == "D" } {
            lappend found $load
          }
        } elseif { ![[$load getMaster] isSequential] } {
          foreach output [$load getITerms] {
            if { [$output isOutputSignal] } {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  set named [[ord::get_db_block] findInst [string map {stage1 stage2} [$inst getName]]]
  if { [lsearch -exact $found $named] >= 0 } {
    return $named
  }
  return [expr { [llength [lsort -unique $found]] == 1 ? [lindex $found 0] : "" }]
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A scan port's old net is left with its tie cell, and perhaps a port
# buffer, once the port moves to the chain: remove them.
proc drop_dangling { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      return
    }
  }
  if { $driver != "" } {
    set inst [$driver getInst]
    if { ![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]] } {
      return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_dangling $input
    }
  }
  odb::dbNet_destroy $net
}

# -----------------------------------------------------------------------------
# Scan flops by clock
# -----------------------------------------------------------------------------

set flops [dict create]
set gate_of [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    error "scan_stitch: [$inst getName] is not placed; stitch after global placement"
  }
  lassign [clock_source [[$inst findITerm CLK] getNet]] clock gate
  if { ![dict exists $chain_plan $clock] } {
    error "scan_stitch: [$inst getName] is clocked from $clock, which has no chain"
  }
  dict lappend flops $clock $inst
  dict set gate_of $inst $gate
}

# -----------------------------------------------------------------------------
# Order by clock gate and location
# -----------------------------------------------------------------------------

# Serpentine bands of 1/28 of the core's height
set band [expr { [$core dy] / 28.0 }]
set core_y [$core yMin]

# Flops behind different gates sit on different branches of the tree, some
# 30 ps apart, and each such link took hold buffers. The flops of one gate
# are therefore kept together, in a serpentine of their own, and the gates
# follow each other by location. Each gate's run starts at its end nearer
# the flop before it.
set chains {}
set chain 0
foreach {clock count} $chain_plan {
  set groups [dict create]
  foreach inst [dict get $flops $clock] {
    dict lappend groups [dict get $gate_of $inst] $inst
  }

  set centres {}
  dict for {gate members} $groups {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [centre $inst] inst_x inst_y
      set x [expr { $x + $inst_x }]
      set y [expr { $y + $inst_y - $core_y }]
    }
    lappend centres [list [expr { $x / [llength $members] }] [expr { $y / [llength $members] }] $gate]
  }

  set ordered {}
  foreach gate [serpentine $centres $band] {
    set items {}
    foreach inst [dict get $groups $gate] {
      lassign [centre $inst] x y
      lappend items [list $x [expr { $y - $core_y }] $inst]
    }
    set run [serpentine $items $band]
    if { [llength $ordered] > 0 } {
      lassign [centre [lindex $ordered end]] last_x last_y
      lassign [centre [lindex $run 0]] first_x first_y
      lassign [centre [lindex $run end]] end_x end_y
      if { hypot($end_x - $last_x, $end_y - $last_y) < hypot($first_x - $last_x, $first_y - $last_y) } {
        set run [lreverse $run]
      }
    }
    set ordered [concat $ordered $run]
  }

  # A synchronizer's second stage follows its first, so that no chain ends
  # on a first stage and the first stage feeds nothing else.
  set second {}
  foreach inst $ordered {
    if { ![string match *sync*stage1* [$inst getName]] } {
      continue
    }
    set partner [next_flop $inst]
    if { $partner == "" || [lsearch -exact $ordered $partner] < 0 } {
      error "scan_stitch: [$inst getName] drives no second stage on $clock"
    }
    dict set second $inst $partner
  }
  set partners [dict values $second]
  set sequence {}
  foreach inst $ordered {
    if { [lsearch -exact $partners $inst] >= 0 } {
      continue
    }
    lappend sequence $inst
    if { [dict exists $second $inst] } {
      lappend sequence [dict get $second $inst]
    }
  }

  # Balanced cuts, moved one flop on where they would split a synchronizer
  set total [llength $sequence]
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set length [expr { $total / $count + ($k < $total % $count ? 1 : 0) }]
    set end [expr { $k == $count - 1 ? $total : min($total, $start + $length) }]
    if { $end < $total && [dict exists $second [lindex $sequence [expr { $end - 1 }]]] } {
      incr end
    }
    lappend chains [list $chain $clock [lrange $sequence $start [expr { $end - 1 }]]]
    set start $end
    incr chain
  }
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

# ASAP7's scan flops have only QN, so every stage inverts. A chain of odd
# length ends in an inverter and one of even length in a buffer, so that
# scan_out repeats scan_in and the port's wire stays off the last flop's
# functional net.
foreach entry $chains {
  lassign $entry chain clock members
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  [[lindex $members 0] findITerm SI] connect $scan_in
  for {set k 1} {$k < [llength $members]} {incr k} {
    [[lindex $members $k] findITerm SI] connect [output_net [lindex $members [expr { $k - 1 }]] QN]
  }

  set last [lindex $members end]
  set tail [output_net $last QN]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  regexp {_(ASAP7_75t_[A-Z]+)$} [[$last getMaster] getName] -> flavour
  if { [llength $members] % 2 == 1 } {
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_$flavour] "scan_out_invert_$chain"]
    set driven "scan_out_inverted_$chain"
  } else {
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_$flavour] "scan_out_buffer_$chain"]
    set driven "scan_out_buffered_$chain"
  }
  $driver setLocation {*}[$last getLocation]
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $tail

  # Verilog keeps instances and nets in one name space, so the output net
  # takes a name of its own.
  set tail [odb::dbNet_create $block $driven]
  [$driver findITerm Y] connect $tail
  $port connect $tail
  if { $old != "NULL" } {
    drop_dangling $old
  }
}

# Supply pins of the chain-end drivers, by the grid's connection rules
global_connect

# -----------------------------------------------------------------------------
# Chain listing
# -----------------------------------------------------------------------------

# Position k holds scan_in inverted k times.
set report_dir [expr { [info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "." }]
set listing [open [file join $report_dir scan_chains.txt] w]
puts $listing "# Scan chains written by flow/scripts/scan_stitch.tcl: chain clock position polarity flop"
foreach entry $chains {
  lassign $entry chain clock members
  set position 0
  foreach inst $members {
    puts $listing [format "%2d %-7s %5d %s %s" $chain $clock $position \
      [expr { $position % 2 == 0 ? "+" : "-" }] [$inst getName]]
    incr position
  }
  puts "scan_stitch: chain $chain on $clock, [llength $members] flops"
}
close $listing
