# stitch the scan flops into chains by location, after global placement
# SCAN_CHAINS lists clock:index pairs, one a chain, joined scan_in[index] -> scan_out[index]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc net_of_output {inst pin} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# scan flops by clock root, falling-edge flops first
set flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    utl::error FLW 10 "no clock port behind [$inst getName]"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set edge [expr {[string match SDFL* $master] ? 0 : 1}]
  dict lappend flops $root [list $inst $x $y $edge]
}

set chains_of [dict create]
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] clock index
  dict lappend chains_of $clock $index
}
foreach root [dict keys $flops] {
  if {![dict exists $chains_of $root]} {
    utl::error FLW 11 "scan flops on $root, which has no chain"
  }
}

set band_height 5.4
foreach clock [dict keys $chains_of] {
  set indexes [dict get $chains_of $clock]
  set members [lsort -real -index 1 [dict get $flops $clock]]
  set count [llength $indexes]
  set size [expr {int(ceil([llength $members] / double($count)))}]

  for {set chain 0} {$chain < $count} {incr chain} {
    set index [lindex $indexes $chain]
    set group [lrange $members [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]

    # snake through bands of rows so that each link stays short
    set keyed {}
    foreach member $group {
      lassign $member inst x y edge
      set band [expr {int(floor($y / $band_height))}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $edge $band $along $inst]
    }
    set sorted [lsort -real -index 2 $keyed]
    set sorted [lsort -integer -index 1 $sorted]
    set order {}
    foreach item [lsort -integer -index 0 $sorted] {
      lappend order [lindex $item 3]
    }

    # a chain must not end on the first stage of a synchronizer
    set last [lindex $order end]
    if {[string match $::env(SCAN_NO_END_PATTERN) [$last getName]]} {
      for {set position [expr {[llength $order] - 2}]} {$position >= 0} {incr position -1} {
        set candidate [lindex $order $position]
        if {![string match $::env(SCAN_NO_END_PATTERN) [$candidate getName]]} {
          set order [lreplace $order $position $position]
          lappend order $candidate
          break
        }
      }
    }

    # scan_in[index] to the first flop
    set in_port [$block findBTerm "scan_in\[$index\]"]
    if {$in_port eq "NULL"} {
      utl::error FLW 12 "no port scan_in\[$index\]"
    }
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$index"]
      $in_port connect $net
    }
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [net_of_output $inst QN]
    }

    # last flop to scan_out[index], through the port buffer if there is one
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$out_port eq "NULL"} {
      utl::error FLW 13 "no port scan_out\[$index\]"
    }
    set old_net [$out_port getNet]
    set driver ""
    if {$old_net ne "NULL"} {
      set driver [driver_of $old_net]
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $net
    } else {
      set tie_net $old_net
      if {$old_net ne "NULL"} {
        $out_port disconnect
      }
      $out_port connect $net
    }

    # drop the tie cell that held the port low
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
    puts [format "scan chain %d on %s: %d flops" $index $clock [llength $order]]
  }
}
