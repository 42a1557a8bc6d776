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
# through one inverter or buffer
proc sole_successor {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 2 && $net ne "NULL"} {incr depth} {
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
    if {![regexp {^(INV|BUF)} $master]} {
      return ""
    }
    set net [[$next findITerm Y] getNet]
  }
  return ""
}

# chain of one clock domain
# Flops are taken by location in bands of rows, from the band farthest from
# the scan output to the nearest, back and forth so that the last band runs
# towards the output, which the last flop drives in functional timing too.
# A flop that alone feeds another (a synchronizer's first stage) is followed
# by it in the chain, so that it still feeds that stage alone and no chain
# ends on it.
proc stitch_domain_chain {clock_port in_port out_port {band 10.0}} {
  set block [ord::get_db_block]
  set band_dbu [ord::microns_to_dbu $band]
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

  set out [$block findBTerm $out_port]
  set out_box [$out getBBox]
  set out_x [$out_box xCenter]
  set out_band [expr {[$out_box yCenter] / $band_dbu}]
  set die [$block getDieArea]
  set eastward [expr {$out_x > [$die xCenter]}]
  set heads {}
  set groups {}
  foreach inst [dict keys $members] {
    if {![dict exists $followers $inst]} {
      lassign [$inst getLocation] x y
      set distance [expr {abs($y / $band_dbu - $out_band)}]
      set key [expr {($distance % 2 == 0) == $eastward ? $x : -$x}]
      set group [[[$inst findITerm CLK] getNet] getName]
      dict lappend groups $group $distance
      lappend heads [list $group [expr {-$distance}] $key $inst]
    }
  }

  # Flops behind one clock gate stay together, so that a link of the chain
  # seldom joins two branches of the tree and needs no hold repair. Groups
  # are taken from the farthest from the scan output to the nearest.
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
    set inst [lindex $head 4]
    lappend order $inst
    while {[dict exists $successors $inst]} {
      set inst [dict get $successors $inst]
      lappend order $inst
    }
  }
  if {![llength $order] || [llength $order] != [dict size $members]} {
    error "scan: $clock_port chain takes [llength $order] of [dict size $members] flops"
  }

  set in [$block findBTerm $in_port]
  set previous [$in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $in_port]
    $in connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }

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
  puts "scan: $clock_port chain of [llength $order] flops from $in_port to $out_port,\
    [dict size $successors] links kept from a flop to its sole load"
}
