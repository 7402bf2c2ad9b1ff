set level $::env(LEVEL)
set key utilization.$level
set targets {hn_bank 46 hn_filter 54}
if {![dict exists $targets $level]} {
  error "no utilization target for $level"
}
set target [dict get $targets $level]

if {![file exists $::env(ODB)]} {
  puts "$key fail: no $::env(ODB)"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# cells, taps and macros over the core. Fill and decap cells are spacers
# that the fill step adds after routing, so they are left out.
set area 0.0
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  incr counted
}
if {!$counted} {
  error "$key: no cells in $::env(ODB)"
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $area / $core_area}]
report_design_area

set text [format "%.1f%% of the core (%.0f of %.0f um2), target %d%% within 3 points" $utilization $area $core_area $target]
if {abs($utilization - $target) > 3.0} {
  puts "$key fail: $text"
  exit 1
}
puts "$key pass: $text"
