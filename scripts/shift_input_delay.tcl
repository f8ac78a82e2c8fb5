lassign $argv figures good shift wrong

# the port that starts the worst input path
set port ""
set stream [open $figures]
foreach line [split [read $stream] \n] {
  if { [lindex $line 0] eq "setup_inputs" } {
    set port [lindex $line 2]
  }
}
close $stream
if { $port eq "" } {
  puts stderr "no input path in $figures"
  exit 1
}

# its late input delay, from the line whose patterns take the port
set stream [open $good]
set text [read $stream]
close $stream
set found ""
foreach line [split $text \n] {
  if { ![regexp {^set_input_delay -clock (\S+) -max (\S+) \[get_ports (.*)\]$} $line -> clock delay patterns] } {
    continue
  }
  foreach pattern [lindex $patterns 0] {
    if { $pattern eq $port || [string match $pattern $port] } {
      set found [list $clock $delay]
    }
  }
}
if { $found eq "" } {
  puts stderr "no -max input delay for $port in $good"
  exit 1
}
lassign $found clock delay

set stream [open $wrong w]
puts $stream $text
puts $stream "set_input_delay -clock $clock -max [format %.3f [expr { $delay + $shift }]] \[get_ports [list $port]\]"
close $stream
puts "$wrong: $port -max $delay + $shift"
