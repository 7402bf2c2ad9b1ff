# The points of the A1 update priority in a filter layout, found by the
# registers that each net depends on, so that they hold whatever names
# synthesis and repair gave the gates.

# register classes, one bit each, 16 to a group: the row bits of each bank's
# lookup slots (0 to 3) and update head (4 to 7), the set lock (8), the rest
# of the lookup slots and lanes (9) and the update counts (10). Bit 64 is
# anything else.
proc priority_class {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^u_group(\d)\.g_lookup\[(\d)\]\.u_slots\.g_slot\[\d\]\.stored\[(\d+)\]} $name -> group bank bit] && $bit < 8} {
    return [expr {16 * $group + $bank}]
  }
  if {[regexp {^u_group(\d)\.g_update\[(\d)\]\.u_fifo\.first\[(\d+)\]} $name -> group bank bit] && $bit < 8} {
    return [expr {16 * $group + 4 + $bank}]
  }
  if {[regexp {^u_group(\d)\.lock_(row|valid)} $name -> group]} {
    return [expr {16 * $group + 8}]
  }
  if {[regexp {^u_group(\d)\.g_lookup\[} $name -> group]} {
    return [expr {16 * $group + 9}]
  }
  if {[regexp {^lookup_(valid|replay)_q\[(\d+)\]} $name -> kind index]} {
    return [expr {16 * ($index / 4) + 9}]
  }
  if {[regexp {^lookup_index_q\[(\d+)\]} $name -> index]} {
    return [expr {16 * ($index / 40) + 9}]
  }
  if {[regexp {^u_group(\d)\.g_update\[\d\]\.u_fifo\.count} $name -> group]} {
    return [expr {16 * $group + 10}]
  }
  return 64
}

proc priority_support {net} {
  if {[info exists ::priority_support($net)]} {
    return $::priority_support($net)
  }
  set mask 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set mask [expr {1 << 64}]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set mask [expr {$mask | (1 << 64)}]
    } elseif {[$master isSequential]} {
      set mask [expr {$mask | (1 << [priority_class [$inst getName]])}]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set mask [expr {$mask | [priority_support [$input getNet]]}]
        }
      }
    }
  }
  set ::priority_support($net) $mask
  return $mask
}

proc priority_fits {mask need allowed forbid} {
  expr {($mask & $need) == $need && !($mask & ~$allowed) && !($mask & $forbid)}
}

# whether a gate reads another root, through gates of the same function
proc priority_behind {inst roots need allowed forbid} {
  set seen {}
  set waiting [list $inst]
  while {[llength $waiting]} {
    set waiting [lassign $waiting inst]
    foreach input [$inst getITerms] {
      set net [$input getNet]
      if {![$input isInputSignal] || $net eq "NULL" || $net in $seen} {
        continue
      }
      lappend seen $net
      if {$net in $roots} {
        return 1
      }
      if {![priority_fits [priority_support $net] $need $allowed $forbid]} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && ![[[$driver getInst] getMaster] isSequential]} {
          lappend waiting [$driver getInst]
        }
      }
    }
  }
  return 0
}

# Roots of a function: the nets that depend on all of need, on nothing
# outside allowed and on nothing in forbid, and that feed a gate that does
# not (or a register). A root behind another one is left out, since the
# patch takes over that one's loads with it.
proc priority_roots {nets need allowed forbid} {
  set roots {}
  foreach net $nets {
    if {![priority_fits [priority_support $net] $need $allowed $forbid]} {
      continue
    }
    set driver NULL
    set leaves 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        set leaves 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"
            && ![priority_fits [priority_support [$output getNet]] $need $allowed $forbid]} {
          set leaves 1
        }
      }
    }
    if {$leaves && $driver ne "NULL"} {
      lappend roots $driver
    }
  }
  set nets [lmap iterm $roots {$iterm getNet}]
  set found {}
  foreach iterm $roots {
    if {![priority_behind [$iterm getInst] $nets $need $allowed $forbid]} {
      lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

# the roots of each lookup want and each update want of a group, by bank
proc priority_points {group} {
  set block [ord::get_db_block]
  interp recursionlimit {} 100000
  array unset ::priority_support
  set nets [lmap net [$block getNets] {expr {[$net getSigType] eq "SIGNAL" ? $net : [continue]}}]
  set base [expr {16 * $group}]
  set lock [expr {1 << ($base + 8)}]
  set points [dict create]
  foreach bank {0 1 2 3} {
    set rows [expr {0xf << $base}]
    set own [expr {1 << ($base + $bank)}]
    set allowed [expr {$rows | $lock | (1 << ($base + 9))}]
    dict set points lookup_want $bank [priority_roots $nets [expr {$own | $lock}] $allowed [expr {$rows & ~$own}]]
    set rows [expr {0xf0 << $base}]
    set own [expr {1 << ($base + 4 + $bank)}]
    set allowed [expr {$rows | $lock | (1 << ($base + 10))}]
    dict set points update_want $bank [priority_roots $nets [expr {$own | $lock}] $allowed [expr {$rows & ~$own}]]
  }
  dict for {kind banks} $points {
    dict for {bank found} $banks {
      if {![llength $found]} {
        error "priority points: u_group$group has no root for the $kind of bank $bank"
      }
    }
  }
  return $points
}

# Polarity of a root: the net is evaluated on 64 random register states in
# which the bank's want is forced low (no record at the head), so a root
# that reads constant 1 holds the want as its complement.
proc priority_value {net} {
  if {[info exists ::priority_value($net)]} {
    return $::priority_value($net)
  }
  set value [expr {[clock clicks] * 2654435761 & 0xffffffffffffffff}]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      set name [string map {\\ {}} [$inst getName]]
      set value [expr {wide(rand() * 0x100000000) << 32 | wide(rand() * 0x100000000)}]
      foreach {pattern forced} $::priority_forced {
        if {[string match $pattern $name]} {
          set value $forced
        }
      }
    } elseif {![$master isBlock]} {
      set function [get_property [lindex [get_lib_pins [$master getName]/[[$iterm getMTerm] getName]] 0] function]
      if {$function eq ""} {
        error "priority points: [$master getName] has no function"
      } elseif {$function eq "1"} {
        set function 0xffffffffffffffff
      }
      set inputs [dict create]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          dict set inputs [[$input getMTerm] getName] [priority_value [$input getNet]]
        }
      }
      set text [string map {! ~ * & + |} $function]
      regsub -all {\m([A-Z][A-Z0-9]*)\M} $text {[dict get $inputs \1]} text
      set value [expr "([subst $text]) & 0xffffffffffffffff"]
    }
  }
  set ::priority_value($net) $value
  return $value
}

# 1 where the root holds its want as the complement
proc priority_low {group kind bank pin} {
  set block [ord::get_db_block]
  expr {srand(1)}
  array unset ::priority_value
  # registers read at QN: a 1 there is a 0 stored
  if {$kind eq "lookup_want"} {
    set ::priority_forced [list \
      "u_group$group.g_lookup\\\[$bank\\\].u_slots.valid*" 0xffffffffffffffff \
      "lookup_valid_q\\\[[expr {4 * $group + $bank}]\\\]*" 0xffffffffffffffff]
  } else {
    set ::priority_forced [list "u_group$group.g_update\\\[$bank\\\].u_fifo.count*" 0xffffffffffffffff]
  }
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  set value [priority_value [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]]
  if {$value == 0} {
    return 0
  } elseif {$value == 0xffffffffffffffff} {
    return 1
  }
  error "priority points: u_group$group $kind of bank $bank on $pin is not held low by an empty head"
}
