# spare cells
# Each cluster holds the same gates, its level's count of scan flops, and
# where the level asks for one, a flop with an asynchronous clear and set.
# Every input is tied, most to the cluster's own low tie. A spare flop stands
# on its cluster's clock and joins the scan chain where it stands, because a
# flop with no clock fails the timer's unclocked check, and a flop already
# balanced and in a chain needs only its D and QN changed by a later ECO.

# kind, master and count of each gate in a cluster
set spare_gates {
  nand2 NAND2xp5 3
  nor2 NOR2xp33 3
  inv INVx1 3
  oai22 OAI22xp33 3
  aoi22 AOI22xp33 2
  aoi21 AOI21xp33 1
  oai21 OAI21xp33 1
  xor2 XOR2xp5 1
  buf2 BUFx2 1
  buf4 BUFx4f 1
  tiehi TIEHIx1 1
  tielo TIELOx1 1
}
set spare_flop SDFHx1
set spare_async_flop DFFASRHQNx1
set spare_flavour R
# a cluster's cells are laid in rows of about this width (um)
set spare_row_width 4.5

# places of a region's clusters: the registers of the clock whose names
# match the pattern, gathered into count groups by k-means
proc spare_places {pattern clock count} {
  set points {}
  foreach cell [all_registers -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    # names from generate blocks hold escaped brackets
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![string match $pattern [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    set box [$inst getBBox]
    lappend points [list [$box xCenter] [$box yCenter]]
  }
  if {[llength $points] < $count} {
    error "spares: [llength $points] registers of $clock match $pattern, fewer than $count clusters"
  }

  # seeds at equal steps along the longer side
  set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]]
  }

  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance Inf
      set k 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
        incr k
      }
      lassign [lindex $sums $best] sum_x sum_y n
      lset sums $best [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr n]]
    }
    set centres [lmap sum $sums centre $centres {
      lassign $sum sum_x sum_y n
      expr {$n ? [list [expr {$sum_x / $n}] [expr {$sum_y / $n}]] : $centre}
    }]
  }
  lsort -integer -index $axis $centres
}

# places at equal steps up the core's height, on alternate sides of its
# centre line, which the clock trunk takes
proc spread_places {count offset} {
  set core [[ord::get_db_block] getCoreArea]
  set step [expr {[$core dy] / $count}]
  set offset [ord::microns_to_dbu $offset]
  set places {}
  for {set k 0} {$k < $count} {incr k} {
    set side [expr {$k % 2 ? 1 : -1}]
    lappend places [list [expr {[$core xCenter] + $side * $offset}] [expr {[$core yMin] + int(($k + 0.5) * $step)}]]
  }
  return $places
}

proc spare_master {name} {
  global spare_flavour
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$spare_flavour]
  if {$master eq "NULL"} {
    error "spares: no master ${name}_ASAP7_75t_$spare_flavour"
  }
  return $master
}

# a tie cell and its net
# The net can't take the cell's name, since a Verilog module holds one name
# space for both.
proc spare_tie {name net_name master_name pin} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [spare_master $master_name] $name]
  set net [odb::dbNet_create $block $net_name]
  [$inst findITerm $pin] connect $net
  $inst setDoNotTouch 1
  return [list $inst $net]
}

proc input_terms {inst} {
  set found {}
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend found $term
    }
  }
  return $found
}

