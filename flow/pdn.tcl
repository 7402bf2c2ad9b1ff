# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2 under every row, M5 and M6 straps over the whole core.
# The M6 straps are the partition's supply pins, so the top can feed it
# anywhere from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the core's M5 straps cross each macro's M4 supply stripes; the macro grid
# drops the vias between them. Each via is kept to one row of two cuts,
# because a via across the whole 0.216 um strap fills the crossing with a
# 96 nm tall M4 patch, which breaks M4.W.3 in the top's GDS, where the
# macro's cell is empty.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5} -fixed_vias VIA45 -max_columns 2

# a macro that draws more than the core's M5 straps can carry gets its own
# denser M5 stripes, joined to the M6 straps above
if {[info exists ::env(MACRO_STRAP_PITCH)]} {
  add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch $::env(MACRO_STRAP_PITCH) -offset 0.300
  add_pdn_connect -grid macros -layers {M5 M6}
}
