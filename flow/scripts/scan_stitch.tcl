# Scan stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back to the port that feeds it, through gates and buffers.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_net]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# Remove what drove a scan output before stitching: tie cells and their buffers.
proc free_port_net {net} {
  set changed 1
  while {$changed} {
    set changed 0
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [$input getNet]
        }
      }
      odb::dbInst_destroy $inst
      set changed 1
      foreach input_net $inputs {
        set loads 0
        foreach other [$input_net getITerms] {
          if {[$other isInputSignal]} {
            incr loads
          }
        }
        if {$loads == 0 && [llength [$input_net getBTerms]] == 0} {
          foreach other [$input_net getITerms] {
            odb::dbInst_destroy [$other getInst]
          }
          odb::dbNet_destroy $input_net
        }
      }
      break
    }
  }
}

proc location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Sort flops into a snake of narrow columns from west to east.
proc snake_order {flops column_width} {
  set keyed {}
  foreach inst $flops {
    lassign [location $inst] x y
    set column [expr {int(floor($x / $column_width))}]
    set key [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Collect the scan flops by clock domain
set domains [dict create]
set first_stages [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SCAN_FLOP)} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan flop [$inst getName] has no clock from a port"
  }
  dict lappend domains $clock $inst
  # A synchronizer's first stage is a flop named stage1 beside a flop named stage2.
  set name [$inst getName]
  if {[regsub {stage1(\$|$)} $name {stage2\1} partner] && [$block findInst $partner] ne "NULL"} {
    dict set first_stages $name 1
  }
}
puts "synchronizer first stages: [dict size $first_stages]"

# Stitch each domain's chains
# A domain's flops are cut into equal horizontal bands, one a chain from south to
# north, and each band is walked as a snake of 5 um columns from the west, where the
# scan inputs enter, to the east, where the outputs leave. Columns of about 15 flop
# widths keep each hop short without long runs back along a column.
set column_width 5.0
set chain_report {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock chains
  set chains [split $chains ,]
  if {![dict exists $domains $clock]} {
    error "no scan flops on clock $clock"
  }
  set flops {}
  foreach inst [dict get $domains $clock] {
    lappend flops [list [lindex [location $inst] 1] $inst]
  }
  set flops [lsort -real -index 0 $flops]
  set count [llength $flops]
  set bands [llength $chains]
  for {set band 0} {$band < $bands} {incr band} {
    set chain [lindex $chains $band]
    set low [expr {$band * $count / $bands}]
    set high [expr {($band + 1) * $count / $bands - 1}]
    set members {}
    foreach item [lrange $flops $low $high] {
      lappend members [lindex $item 1]
    }
    set members [snake_order $members $column_width]

    # Keep a synchronizer's first stage off the end of the chain
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
      if {![dict exists $first_stages [[lindex $members $index] getName]]} {
        break
      }
    }
    if {$index != $last} {
      set tail [lindex $members $index]
      set members [linsert [lreplace $members $index $index] end $tail]
      if {[dict exists $first_stages [[lindex $members end] getName]]} {
        error "chain $chain can only end on a synchronizer first stage"
      }
    }

    # Connect scan in, the flops and scan out
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [output_net $inst QN]
    }
    set out_net [port_net "scan_out\[$chain\]"]
    free_port_net $out_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [location [lindex $members end]] x y
    $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend chain_report [format "chain %s clock %s flops %d first %s last %s" \
      $chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}
foreach line $chain_report {
  puts $line
}

# Buffer scan_en as a tree
# Loads are grouped by place into clusters of SCAN_EN_FANOUT, each driven by a buffer
# at its centre, and the buffers are grouped again until one level drives them all.
set buffer_master [[ord::get_db] findMaster $::env(SCAN_EN_BUFFER)]
set root [port_net scan_en]
set loads {}
foreach term [$root getITerms] {
  if {[$term isInputSignal]} {
    lappend loads $term
  }
}
set fanout $::env(SCAN_EN_FANOUT)
set level 0
while {[llength $loads] > $fanout} {
  set keyed {}
  foreach term $loads {
    lappend keyed [list {*}[location [$term getInst]] $term]
  }
  set groups [expr {int(ceil([llength $keyed] / double($fanout)))}]
  set slabs [expr {max(1, int(round(sqrt($groups))))}]
  set keyed [lsort -real -index 0 $keyed]
  set per_slab [expr {int(ceil([llength $keyed] / double($slabs)))}]
  set next {}
  set cluster 0
  for {set start 0} {$start < [llength $keyed]} {incr start $per_slab} {
    set slab [lsort -real -index 1 [lrange $keyed $start [expr {$start + $per_slab - 1}]]]
    for {set first 0} {$first < [llength $slab]} {incr first $fanout} {
      set members [lrange $slab $first [expr {$first + $fanout - 1}]]
      set name scan_en_tree_${level}_$cluster
      set net [odb::dbNet_create $block $name]
      set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
      set sum_x 0.0
      set sum_y 0.0
      foreach item $members {
        lassign $item x y term
        $term disconnect
        $term connect $net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root
      $buffer setLocation [expr {int($sum_x / [llength $members] * $dbu)}] [expr {int($sum_y / [llength $members] * $dbu)}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
      incr cluster
    }
  }
  puts "scan_en level $level: $cluster buffers"
  set loads $next
  incr level
}