# One cluster at (x, y) in dbu, laid left to right in rows of about
# spare_row_width, the rows taken north and south of the centre in turn.
# The cells are left PLACED for the next legalization, which fix_spares
# follows.
proc place_spare_cluster {name x y clock flops asyncs buffers} {
  global spare_gates spare_flop spare_async_flop spare_row_width
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock] getNet]
  set enable_net [[$block findBTerm scan_en] getNet]
  lassign [spare_tie ${name}_tie_lo ${name}_low TIELOx1 L] low_tie low
  set cells [list $low_tie]

  # gates
  foreach {kind master count} $spare_gates {
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block [spare_master $master] ${name}_${kind}_$k]
      foreach term [input_terms $inst] {
        $term connect $low
      }
      $inst setDoNotTouch 1
      lappend cells $inst
    }
  }

  # repeaters beside ports, numbered after the mix's own
  set first 0
  foreach {kind master count} $spare_gates {
    if {$kind eq "buf4"} {
      set first $count
    }
  }
  for {set k $first} {$k < $first + $buffers} {incr k} {
    set inst [odb::dbInst_create $block [spare_master BUFx4f] ${name}_buf4_$k]
    [$inst findITerm A] connect $low
    $inst setDoNotTouch 1
    lappend cells $inst
  }

  # flops
  # SI is left to the scan stitch.
  for {set k 0} {$k < $flops} {incr k} {
    set inst [odb::dbInst_create $block [spare_master $spare_flop] ${name}_flop_$k]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm D] connect $low
    [$inst findITerm SE] connect $enable_net
    set cells [linsert $cells 0 $inst]
  }
  if {$asyncs} {
    lassign [spare_tie ${name}_tie_hi ${name}_high TIEHIx1 H] high_tie high
    lappend cells $high_tie
    for {set k 0} {$k < $asyncs} {incr k} {
      set inst [odb::dbInst_create $block [spare_master $spare_async_flop] ${name}_async_$k]
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm D] connect $low
      [$inst findITerm SETN] connect $high
      [$inst findITerm RESETN] connect $high
      set cells [linsert $cells 0 $inst]
    }
  }

  # The tie nets are held only once every input is on them.
  foreach net [concat [list $low] [expr {$asyncs ? [list $high] : {}}]] {
    $net setDoNotTouch 1
  }

  # rows
  set site [kit_site]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set row_width [ord::microns_to_dbu $spare_row_width]
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    dict set rows $row_y $row
  }
  set row_ys [lsort -integer [dict keys $rows]]
  set centre_index 0
  foreach row_y $row_ys {
    if {$row_y + $row_height > $y} {
      break
    }
    incr centre_index
  }
  set offsets {0 1 -1 2 -2 3 -3 4 -4}
  set line 0
  set used 0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$used > 0 && $used + $width > $row_width} {
      incr line
      set used 0
    }
    set row [dict get $rows [lindex $row_ys [expr {$centre_index + [lindex $offsets $line]}]]]
    lassign [$row getOrigin] row_x row_y
    set start [expr {$x - $row_width / 2 + $used}]
    set start [expr {$row_x + (($start - $row_x) / $site_width) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $start $row_y
    $inst setPlacementStatus PLACED
    incr used $width
  }
  return [llength $cells]
}

# a cluster at the middle of the ports that match, kept inset (um) inside
# the core
proc port_places {pattern inset} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach port [$block getBTerms] {
    if {[string match $pattern [$port getName]]} {
      set box [$port getBBox]
      incr sum_x [$box xCenter]
      incr sum_y [$box yCenter]
      incr count
    }
  }
  if {!$count} {
    error "spares: no port matches $pattern"
  }
  set core [$block getCoreArea]
  set inset [ord::microns_to_dbu $inset]
  set x [expr {min(max($sum_x / $count, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($sum_y / $count, [$core yMin] + $inset), [$core yMax] - $inset)}]
  list [list $x $y]
}

# every region's clusters: {region pattern clock count flops asyncs buffers}
# each, where the pattern "spread" sets them up the core's centre line and
# "port:PATTERN" beside the ports that match
proc place_spares {regions {spread_offset 15.0} {port_inset 8.0}} {
  set indices {}
  set total 0
  foreach region $regions {
    lassign $region kind pattern clock count flops asyncs buffers
    if {$buffers eq ""} {
      set buffers 0
    }
    if {$pattern eq "spread"} {
      set places [spread_places $count $spread_offset]
    } elseif {[string match port:* $pattern]} {
      set places [port_places [string range $pattern 5 end] $port_inset]
    } else {
      set places [spare_places $pattern $clock $count]
    }
    foreach place $places {
      set index [expr {[dict exists $indices $kind] ? [dict get $indices $kind] : 0}]
      dict set indices $kind [expr {$index + 1}]
      lassign $place x y
      incr total [place_spare_cluster spare_${kind}_$index $x $y $clock $flops $asyncs $buffers]
      puts [format "spares: spare_%s_%d at %.1f %.1f um on %s" $kind $index \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $clock]
    }
  }
  puts "spares: $total cells placed"
}

proc spare_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# After the first legalization the spares stay where they are (FIRM is
# written to DEF as FIXED).
proc fix_spares {} {
  foreach inst [spare_insts] {
    $inst setPlacementStatus FIRM
  }
}

# counts by master and placement status, for the stage's log
proc report_spares {stage} {
  set counts {}
  foreach inst [spare_insts] {
    dict incr counts "[[$inst getMaster] getName] [$inst getPlacementStatus]"
  }
  if {![dict size $counts]} {
    return
  }
  set total 0
  foreach key [lsort [dict keys $counts]] {
    incr total [dict get $counts $key]
  }
  puts "spares after $stage: $total cells"
  foreach key [lsort [dict keys $counts]] {
    puts "  spares after $stage: [dict get $counts $key] $key"
  }
}
