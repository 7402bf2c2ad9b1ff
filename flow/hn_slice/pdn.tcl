# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set pitch $::env(BUMP_PITCH)

# bump columns on the bump pitch, centred on the die; each column has a
# VDD and a VSS strap on M9, 4 um apart, so that both lie under its pads
set columns [expr {int([$die dx] / double($dbu) / $pitch)}]
set first [expr {([$die dx] / double($dbu) - ($columns - 1) * $pitch) / 2.0}]
set m9_offset [expr {$first - 2.8 - [$core xMin] / double($dbu)}]

# the top's rows lie in 12 um channels, up to 160 um long between the
# vertical ones, and their thin rails would drop far along them. A VDD and a
# VSS strap on M3 cross every channel and region every 5.4 um, 2.7 um apart,
# and join all the M1 rails, and a VDD and a VSS strap on M6 run along the
# middle of each horizontal channel and at two heights between, fed from M7
# every 10.8 um; over the partitions these are cut away. No stack of vias
# runs from the rails to M7 and the rows have no M2 rails, so the channels
# keep their tracks on M2 to M5, and on M6 but for the straps. M8 and M9
# carry the power from the bumps.
set bank1 [[$block findInst u_bank1] getBBox]
set bank0 [[$block findInst u_bank0] getBBox]
set channel_pitch [expr {([$bank0 yMin] - [$bank1 yMin]) / double($dbu)}]
set channel_middle [expr {[$bank1 yMin] / 2.0 / $dbu}]
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M3 -width 0.09 -spacing 2.61 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M6 -width 0.16 -spacing 1.84 -pitch [expr {$channel_pitch / 3}] \
  -offset [expr {$channel_middle - 1.0 - [$core yMin] / double($dbu)}]

# the west region's ingress and egress registers draw three to four times
# the current per area of the channels. A second pair of M6 straps halfway
# between those heights halves the run of its M3 straps and the current of
# each via stack below M6; post_pdn.tcl keeps these pairs in the west region
# alone.
add_pdn_stripe -grid top -layer M6 -width 0.16 -spacing 1.84 -pitch [expr {$channel_pitch / 3}] \
  -offset [expr {$channel_middle - 1.0 - [$core yMin] / double($dbu) + $channel_pitch / 6}]

add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch $pitch -offset $m9_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M3}
add_pdn_connect -grid top -layers {M3 M6}

# the default via arrays above M5 break the cut spacing of V6 to V8
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: M7 straps at a fifth of that pitch drop onto their M6 straps,
# which are their supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {hn_bank hn_filter} -halo 0
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.4
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.078
