add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core: rails, M5 straps over everything, M8 and M9 mesh fed from M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 straps carry the drop under the array, which came to three times the
# specification's limit with straps of 0.12 um every 5.4 um. they stand every
# 2.7 um at 0.216 um rather than every 5.4 um at 0.504: the rails' via stacks
# under a strap close every M3 and M4 track across its width, and a stack
# 0.5 um wide filled a whole gcell column, where global route overflowed
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
# the first M8 pair starts at the core's south edge, because the array's
# bottom row, with stacks on one side only, had the worst drop
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 5.4 -offset 0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# M5 to M8 by via stacks alone, one cut row tall: a stack as tall as the M8
# strap closes about 25 M6 tracks at every M5 strap, one row about two.
# over the current-block macros M6 is the only horizontal layer, and stacks
# of two rows there overflowed it. the M8 straps are twice as dense as M9's
# to make up for the small stacks. the kit's via spacing wants cuts wider
# apart than the defaults
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: the M5 straps land on their M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
