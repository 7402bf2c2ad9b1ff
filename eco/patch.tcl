# A metal-only patch on a routed database: the gates of a patch netlist are
# taken from the spare kits nearest the logic that the patch reads and
# drives, their inputs leave the tie net for the patch's nets, and the cut
# nets are split. No instance is added, moved or resized.
proc patch_base {master_name} {
  regsub {_ASAP7_75t_[A-Z]+$} $master_name {} base
  return $base
}

# the kit is every kind of gate that the spares hold, on the grid and in
# the clusters laid at a change's points
set ::patch_kit {}
set ::patch_touched {}
set ::patch_used {}
set ::patch_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set base [patch_base [$master getName]]
  if {[string match spare_* [$inst getName]] && ![string match SDFH* $base] && ![string match TIELO* $base]
      && ![dict exists $::patch_masters $base]} {
    lappend ::patch_kit $base
    dict set ::patch_masters $base $master
  }
}

proc patch_iterm {block path} {
  set split [string last / $path]
  set inst_name [string range $path 0 [expr {$split - 1}]]
  set pin [string range $path [expr {$split + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "patch: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: $inst_name has no pin $pin"
  }
  return $iterm
}

proc patch_touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::patch_touched [$net getName]] < 0} {
    lappend ::patch_touched [$net getName]
  }
}

