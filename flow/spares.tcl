# spare cells for metal-only changes, on a grid fine enough that every cell
# lies within 20 um (Manhattan, centre to centre) of a spare flip-flop and of
# a spare two-input gate, and dense enough for SPARE_SHARE of the cell area.
# The flop is a scan flop on clk and scan_en, so it joins a chain and stays
# on the clock tree; every other input is tied low.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set vt $::env(SPARE_VT)
# the mix follows what a change costs in gates: the A1 changes mapped onto
# the kit took mostly NAND2, NOR2 and inverters (plan, A1 stepping)
set kit {SDFHx1 TIELOx1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx2 INVx2 AOI22x1 XOR2x2}

# a cell of a cluster may name its own Vt after a colon (NAND2x2:SL)
proc spare_master {cell} {
  lassign [split $cell :] name cell_vt
  if {$cell_vt eq ""} {
    set cell_vt $::env(SPARE_VT)
  }
  [ord::get_db] findMaster ${name}_ASAP7_75t_$cell_vt
}
set masters [lmap cell $kit {spare_master $cell}]

set site_area 0.0
foreach master $masters {
  set site_area [expr {$site_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}

# grid pitch: the finer of coverage and area
set width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set sites [expr {ceil($::env(SPARE_SHARE) * $cell_area / $site_area)}]
set pitch [expr {min($::env(SPARE_PITCH_LIMIT), sqrt($width * $height / $sites))}]
set columns [expr {int(ceil($width / $pitch))}]
set rows [expr {int(ceil($height / $pitch))}]

# macros with their halo are no place for a spare; such a point moves sideways to the nearer free side
set halo [expr {2 * $dbu}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set kit_width [tcl::mathop::+ {*}[lmap master $masters {$master getWidth}]]

set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
# sites: name and lower left corner of each kit. A level whose free area is
# not one core, such as the top between its partitions, lays its own sites
# by SPARE_SITES_TCL.
set sites {}
if {[info exists ::env(SPARE_SITES_TCL)]} {
  source $::env(SPARE_SITES_TCL)
} else {
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {int([$core xMin] + ($column + 0.5) * $width / $columns * $dbu - $kit_width / 2)}]
      set y [expr {int([$core yMin] + ($row + 0.5) * $height / $rows * $dbu)}]
      foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x + $kit_width > $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set x [expr {$x - $x0 < $x1 - $x ? $x0 - $kit_width : $x1}]
        }
      }
      set x [expr {max([$core xMin], min($x, [$core xMax] - $kit_width))}]
      lappend sites [list spare_${column}_$row $x $y]
    }
  }
}

# Clusters of SPARE_NEAR_KITS kits beside the logic that a planned change
# patches: each SPARE_NEAR pattern names its instances, and the kits stand
# in two columns on successive rows around their middle after global
# placement, clear of macros.
if {[info exists ::env(SPARE_NEAR)]} {
  set row_height [[lindex $masters 0] getHeight]
  set cluster 0
  foreach pattern $::env(SPARE_NEAR) {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      error "spares: no instance matches $pattern"
    }
    set x_middle [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y_middle [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set rows [expr {int(ceil($::env(SPARE_NEAR_KITS) / 2.0))}]
    for {set kit_index 0} {$kit_index < $::env(SPARE_NEAR_KITS)} {incr kit_index} {
      set x [expr {$kit_index % 2 ? $x_middle + $dbu : $x_middle - $kit_width - $dbu}]
      set y [expr {int($y_middle + ($kit_index / 2 - $rows / 2) * $row_height)}]
      foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x + $kit_width > $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set x [expr {$x - $x0 < $x1 - $x ? $x0 - $kit_width : $x1}]
        }
      }
      set x [expr {max([$core xMin], min($x, [$core xMax] - $kit_width))}]
      set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
      lappend sites [list spare_near_${cluster}_$kit_index $x $y]
    }
    puts "spares: [format %d $::env(SPARE_NEAR_KITS)] kits beside [llength $xs] instances of $pattern"
    incr cluster
  }
}

# Clusters laid for a planned change at its own points: SPARE_CLUSTERS_TCL
# finds the points by query and appends to clusters a name, a lower left
# corner and the cells that the mapped change takes there, by drive.
set clusters {}
if {[info exists ::env(SPARE_CLUSTERS_TCL)]} {
  source $::env(SPARE_CLUSTERS_TCL)
}
foreach cluster $clusters {
  lassign $cluster name x y cells
  if {[lsearch -glob $cells TIELO*] < 0} {
    set cells [linsert $cells 0 TIELOx1]
  }
  set cluster_masters [lmap cell $cells {spare_master $cell}]
  if {"NULL" in $cluster_masters || "" in $cluster_masters} {
    error "spares: cluster $name names a cell that the library lacks: $cells"
  }
  set cluster_width [tcl::mathop::+ {*}[lmap master $cluster_masters {$master getWidth}]]
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x + $cluster_width > $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set x [expr {$x - $x0 < $x1 - $x ? $x0 - $cluster_width : $x1}]
    }
  }
  set x [expr {max([$core xMin], min($x, [$core xMax] - $cluster_width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[lindex $cluster_masters 0] getHeight]))}]
  lappend sites [list spare_$name $x $y $cells]
  puts "spares: cluster $name of [llength $cells] cells at ([format %.1f [expr {$x / double($dbu)}]], [format %.1f [expr {$y / double($dbu)}]]) um"
}

set placed 0
set spare_area 0.0
foreach site $sites {
  lassign $site prefix x y site_kit
  if {$site_kit eq ""} {
    set site_kit $kit
  }
  set site_masters [lmap cell $site_kit {spare_master $cell}]
  set low [odb::dbNet_create $block ${prefix}_low]
  set index 0
  foreach cell $site_kit master $site_masters {
    set cell [lindex [split $cell :] 0]
    set inst [odb::dbInst_create $block $master ${prefix}_[string tolower [string range $cell 0 end-2]]_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
    incr index
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {[string match TIELO* $cell]} {
          $iterm connect $low
        } else {
          $iterm connect [odb::dbNet_create $block ${prefix}_[string tolower $pin]_$index]
        }
      } elseif {$pin eq "CLK"} {
        $iterm connect $clock
      } elseif {$pin eq "SE"} {
        $iterm connect $scan_enable
      } elseif {$pin ne "SI"} {
        $iterm connect $low
      }
    }
    if {![string match SDFH* $cell]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  incr placed
  foreach master $site_masters {
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}
global_connect
puts "spares: $placed sites, [llength $clusters] of them clusters, pitch [format %.1f $pitch] um, [format %.1f $spare_area] um2 against [format %.1f $cell_area] um2 of cells"
