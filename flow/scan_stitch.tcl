# ==========================================================================
# scan_stitch.tcl : scan chains stitched by location
# ==========================================================================

set chain_clocks [list clk_core $::env(SCAN_CHAINS_CORE) clk_ahb $::env(SCAN_CHAINS_AHB)]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc is_repeater {inst} {
  return [regexp {^(INV|BUF|CKINV|HB\d)} [[$inst getMaster] getName]]
}

# The registers in the fan-in of a data pin, through at most four gates
proc source_registers {iterm} {
  global register_clock
  set found {}
  set nets [list [list [$iterm getNet] 0]]
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item net depth
    set inst [net_driver $net]
    if {$inst eq "NULL"} {
      continue
    }
    if {[dict exists $register_clock $inst]} {
      lappend found $inst
    } elseif {$depth < 4} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [list [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# The data pins that a register reaches, through inverters or buffers only;
# empty if anything else reads it.
proc plain_readers {inst} {
  set readers {}
  set nets [list [output_net $inst]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [net_loads $net] {
      set reader [$iterm getInst]
      if {[is_repeater $reader]} {
        lappend nets [output_net $reader]
      } elseif {[[$iterm getMTerm] getName] eq "D"} {
        lappend readers $reader
      } else {
        return {}
      }
    }
  }
  return $readers
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# --------------------------------------------------------------------------
# Scan flops by clock
# --------------------------------------------------------------------------
# The reset synchronizers count for their clock too, as sources of crossings
set domain [dict create]
set register_clock [dict create]
foreach {clock count} $chain_clocks {
  set members($clock) {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [[block] findInst [get_full_name $cell]]
    dict set register_clock $inst $clock
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $domain $inst]} {
      error "scan stitch: [$inst getName] is clocked by [dict get $domain $inst] and $clock"
    }
    dict set domain $inst $clock
    lappend members($clock) $inst
  }
}
foreach inst [[block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $domain $inst]} {
    error "scan stitch: [$inst getName] is on neither scan clock"
  }
}

# --------------------------------------------------------------------------
# Synchronizer pairs
# --------------------------------------------------------------------------
# A first stage reads a register of the other clock, within a few gates,
# and feeds exactly one register of its own.  Its second stage follows it
# directly in the chain, so that no chain ends on a first stage and the
# first stage drives nothing but its second.
set second_of [dict create]
set first_of  [dict create]
dict for {inst clock} $domain {
  set crossing 0
  foreach source [source_registers [$inst findITerm D]] {
    if {[dict get $register_clock $source] ne $clock} {
      set crossing 1
    }
  }
  if {!$crossing} {
    continue
  }
  set readers [plain_readers $inst]
  if {[llength $readers] == 1 && [dict exists $domain [lindex $readers 0]]
      && [dict get $domain [lindex $readers 0]] eq $clock} {
    dict set second_of $inst [lindex $readers 0]
    dict set first_of [lindex $readers 0] $inst
  }
}
puts "scan stitch: [dict size $second_of] synchronizer pairs kept together"

# --------------------------------------------------------------------------
# Order: serpentine stripes over the core, cut into balanced chains
# --------------------------------------------------------------------------
set core_box     [[block] getCoreArea]
set chain_index  0
set chain_report {}
foreach {clock count} $chain_clocks {
  set stripes [expr {2 * $count}]
  set stripe_height [expr {double([$core_box dy]) / $stripes}]
  set units {}
  foreach inst $members($clock) {
    if {[dict exists $first_of $inst]} {
      continue
    }
    set unit [list $inst]
    if {[dict exists $second_of $inst]} {
      lappend unit [dict get $second_of $inst]
    }
    lassign [centre $inst] x y
    set stripe [expr {int(($y - [$core_box yMin]) / $stripe_height)}]
    set key [expr {$stripe % 2 ? -$x : $x}]
    lappend units [list $stripe $key [$inst getName] $unit]
  }
  set units [lsort -integer -index 1 [lsort -index 2 $units]]
  set units [lsort -integer -index 0 $units]

  set total [llength $members($clock)]
  set done 0
  set taken 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set goal [expr {round(double($total) * ($chain + 1) / $count)}]
    set order {}
    while {$taken < [llength $units] && ($done < $goal || $chain == $count - 1)} {
      set unit [lindex $units $taken 3]
      # a pair goes where it brings the count nearer the goal
      if {[llength $order] && $done + [llength $unit] - $goal > $goal - $done} {
        break
      }
      lappend order {*}$unit
      incr done [llength $unit]
      incr taken
    }
    set chains($chain_index) [list $clock $order]
    lappend chain_report "$chain_index $clock [llength $order]"
    incr chain_index
  }
}

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $chain_index} {incr chain} {
  lassign $chains($chain) clock order
  set scan_in  [[block] findBTerm "scan_in\[$chain\]"]
  set scan_out [[block] findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: no scan port for chain $chain"
  }

  set previous [$scan_in getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [block] "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The scan output was tied low in the RTL: its port buffer or tie cell now
  # takes the last flop of the chain.
  set port_net [$scan_out getNet]
  set driver [net_driver $port_net]
  if {$driver ne "NULL" && [is_repeater $driver]} {
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] connect $previous
  } else {
    set tie_net $port_net
    if {$driver ne "NULL"} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} { $iterm disconnect }
      }
    }
    set buffer [odb::dbInst_create [block] $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
  }
  set tie [net_driver $tie_net]
  if {$tie ne "NULL" && [string match TIE* [[$tie getMaster] getName]] && ![llength [net_loads $tie_net]]} {
    odb::dbInst_destroy $tie
  }
}

foreach line $chain_report {
  puts "scan stitch: chain $line flops"
}
