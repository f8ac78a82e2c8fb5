add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core: rails, M5 straps over everything, M8 and M9 mesh fed from M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 straps are wide because the static drop under the array came to three
# times the specification's limit with straps of 0.12 um
add_pdn_stripe -grid core -layer M5 -width 0.504 -spacing 0.072 -pitch 5.4 -offset 0.3
# the first M8 pair starts at the core's south edge, because the array's
# bottom row, with stacks on one side only, had the worst drop
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 5.4 -offset 0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# M5 to M8 by via stacks alone, two cut rows tall: a stack as tall as the
# M8 strap closes about 25 M6 tracks at every M5 strap, two rows about four.
# the stacks carry most of the drop under the array, so the M8 straps are
# twice as dense as M9's: twice the stacks of two rows in place of three cut
# the drop by a fifth and take 9% of the M6 tracks in place of 7%. the kit's
# via spacing wants cuts wider apart than the defaults
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: the M5 straps land on their M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
