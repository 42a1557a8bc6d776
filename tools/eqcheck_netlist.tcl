# copy of a netlist in which the named output ports become plain wires
lassign $argv source target
set ports [lrange $argv 2 end]

set file [open $source]
set text [read $file]
close $file

set end [string first ");" $text]
set header [string range $text 0 $end]
set body [string range $text [expr {$end + 1}] end]
foreach port $ports {
  regsub -all ",\\s*$port\\s*(?=\[,)\])" $header "" header
  regsub "\\(\\s*$port\\s*," $header "(" header
  regsub -all -line "^(\\s*)output(\\s+(\\\[\[^\\\]\]*\\\]\\s*)?$port\\s*;)" $body "\\1wire\\2" body
}

set file [open $target w]
puts -nonewline $file $header$body
close $file
