# the clock port behind a flop, through buffers and clock gates
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        foreach input [[$pin getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# the flop whose D is the only load of this flop's output, straight or
# through one inverter
# Buffers are passed over, because the repair after stitching can take out
# those of the timing-driven placement and leave the two flops adjacent.
proc sole_successor {inst} {
  set net [[$inst findITerm QN] getNet]
  set inverters 0
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set loads [lmap pin [$net getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      return ""
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    set master [[$next getMaster] getName]
    if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D"} {
      return $next
    }
    if {[string match INV* $master]} {
      if {[incr inverters] > 1} {
        return ""
      }
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[$next findITerm Y] getNet]
  }
  return ""
}

# the port that a bank pin drives, and the buffers between them
proc port_after {pin} {
  set net [$pin getNet]
  set buffers {}
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads [lmap term [$net getITerms] { if {[$term isInputSignal]} { $term getInst } else continue }]
    if {[llength $loads] != 1 || [llength [$net getITerms]] != 2} {
      error "scan: [[$pin getInst] getName]/[[$pin getMTerm] getName] does not drive a port alone"
    }
    set load [lindex $loads 0]
    if {![regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
      error "scan: [$load getName] stands between [[$pin getInst] getName] and a port"
    }
    lappend buffers $load
    set net [[$load findITerm Y] getNet]
  }
  if {$net eq "NULL"} {
    error "scan: [[$pin getInst] getName]/[[$pin getMTerm] getName] drives no port"
  }
  if {[llength [$net getITerms]] != 1} {
    error "scan: the port behind [[$pin getInst] getName]/[[$pin getMTerm] getName] has other loads"
  }
  list [lindex [$net getBTerms] 0] $buffers
}

# order of a chain that ends at x y
# Flops are taken by location in bands of rows, from the band farthest from
# the end to the nearest, back and forth so that the last band runs towards
# the end, which is a port timed in functional mode too. A unit is a flop
# with the flops that it alone feeds, which follow it, so that each still
# feeds the next alone and no chain ends on a synchronizer's first stage.
proc order_units {units x y band} {
  set block [ord::get_db_block]
  set band_dbu [ord::microns_to_dbu $band]
  set end_band [expr {$y / $band_dbu}]
  set eastward [expr {$x > [[$block getDieArea] xCenter]}]
  set heads {}
  set groups {}
  foreach unit $units {
    set inst [lindex $unit 0]
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_y / $band_dbu - $end_band)}]
    set key [expr {($distance % 2 == 0) == $eastward ? $inst_x : -$inst_x}]
    set group [[[$inst findITerm CLK] getNet] getName]
    dict lappend groups $group $distance
    lappend heads [list $group [expr {-$distance}] $key $unit]
  }

  # Flops behind one clock gate stay together, so that a link of the chain
  # seldom joins two branches of the tree and needs no hold repair. Groups
  # are taken from the farthest from the end to the nearest.
  set ranks {}
  dict for {group distances} $groups {
    dict set ranks $group [expr {-[tcl::mathop::+ {*}$distances] / double([llength $distances])}]
  }
  set heads [lmap head $heads { linsert $head 0 [dict get $ranks [lindex $head 0]] }]
  set heads [lsort -integer -index 3 $heads]
  set heads [lsort -integer -index 2 $heads]
  set heads [lsort -index 1 $heads]
  set order {}
  foreach head [lsort -real -index 0 $heads] {
    lappend order {*}[lindex $head 4]
  }
  return $order
}

# link the flops behind a net, and return the net of the last
proc link_flops {flops previous} {
  set block [ord::get_db_block]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }
  return $previous
}

