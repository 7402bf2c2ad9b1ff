set level $::env(LEVEL)
set key slvt.$level
if {![file exists $::env(ODB)]} {
  puts "$key fail: no $::env(ODB)"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

# the level's own standard cells by threshold. Taps, fill and decap cells
# hold no logic and are left out, and a partition's cells count at its own
# level, not as one block of the top.
set counts [dict create R 0 L 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {BLOCK CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    lappend unknown [$master getName]
  }
}
if {[llength $unknown]} {
  error "$key: cells of no known threshold: [lsort -unique $unknown]"
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} {
  error "$key: no standard cells in $::env(ODB)"
}
set share [expr {100.0 * [dict get $counts SL] / $total}]

set text [format "SLVT %.1f%% of %d cells (LVT %d, RVT %d), limit 32%%" $share $total [dict get $counts L] [dict get $counts R]]
if {$share > 32.0} {
  puts "$key fail: $text"
  exit 1
}
puts "$key pass: $text"