# the flip-flop of a register bit, under its RTL name with the suffix that
# synthesis gives it
proc patch_register {block name} {
  set found {}
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {$inst_name eq $name || [string first "$name\$" $inst_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "patch: register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# the patch netlist: cells with their pin connections, and no assignments
proc patch_read {path} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text
  if {[regexp {\massign\M} $text]} {
    error "patch: $path has an assignment, which no spare can carry"
  }
  set cells {}
  foreach {whole master name pins} [regexp -all -inline {([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(((?:\s*\.\w+\s*\([^()]*\)\s*,?)+)\s*\);} $text] {
    set connections {}
    foreach {pin_whole pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $pins] {
      lappend connections $pin $net
    }
    lappend cells [list $name [patch_base $master] $connections]
  }
  if {![llength $cells]} {
    error "patch: no cells in $path"
  }
  return $cells
}

proc patch_anchor {insts} {
  set x_sum 0
  set y_sum 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  return [list [expr {$x_sum / [llength $insts]}] [expr {$y_sum / [llength $insts]}]]
}

# a spare flip-flop is free while its data input is tied
proc patch_free_flop {block anchor} {
  lassign $anchor x_anchor y_anchor
  set best NULL
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [patch_base [[$inst getMaster] getName]] ne "SDFHx1"
        || [lsearch -exact $::patch_used [$inst getName]] >= 0} {
      continue
    }
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL" || ![string match spare_*_low [$data getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $x_anchor) + abs($y - $y_anchor)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "patch: no free spare flip-flop"
  }
  return $best
}

# Apply one patch. Its ports are tied to the database by these kinds of
# point, applied in this order:
#   drive PORT INST/PIN   the port takes over every load of the net on that
#                         output pin, whose driver moves to a net of its own
#   move PORT {INST/PIN}  the port takes over these load pins alone
#   join INST/PIN {INST/PIN}  the load pins move to the net on the first pin
#   tap PORT INST/PIN     the port reads the net on that pin, after the drives
#   tap PORT register NAME [PIN]  the port reads the net on a register bit's
#                         pin, QN unless another is named
#   flop NEXT STATE NAME [NEAR]  a spare flip-flop, the free one nearest
#                         the instance NEAR if given, takes the patch's output
#                         NEXT at its data input, its QN is the patch's input
#                         STATE, and it takes the name NAME of the A1 register
# The gates come from the spares whose names match pool, or, where pool
# pairs patterns of gate names with patterns of spare names, from those of
# the first pair that matches the gate.
proc patch_apply {label netlist points {pool spare_*}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells [patch_read $netlist]
  set port_net [dict create]
  set anchors {}

  foreach point $points {
    lassign $point kind port where
    if {$kind ne "drive"} {
      continue
    }
    set iterm [patch_iterm $block $where]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      error "patch: $where is not a driven output"
    }
    set old [odb::dbNet_create $block "eco_a0_[$net getName]"]
    $iterm disconnect
    $iterm connect $old
    dict set port_net $port $net
    patch_touch $net
    patch_touch $old
    lappend anchors [$iterm getInst]
  }

  foreach point $points {
    lassign $point kind port where
    if {$kind ne "move"} {
      continue
    }
    set net [odb::dbNet_create $block "eco_${label}_$port"]
    foreach path $where {
      set iterm [patch_iterm $block $path]
      patch_touch [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      lappend anchors [$iterm getInst]
    }
    dict set port_net $port $net
    patch_touch $net
  }

  foreach point $points {
    lassign $point kind from pins
    if {$kind ne "join"} {
      continue
    }
    set net [[patch_iterm $block $from] getNet]
    foreach path $pins {
      set iterm [patch_iterm $block $path]
      patch_touch [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
    }
    patch_touch $net
  }

  foreach point $points {
    lassign $point kind port where name
    if {$kind ne "tap"} {
      continue
    }
    if {$where eq "register"} {
      set inst [patch_register $block $name]
      set pin [expr {[llength $point] > 4 ? [lindex $point 4] : "QN"}]
      set iterm [$inst findITerm $pin]
    } else {
      set iterm [patch_iterm $block $where]
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "patch: nothing to tap for $port"
    }
    dict set port_net $port $net
    patch_touch $net
    lappend anchors [$iterm getInst]
  }

  # the patch's registers go to the free spare flip-flops nearest the middle
  # of what it touches, or nearest the instance that a point names, and stay
  # on their clock and scan chain
  set anchor [patch_anchor $anchors]
  lassign $anchor x_anchor y_anchor
  foreach point $points {
    lassign $point kind next state register near
    if {$kind ne "flop"} {
      continue
    }
    if {$near ne ""} {
      set near_inst [$block findInst $near]
      if {$near_inst eq "NULL"} {
        error "patch: no instance $near to place $register by"
      }
      set flop [patch_free_flop $block [$near_inst getLocation]]
    } else {
      set flop [patch_free_flop $block $anchor]
    }
    set spare [$flop getName]
    lappend ::patch_used $spare
    $flop setDoNotTouch 0
    set data [$flop findITerm D]
    set tie [$data getNet]
    $tie setDoNotTouch 0
    $data disconnect
    $tie setDoNotTouch 1
    patch_touch $tie
    set net [odb::dbNet_create $block "eco_${label}_$next"]
    $data connect $net
    dict set port_net $next $net
    set output [[$flop findITerm QN] getNet]
    dict set port_net $state $output
    patch_touch $net
    patch_touch $output
    # the spare takes the A1 register's name, under which the checks pair it
    $flop rename $register
    lappend ::patch_used $register
    puts "patch: $label: $register on $spare"
  }

  # free spare gates, with their places
  set free {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [lsearch -exact $::patch_used [$inst getName]] >= 0} {
      continue
    }
    set base [patch_base [[$inst getMaster] getName]]
    if {[lsearch -exact $::patch_kit $base] < 0} {
      continue
    }
    set output_net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output_net [$iterm getNet]
      }
    }
    if {$output_net ne "NULL" && ([llength [$output_net getITerms]] > 1 || [llength [$output_net getBTerms]] > 0)} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend free [list $base $inst $x $y]
  }

  # where the ports are driven, and where the outputs go
  set source [dict create]
  set sink [dict create]
  dict for {port net} $port_net {
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match spare_* [$inst getName]] && [lsearch -exact $::patch_used [$inst getName]] < 0} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend drivers $inst
      } else {
        lappend loads $inst
      }
    }
    if {[llength $drivers]} {
      dict set source $port [patch_anchor $drivers]
    }
    if {[llength $loads]} {
      dict set sink $port [patch_anchor $loads]
    }
  }

  # Gates are placed from the patch's outputs back to its inputs, each on
  # the free spare of its kind nearest the middle of the gates and pins that
  # it drives and of the frozen cells that drive it, so that no wire of the
  # patch runs further than its ends need.
  set readers [dict create]
  foreach cell $cells {
    lassign $cell cell_name base connections
    foreach {pin net_name} $connections {
      if {[[[dict get $::patch_masters $base] findMTerm $pin] getIoType] ne "OUTPUT"} {
        dict lappend readers $net_name $cell_name
      }
    }
  }
  set reached [dict create]
  dict for {net_name place} $sink {
    dict set reached $net_name [list $place]
  }

  # clusters that the patch's hand-placed gates name, and how many of each
  # kind those gates still need there
  set hinted {}
  set reserved [dict create]
  foreach cell $cells {
    lassign $cell cell_name base
    if {![regexp {^u_last_([a-z]+)_} $cell_name -> cluster]} {
      continue
    }
    foreach candidate $free {
      if {[string match "spare_${cluster}*" [[lindex $candidate 1] getName]]} {
        if {[lsearch -exact $hinted "spare_${cluster}*"] < 0} {
          lappend hinted "spare_${cluster}*"
        }
        dict incr reserved [list "spare_${cluster}*" $base]
        break
      }
    }
  }

  set internal [dict create]
  set counts [dict create]
  set farthest 0
  set waiting $cells
  while {[llength $waiting]} {
    set ready -1
    for {set index 0} {$index < [llength $waiting]} {incr index} {
      lassign [lindex $waiting $index] cell_name base connections
      foreach {pin net_name} $connections {
        if {[[[dict get $::patch_masters $base] findMTerm $pin] getIoType] eq "OUTPUT"} {
          set output $net_name
        }
      }
      set wanted [expr {[dict exists $readers $output] ? [llength [dict get $readers $output]] : 0}]
      set found [expr {[dict exists $reached $output] ? [llength [dict get $reached $output]] : 0}]
      if {[dict exists $sink $output] ? $found > $wanted : $found >= $wanted && $found > 0} {
        set ready $index
        set points [dict get $reached $output]
        foreach {pin net_name} $connections {
          if {$net_name ne $output && [dict exists $source $net_name]} {
            lappend points [dict get $source $net_name]
          }
        }
        break
      }
    }
    if {$ready < 0} {
      error "patch: $label has a gate whose output reaches no port"
    }
    lassign [lindex $waiting $ready] cell_name base connections
    set waiting [lreplace $waiting $ready $ready]
    set x_target [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y_target [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]

    # A hand-placed gate named u_last_CLUSTER_* takes a spare of the cluster
    # laid for it, where the layout has one. Other gates take a cluster's
    # spares only beyond those that its named gates still need.
    set cluster_prefix ""
    if {[regexp {^u_last_([a-z]+)_} $cell_name -> cluster] && [lsearch -exact $hinted "spare_${cluster}*"] >= 0} {
      set cluster_prefix "spare_${cluster}*"
    }

    set spares [lindex $pool 0]
    foreach {cell_pattern spare_pattern} [expr {[llength $pool] > 1 ? $pool : {}}] {
      if {[string match $cell_pattern $cell_name]} {
        set spares $spare_pattern
        break
      }
    }
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $free]} {incr index} {
      lassign [lindex $free $index] kind inst x y
      if {$kind ne $base || ![string match $spares [$inst getName]]} {
        continue
      }
      set spare_name [$inst getName]
      if {$cluster_prefix ne ""} {
        if {![string match $cluster_prefix $spare_name]} {
          continue
        }
      } else {
        set held 0
        dict for {key count} $reserved {
          lassign $key prefix kind_reserved
          if {$kind_reserved eq $base && [string match $prefix $spare_name]} {
            set left [llength [lsearch -all -inline -glob [lmap candidate $free {
              expr {[lindex $candidate 0] eq $base ? [[lindex $candidate 1] getName] : ""}}] $prefix]]
            set held [expr {$left <= $count}]
          }
        }
        if {$held} {
          continue
        }
      }
      set distance [expr {abs($x - $x_target) + abs($y - $y_target)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best < 0} {
      error "patch: $label has no free spare $base left for $cell_name among $spares"
    }
    lassign [lindex $free $best] kind spare x y
    set free [lreplace $free $best $best]
    if {$cluster_prefix ne ""} {
      dict incr reserved [list $cluster_prefix $base] -1
    }
    lappend ::patch_used [$spare getName]
    dict incr counts $base
    set farthest [expr {max($farthest, abs($x - $x_anchor) + abs($y - $y_anchor))}]

    $spare setDoNotTouch 0
    foreach {pin net_name} $connections {
      set iterm [$spare findITerm $pin]
      if {$iterm eq "NULL"} {
        error "patch: spare [$spare getName] has no pin $pin"
      }
      if {[dict exists $port_net $net_name]} {
        set net [dict get $port_net $net_name]
      } elseif {[dict exists $internal $net_name]} {
        set net [dict get $internal $net_name]
      } elseif {[regexp {^[01]'b|^1'h} $net_name]} {
        error "patch: $label ties $cell_name/$pin to a constant"
      } else {
        set net [odb::dbNet_create $block "eco_${label}_[string trim $net_name _\\]"]
        dict set internal $net_name $net
      }
      if {![$iterm isOutputSignal]} {
        dict lappend reached $net_name [list $x $y]
      }

      # the kits' tie nets are dont_touch against repair, not against a patch
      set old [$iterm getNet]
      set held [expr {$old ne "NULL" && [$old isDoNotTouch]}]
      if {$held} {
        $old setDoNotTouch 0
      }
      $iterm disconnect
      if {$old ne "NULL"} {
        patch_touch $old
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
          set ::patch_touched [lsearch -all -inline -not -exact $::patch_touched [$old getName]]
          odb::dbNet_destroy $old
        } elseif {$held} {
          $old setDoNotTouch 1
        }
      }
      $iterm connect $net
      patch_touch $net
    }
    $spare setDoNotTouch 1
  }

  foreach port [dict keys $port_net] {
    set net [dict get $port_net $port]
    if {[llength [$net getITerms]] < 2} {
      error "patch: $label port $port on [$net getName] reaches nothing"
    }
  }
  set summary [join [lmap base [lsort [dict keys $counts]] {format "%s %d" $base [dict get $counts $base]}] ", "]
  puts [format "patch: %s: %d cells (%s), %d internal nets, anchor (%.1f, %.1f) um, farthest spare %.1f um" \
    $label [llength $cells] $summary [dict size $internal] \
    [expr {$x_anchor / double($dbu)}] [expr {$y_anchor / double($dbu)}] [expr {$farthest / double($dbu)}]]
}

# the touched nets lose their wires and are routed again; every other wire
# stays as it is
proc patch_route {} {
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  global_route -start_incremental
  foreach name $::patch_touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route {*}$::env(PATCH_ROUTE_ARGS)
  if {[llength [$block getInsts]] != $before} {
    error "patch: routing changed the instance count from $before to [llength [$block getInsts]]"
  }
  puts "patch: [llength $::patch_touched] nets routed again"
}
