# ==========================================================================
# change.tcl : ECO 1 on spare cells, metal layers only
# ==========================================================================

source $::env(FLOW_DIR)/clocked.tcl
load_clocked_stage $::env(BASE_DB) $::env(SDC)
set_thread_count $::env(ROUTE_THREADS)
file mkdir $::env(STAGE_DIR)

# --------------------------------------------------------------------------
# Queries
# --------------------------------------------------------------------------
proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "eco1: no net $name"
  }
  return $net
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName] $pin is open"
  }
  return $net
}

# The cell that drives a net, which must be of the expected master
proc net_driver {net pattern} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match $pattern [[$inst getMaster] getName]]} {
        error "eco1: [$net getName] is driven by [[$inst getMaster] getName], not $pattern"
      }
      return $inst
    }
  }
  error "eco1: [$net getName] has no driver"
}

# An input port's net behind its port buffer
proc buffered_input {port} {
  set net [[[block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [pin_net [$iterm getInst] Y]
    }
  }
  error "eco1: input $port has no port buffer"
}

# The pin of a cell that a given net reaches
proc pin_on {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $net} {
      return [[$iterm getMTerm] getName]
    }
  }
  error "eco1: [$inst getName] has no pin on [$net getName]"
}

# --------------------------------------------------------------------------
# The logic that the change joins
# --------------------------------------------------------------------------
# Registers of the AHB slave and the nets of the synthesized netlist that
# carry the terms the change reads.  Each driver is checked, so that a base
# whose logic differs stops the change here.
set irq_enable  [find_inst {u_ahb_regs.irq_enable$_DFF_P_}]
set status_done [find_inst {u_ahb_regs.status_done$_DFF_P_}]
set irq_flop    [find_inst {u_ahb_regs.ahb_irq$_DFF_P_}]
set read_flops  [lmap bit {0 1 2} {find_inst "u_ahb_regs.ahb_hrdata\[$bit\]\$_DFFE_PP_"}]

set write_data   [buffered_input {ahb_hwdata[2]}]
set ctrl_accept  [find_net {u_ahb_regs._0116_}]
set reset        [find_net _4964_]
set done_next    [pin_net $status_done D]
set address_5_4_zero   [find_net {u_ahb_regs._0089_}]
set address_3_2_zero   [find_net {u_ahb_regs._0095_}]
set address_3_2_one    [find_net {u_ahb_regs._0100_}]
set mapped       [find_net {u_ahb_regs._0121_}]
net_driver $ctrl_accept OAI21*
net_driver $reset       OR2*
net_driver $address_5_4_zero  NOR2*
net_driver $address_3_2_zero  AND2*
net_driver $address_3_2_one   AND2*
net_driver $mapped      INV*

set irq_term     [net_driver [pin_net $irq_flop D] OA33*]
set read_terms   [lmap flop $read_flops {net_driver [pin_net $flop D] AO32*}]
set read_value_1 [pin_net [lindex $read_terms 1] A1]
set read_value_2 [pin_net [lindex $read_terms 2] A1]
set done_pin     [pin_on $irq_term $done_next]

# Bits 0 and 1 take the read enable on two pins, so one of them is free
foreach term [lrange $read_terms 0 1] {
  if {[pin_net $term A2] ne [pin_net $term A3]} {
    error "eco1: [$term getName] has no spare enable pin"
  }
}

# --------------------------------------------------------------------------
# Spares nearest the AHB registers
# --------------------------------------------------------------------------
set centre_x 0
set centre_y 0
set anchors [concat [list $irq_enable $status_done $irq_flop] $read_flops]
foreach inst $anchors {
  lassign [$inst getLocation] x y
  incr centre_x $x
  incr centre_y $y
}
set centre_x [expr {$centre_x / [llength $anchors]}]
set centre_y [expr {$centre_y / [llength $anchors]}]

set taken [dict create]
set tie_nets [dict create]

proc take_spare {kind} {
  global centre_x centre_y taken
  set best NULL
  set best_distance inf
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_\\d+_${kind}_\\d+\$" $name] || [dict exists $taken $name]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco1: no free $kind spare"
  }
  dict set taken [$best getName] [microns [expr {round($best_distance)}]]

  # Spare and tie are dont_touch against repair; the change may edit them
  $best setDoNotTouch 0
  regexp {^(spare_\d+)_} [$best getName] -> island
  set tie_net [[block] findNet ${island}_low]
  $tie_net setDoNotTouch 0
  dict set ::tie_nets [$tie_net getName] $tie_net
  return $best
}

# --------------------------------------------------------------------------
# Netlist change
# --------------------------------------------------------------------------
set touched [dict create]

proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# A spare's inputs leave its tie, and its output drives a new net
proc use_spare {kind output_net inputs} {
  global gates
  set inst [take_spare $kind]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
  foreach {pin net} $inputs {
    rewire $inst $pin $net
  }
  set output [odb::dbNet_create [block] $output_net]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  touch $output
  lappend gates [list $inst $output_net]
  return $output
}

global_route -start_incremental

set gates {}

# DONE_MASK register, on IRQ_EN's clock net, scan enable and chain place
set mask_flop [take_spare flop]
set mask_q_n  [odb::dbNet_create [block] eco1_done_mask_n]
foreach iterm [$mask_flop getITerms] {
  if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
}
[$mask_flop findITerm QN] connect $mask_q_n
touch $mask_q_n
set chain_net [pin_net $irq_enable QN]
set chain_next {}
foreach iterm [$chain_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    lappend chain_next [$iterm getInst]
  }
}
if {[llength $chain_next] != 1} {
  error "eco1: IRQ_EN feeds [llength $chain_next] scan inputs"
}
rewire [lindex $chain_next 0] SI $mask_q_n
rewire $mask_flop CLK [pin_net $irq_enable CLK]
rewire $mask_flop SE  [pin_net $irq_enable SE]
rewire $mask_flop SI  $chain_net
lappend gates [list $mask_flop eco1_done_mask_n]

# Next DONE_MASK: CTRL write data bit 2 on an accepted CTRL write, else held
set write_data_n [use_spare inv   eco1_write_data_2_n [list A $write_data]]
set mask_kept    [use_spare aoi21 eco1_done_mask_kept [list A1 $write_data_n A2 $ctrl_accept B $mask_q_n]]
set mask_next_n  [use_spare aoi21 eco1_done_mask_next_n [list A1 $write_data A2 $ctrl_accept B $mask_kept]]
set mask_d       [use_spare nor2  eco1_done_mask_d [list A $reset B $mask_next_n]]
rewire $mask_flop D $mask_d

# Interrupt: DONE counts only while DONE_MASK is 0
set done_open_n  [use_spare nand2 eco1_done_unmasked_n [list A $done_next B $mask_next_n]]
set done_open    [use_spare inv   eco1_done_unmasked [list A $done_open_n]]
rewire $irq_term $done_pin $done_open

# Read data: ID bits 1:0 become 10, CTRL bit 2 reads DONE_MASK
set id_select_n  [use_spare nand2 eco1_id_select_n [list A $address_5_4_zero B $address_3_2_zero]]
rewire [lindex $read_terms 0] A3 $id_select_n

set read_1_n     [use_spare aoi21 eco1_read_1_n [list A1 $address_5_4_zero A2 $address_3_2_zero B $read_value_1]]
set read_1       [use_spare inv   eco1_read_1 [list A $read_1_n]]
rewire [lindex $read_terms 1] A1 $read_1
rewire [lindex $read_terms 1] A3 $mapped

set ctrl_select_n [use_spare nand2 eco1_ctrl_select_n [list A $address_3_2_one B $address_5_4_zero]]
set ctrl_mask     [use_spare nor2  eco1_ctrl_mask [list A $ctrl_select_n B $mask_next_n]]
set read_2_n      [use_spare nor2  eco1_read_2_n [list A $read_value_2 B $ctrl_mask]]
set read_2        [use_spare inv   eco1_read_2 [list A $read_2_n]]
rewire [lindex $read_terms 2] A1 $read_2

# Used spares are repair cells no longer; the ties keep their other spares
foreach entry $gates {
  dict set ::spare_used [[lindex $entry 0] getName] 1
}
foreach net [dict values $::tie_nets] {
  $net setDoNotTouch 1
}

# --------------------------------------------------------------------------
# Routing of the touched nets only
# --------------------------------------------------------------------------
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 \
  -output_drc $::env(STAGE_DIR)/drc.rpt \
  -verbose 1
global_connect

# --------------------------------------------------------------------------
# Record
# --------------------------------------------------------------------------
set handle [open $::env(STAGE_DIR)/spares_used.tsv w]
puts $handle "spare\tmaster\tisland\tdistance_um\tnet"
foreach entry $gates {
  lassign $entry inst net
  set name [$inst getName]
  regexp {^spare_(\d+)_} $name -> island
  puts $handle [format "%s\t%s\t%s\t%.1f\t%s" $name [[$inst getMaster] getName] $island \
    [dict get $taken $name] $net]
}
close $handle
set handle [open $::env(STAGE_DIR)/nets_touched.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
puts "eco1: [llength $gates] spares used, [dict size $touched] nets routed again"

save_stage $::env(STAGE_DIR)
report_stage $::env(STAGE_DIR)