proc manhattan {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# chains of one clock domain
# With bank_flops, the length of each bank's own chain, the domain is also
# cut into one segment behind each bank's scan output, so that the bank
# chains and the domain's own chain come out equal.
proc stitch_domain_chain {clock_port in_port out_port {bank_flops 0} {band 10.0}} {
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [clock_port_of $inst] eq $clock_port} {
      dict set members $inst 1
    }
  }
  set successors {}
  set followers {}
  foreach inst [dict keys $members] {
    set next [sole_successor $inst]
    if {$next ne "" && [dict exists $members $next] && ![dict exists $followers $next]} {
      dict set successors $inst $next
      dict set followers $next 1
    }
  }
  set units {}
  set groups {}
  foreach inst [dict keys $members] {
    if {![dict exists $followers $inst]} {
      set unit [list $inst]
      while {[dict exists $successors $inst]} {
        set inst [dict get $successors $inst]
        lappend unit $inst
      }
      dict lappend groups [[[[lindex $unit 0] findITerm CLK] getNet] getName] [llength $units]
      lappend units $unit
    }
  }

  # bank scan outputs and the ports behind them
  set banks {}
  if {$bank_flops > 0} {
    set banks [instances_of rmc_bank]
  }
  set share [expr {max(0, int(round(([dict size $members] - $bank_flops) / double([llength $banks] + 1))))}]
  set needs {}
  set ends {}
  set costs {}
  foreach bank $banks {
    set pin [$bank findITerm scan_out]
    lassign [port_after $pin] port buffers
    set pin_box [$pin getBBox]
    set port_box [$port getBBox]
    set pin_point [list [$pin_box xCenter] [$pin_box yCenter]]
    set port_point [list [$port_box xCenter] [$port_box yCenter]]
    dict set needs $bank $share

    # A flop's cost for a bank is its distance from the bank's scan output,
    # plus the detour that it adds to the way from that pin to the scan
    # port, so that each segment gathers on its own way out.
    set direct [manhattan $pin_point $port_point]
    dict set costs $bank [lmap unit $units {
      set point [[lindex $unit 0] getLocation]
      set near [manhattan $point $pin_point]
      expr {2 * $near + [manhattan $point $port_point] - $direct}
    }]
    dict set ends $bank [list $pin $port $buffers $pin_point $port_point]
  }

  # segments
  # Each step gives one clock gate group to one bank, the pair of the lowest
  # mean cost. A group larger than the bank still needs is cut: the bank
  # takes the units that cost it least and the rest stays in the pool, so
  # that a group is cut only where a segment fills.
  set segments {}
  while {[dict size $groups]} {
    set best {}
    dict for {bank need} $needs {
      if {$need <= 0} continue
      set bank_costs [dict get $costs $bank]
      dict for {group indices} $groups {
        set sum 0
        foreach index $indices {
          incr sum [lindex $bank_costs $index]
        }
        set mean [expr {$sum / double([llength $indices])}]
        if {![llength $best] || $mean < [lindex $best 0]} {
          set best [list $mean $bank $group]
        }
      }
    }
    if {![llength $best]} {
      break
    }
    lassign $best mean bank group
    set bank_costs [dict get $costs $bank]
    set need [dict get $needs $bank]
    set left {}
    foreach pair [lsort -integer -index 0 [lmap index [dict get $groups $group] { list [lindex $bank_costs $index] $index }]] {
      set index [lindex $pair 1]
      set size [llength [lindex $units $index]]
      if {$size <= $need} {
        dict lappend segments $bank $index
        incr need -$size
      } else {
        lappend left $index
      }
    }
    if {$need == [dict get $needs $bank]} {
      set need 0
    }
    dict set needs $bank $need
    if {[llength $left]} {
      dict set groups $group $left
    } else {
      dict unset groups $group
    }
  }

  # A segment is ordered like chain 8, in bands from the north towards its
  # port, so that its last link runs along the south band. The bank's scan
  # input keeps its port and the buffers from synthesis, because the
  # equivalence check compares every bank input pin with the netlist.
  set linked 0
  foreach bank $banks {
    lassign [dict get $ends $bank] pin port buffers pin_point port_point
    set segment [lmap index [dict get $segments $bank] { lindex $units $index }]
    set order [order_units $segment {*}$port_point $band]

    # the segment takes the place of the feed-through to the port
    set net [$pin getNet]
    $port disconnect
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    if {![llength $buffers]} {
      $pin disconnect
      odb::dbNet_destroy $net
      set net [odb::dbNet_create $block "[$bank getName]_scan_out"]
      $pin connect $net
    }
    $port connect [link_flops $order $net]
    incr linked [llength $order]
    puts "scan: chain [regsub {.*\[(\d+)\]$} [$port getName] {\1}] of [expr {[llength $order] + $bank_flops}] flops,\
      the $bank_flops of [$bank getName] ahead of [llength $order] $clock_port flops to [$port getName]"
  }

  set rest {}
  dict for {group indices} $groups {
    foreach index $indices {
      lappend rest [lindex $units $index]
    }
  }
  set out [$block findBTerm $out_port]
  set out_box [$out getBBox]
  set order [order_units $rest [$out_box xCenter] [$out_box yCenter] $band]
  if {![llength $order] || [llength $order] + $linked != [dict size $members]} {
    error "scan: $clock_port chains take [expr {[llength $order] + $linked}] of [dict size $members] flops"
  }

  set in [$block findBTerm $in_port]
  set previous [$in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $in_port]
    $in connect $previous
  }
  set previous [link_flops $order $previous]

  # the RTL ties the port low until the chain is stitched
  set tied [$out getNet]
  $out disconnect
  if {$tied ne "NULL" && ![llength [$tied getBTerms]] && ![has_loads $tied]} {
    foreach driver [$tied getITerms] {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $tied
  }
  $out connect $previous
  puts "scan: chain [regsub {.*\[(\d+)\]$} $in_port {\1}] of [llength $order] $clock_port flops from $in_port to $out_port,\
    [dict size $successors] links kept from a flop to its sole load"
}
