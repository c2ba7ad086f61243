# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# M1 and M2 rails follow the rows and M5 straps cross the whole block. The
# straps are the block's supply pins, where the top's M6 straps land. The
# thin rails carry most of the drop, so the straps stand 2.7 um apart: at
# 5.4 um the lane's drop was 1.34% against its share of 1.0%. The whole
# block's current reaches it through these straps, so they are 0.216 um wide.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MEMORIES
# The SRAM supply pins are M4 bars across the macro, under the M5 straps.
# The tech via VIA45 on these bars broke M4 spacing (M4.S.2) at the top's
# DRC, so the bars are joined by generated via arrays.
define_pdn_grid -name memories -macro -default -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5} -dont_use_vias {^VIA45$}
