# the same libraries, database, parasitics, loads and activity as the sign-off power run
foreach lib $::env(TME_POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(TME_POWER_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(TME_POWER_SPEF)] 1]
read_spef $::env(TME_POWER_SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(TME_POWER_PORTS)

# the annotation fills this array and applies it
namespace eval ::so {}
source $::env(TME_POWER_ACTIVITY)

proc plain { object } {
  return [string map {\\ {}} [get_full_name $object]]
}

proc power_of { inst } {
  return [sta::instance_power $inst [sta::cmd_scene]]
}

# registers by their register clock pin, macros by the Liberty clock pin
set clocked {}
foreach inst [sta::network_leaf_instances] {
  if { [get_property $inst is_memory] } {
    set filter "is_clock"
  } else {
    set filter "is_register_clock"
  }
  set clock_pins [get_pins -quiet -of_objects $inst -filter "$filter == 1"]
  if { [llength $clock_pins] == 1 } {
    lappend clocked $inst [plain [lindex $clock_pins 0]]
  } elseif { [llength $clock_pins] > 1 } {
    error "power_split: [plain $inst] has [llength $clock_pins] clock pins"
  }
}

foreach inst [sta::network_leaf_instances] {
  set full([plain $inst]) [power_of $inst]
}

# keep the clock pin's activity alone. the duty of every other pin stays, so that
# state-dependent leakage and internal power see the same states as before. all
# activities are read before the first is set, because a read after a set
# propagates the activity of the whole design again.
set zeroed {}
foreach {inst clock_pin} $clocked {
  foreach pin [get_pins -of_objects $inst] {
    if { [plain $pin] eq $clock_pin || [$pin is_pwr_gnd] || [$pin net] eq "NULL" } {
      continue
    }
    lassign [get_property $pin activity] density duty origin
    if { $origin ne "user" } {
      error "power_split: [plain $pin] has no annotated activity ($origin)"
    }
    lappend zeroed $pin $duty
  }
}
foreach {pin duty} $zeroed {
  sta::set_power_pin_activity $pin 0 $duty
}

set clock_only {}
foreach {inst clock_pin} $clocked {
  dict set clock_only [plain $inst] [list $clock_pin {*}[power_of $inst]]
}

set out [open $::env(TME_POWER_OUT) w]
puts $out "instance\tcell\tclock_pin\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_internal_w\tclock_switching_w\tclock_leakage_w\tclock_total_w"
foreach inst [sta::network_leaf_instances] {
  set name [plain $inst]
  if { [dict exists $clock_only $name] } {
    set extra [dict get $clock_only $name]
  } else {
    set extra {- - - - -}
  }
  puts $out [join [list $name [get_property $inst ref_name] [lindex $extra 0] {*}$full($name) {*}[lrange $extra 1 end]] \t]
}
close $out
puts "power_split: [llength [sta::network_leaf_instances]] instances, [expr { [llength $clocked] / 2 }] with a clock pin"
