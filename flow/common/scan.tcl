# scan swap
# ASAP7's scan flops have two pins more than the plain flops, so the master
# can't be swapped in place. Each flop is made again under its own name on the
# same nets and at the same place, which keeps its register name.
proc swap_scan_flops {enable_port {skip {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
      continue
    }
    if {[lsearch -exact $skip $name] >= 0} {
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    $scan setOrient $orientation
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  return $swapped
}

# scan stitch
# One chain by location: flops are taken in bands of rows, west to east and
# back, so that each link is short. SDFH has only QN, so every link inverts.
proc stitch_scan_chain {in_port out_port {band 10.0}} {
  set block [ord::get_db_block]
  set band_dbu [ord::microns_to_dbu $band]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      set row [expr {$y / $band_dbu}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend flops [list $row $key $inst]
    }
  }
  # lsort is stable, so the second sort keeps the order within a band
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]

  link_scan_chain [lmap flop $flops { lindex $flop 2 }] $in_port $out_port
  puts "scan: one chain of [llength $flops] flops from $in_port to $out_port"
  return [llength $flops]
}

# one chain through the flops in the order given, from in_port to out_port
proc link_scan_chain {flops in_port out_port} {
  set block [ord::get_db_block]
  set in [$block findBTerm $in_port]
  set previous [$in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $in_port]
    $in connect $previous
  }
  foreach inst $flops {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }

  # the port's tie in the RTL gives way to the last flop
  set out [$block findBTerm $out_port]
  set tied [$out getNet]
  $out disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && ![has_loads $tied]} {
    foreach driver [$tied getITerms] {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $tied
  }
  $out connect $previous
}

proc has_loads {net} {
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      return 1
    }
  }
  return 0
}
