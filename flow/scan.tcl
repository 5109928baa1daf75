# scan_replace crashes on this kit and swapMaster refuses a master with more
# pins, so each flop is rebuilt under its own name as its scan twin: D, CLK and
# QN keep their nets, SE takes scan_en and SI waits for the stitch
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet scan_en]
  if {$enable eq "NULL"} {
    fail "no scan_en net"
  }
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx\d+_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge vt]} continue
    set twin [$db findMaster SDF${edge}x1_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} {
        dict set nets [[$term getMTerm] getName] [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable
    incr count
  }
  puts "scan: $count flops swapped"
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# boustrophedon through horizontal bands, from the south
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int([um $y] / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# chains by clock, each one ordered by location; falling-edge flops lead
proc stitch_scan_chains {} {
  global scan_chains scan_band sync_first_stage
  set block [ord::get_db_block]
  set domains {}
  foreach inst [scan_flops] {
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1} {
      fail "[$inst getName] is clocked by [llength $clocks] clocks"
    }
    dict lappend domains [get_name $clocks] $inst
  }
  foreach clock [dict keys $domains] {
    if {![dict exists $scan_chains $clock]} {
      fail "flops in $clock, which has no scan chain"
    }
  }

  set index 0
  set report {}
  foreach {clock count} $scan_chains {
    if {![dict exists $domains $clock]} {
      fail "no scan flop in $clock"
    }
    set falling {}
    set rising {}
    foreach inst [dict get $domains $clock] {
      if {[string match SDFL* [[$inst getMaster] getName]]} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }

    # slices of equal count from west to east
    set chains {}
    if {$count == 1} {
      set chains [list [concat [serpentine $falling $scan_band] [serpentine $rising $scan_band]]]
    } else {
      set sorted [lmap item [lsort -integer -index 0 [lmap inst [concat $falling $rising] {list [lindex [$inst getLocation] 0] $inst}]] {lindex $item 1}]
      set total [llength $sorted]
      for {set i 0} {$i < $count} {incr i} {
        set slice [lrange $sorted [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
        lappend chains [serpentine $slice $scan_band]
      }
    }

    foreach chain $chains {
      # a chain must not end on the first stage of a synchronizer, so the
      # nearest other flop moves to its end
      if {[regexp -- $sync_first_stage [[lindex $chain end] getName]]} {
        set last -1
        for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
          if {![regexp -- $sync_first_stage [[lindex $chain $i] getName]]} {
            set last $i
            break
          }
        }
        if {$last < 0} {
          fail "scan chain $index holds only synchronizer flops"
        }
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
      }
      stitch_chain $chain $index
      lappend report [format "chain %2d %-8s %5d flops" $index $clock [llength $chain]]
      incr index
    }
  }
  return $report
}

proc stitch_chain {chain index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $net
  remove_dangling_tie $tied
}

# scan outputs were tied low until stitched
proc remove_dangling_tie {net} {
  if {[llength [$net getBTerms]]} return
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr loads
    }
  }
  if {$loads} return
  foreach term [$net getITerms] {
    odb::dbInst_destroy [$term getInst]
  }
  odb::dbNet_destroy $net
}
