# the margin of eco_margin.sdc leaves before global route writes its
# constraints
foreach {name margin} $::eco_margins {
  unset_path_exceptions -setup -through [get_nets $name]
}
close [file tempfile written .sdc]
write_sdc -no_timestamp $written
set file [open $written]
set text [read $file]
close $file
file delete $written
if {[regexp {set_max_delay} $text]} {
  error "eco margin: a max delay is left in the constraints"
}
puts "eco margin: taken out"
