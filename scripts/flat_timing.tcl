source flow/common/kit.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set banks {0 1 2 3 4 5 6 7}
file mkdir $out

# views
read_lef $kit_tech_lef
foreach flavour {RVT LVT SLVT} {
  read_lef [kit_cell_lef $flavour]
}
foreach lef [kit_macro_lefs] {
  read_lef $lef
}
foreach flavour {RVT LVT SLVT} {
  foreach liberty [kit_liberty $corner $flavour] {
    read_liberty $liberty
  }
}
foreach liberty [kit_macro_liberty] {
  read_liberty $liberty
}

# bank names
# read_spef -path finds no instance whose name holds brackets, so the banks
# are renamed in copies of the top's netlist, parasitics and constraints,
# g_bank[3].u_bank becoming g_bank_3_u_bank, and named back in every report.
proc copy_renamed {from to pattern {replacement {g_bank_\1_u_bank}}} {
  set file [open $from]
  set text [read $file]
  close $file
  set count [regsub -all $pattern $text $replacement text]
  set file [open $to w]
  puts -nonewline $file $text
  close $file
  return $count
}

proc bank_name {name} {
  regsub -all {g_bank_([0-9]+)_u_bank} $name {g_bank[\1].u_bank}
}

set renamed [copy_renamed $::env(FLAT_TOP_NETLIST) $out/rmc_top.v {\\g_bank\[([0-9]+)\]\.u_bank }]
if {$renamed != [llength $banks]} {
  error "flat_timing: $renamed bank instances in $::env(FLAT_TOP_NETLIST), not [llength $banks]"
}

# flat link
read_verilog $out/rmc_top.v
read_verilog $::env(FLAT_BANK_NETLIST)
link_design -hier rmc_top

# early and late arrival of the rising clock
proc arrivals {pin} {
  list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

# input pins of leaf cells on a net, through the ports of the banks
proc leaf_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      dict set loads [get_full_name $pin] $pin
      continue
    }
    set inside [get_nets -quiet [get_full_name $pin]]
    if {$inside eq ""} {
      error "flat_timing: no net inside [get_full_name $pin]"
    }
    set loads [dict merge $loads [leaf_loads $inside]]
  }
  return $loads
}

# Drivers of nets without loads, such as spare SRAM outputs, have no wire to
# annotate, so only loaded nets count.
proc loaded_drivers {text heading} {
  set found {}
  set listing 0
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (.*) drivers} $line -> kind]} {
      set listing [expr {$kind eq $heading}]
      continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    # An output with no net, such as a spare gate's, has no wire to annotate.
    # A name that finds no pin still counts.
    if {$pin eq ""} {
      lappend found $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [dict size [leaf_loads $net]]} {
      lappend found $name
    }
  }
  return $found
}

# parasitics
if {![copy_renamed $::env(FLAT_TOP_SPEF) $out/rmc_top.spef {g_bank\\\[([0-9]+)\\\]\\\.u_bank(?=[:\s])}]} {
  error "flat_timing: no bank instance named in $::env(FLAT_TOP_SPEF)"
}
read_spef $out/rmc_top.spef
foreach bank $banks {
  read_spef -path g_bank_${bank}_u_bank $::env(FLAT_BANK_SPEF)
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }

# constraints
# The top's SDC measures its port budgets from the mean arrival at the
# registers, which it finds only once the tree counts as built.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
copy_renamed $::env(FLAT_SDC) $out/renamed.sdc {g_bank\\?\[([0-9]+)\\?\]\.u_bank}
copy_renamed $out/renamed.sdc $out/rmc_top.sdc {g_bank\*\.u_bank} {g_bank_*_u_bank}
read_sdc $out/rmc_top.sdc
foreach file $::env(FLAT_EXTRA_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# slack
set summary [open $out/summary.tsv w]
puts $summary "setup_wns_ps\t[worst_slack -max]"
puts $summary "setup_tns_ps\t[total_negative_slack -max]"
puts $summary "hold_wns_ps\t[worst_slack -min]"
puts $summary "hold_tns_ps\t[total_negative_slack -min]"
foreach {key heading} {unannotated_drivers unannotated partial_drivers {partially unannotated}} {
  if {![regexp "Found \\d+ $heading drivers" $annotation]} {
    error "flat_timing: no count of $heading drivers in the annotation report"
  }
  puts $summary "$key\t[llength [loaded_drivers $annotation $heading]]"
}
close $summary

set report [open $out/paths.rpt w]
foreach side {max min} {
  with_output_to_variable text {
    report_checks -path_delay $side -group_path_count 20 -format end
    report_checks -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 1
  }
  puts $report [bank_name $text]
}
puts $report [bank_name $annotation]
close $report

# clock network
# Each clock is traced from its port through buffers, inverters and clock
# gates. Every cell that ends the trace is a sink (a flop or an SRAM), and
# every driver on the way is a node, with its parent, so that the checker can
# take off the pessimism of the common part of two sinks' paths.
set network [open $out/clock.tsv w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach port [get_ports -quiet [get_property $clock sources]] {
    puts $network "node\t$name\t[get_full_name $port]\t-\t[join [arrivals $port] \t]"
    set pending [list [list [get_nets -of_objects $port] [get_full_name $port]]]
    while {[llength $pending]} {
      set pending [lassign $pending entry]
      lassign $entry net parent
      set loads [dict values [leaf_loads $net]]
      set outside [expr {![regexp {^g_bank_([0-9]+)_u_bank/} [get_full_name $net]]}]
      foreach load $loads {
        if {$outside && [regexp {^g_bank_([0-9]+)_u_bank/} [get_full_name $load] -> bank]} {
          puts $network "entry\t$name\t[bank_name [get_full_name $load]]\t$bank\t[join [arrivals $load] \t]"
        }
        set cell [get_cells -of_objects $load]
        set clocked {}
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          if {[llength [get_property $output clocks]]} {
            lappend clocked $output
          }
        }
        if {![llength $clocked]} {
          puts $network "sink\t$name\t[bank_name [get_full_name $load]]\t[get_property $cell ref_name]\t[join [arrivals $load] \t]\t[bank_name $parent]"
          continue
        }
        foreach output $clocked {
          puts $network "node\t$name\t[bank_name [get_full_name $output]]\t[bank_name $parent]\t[join [arrivals $output] \t]"
          lappend pending [list [get_nets -of_objects $output] [get_full_name $output]]
        }
      }
    }
  }
}
close $network
puts "flat_timing $mode $corner: [file join $out summary.tsv]"
