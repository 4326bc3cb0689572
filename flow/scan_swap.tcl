# ==========================================================================
# scan_swap.tcl : flops swapped for their scan twins
# ==========================================================================

# The reset synchronizers stay plain flops: their first stage sees the pin
# asynchronously, and in test mode the bypass drives the reset instead.
set scan_exempt {u_core_reset.* u_ahb_reset.*}

set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no net scan_en"
}

set swapped 0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size flavour]} {
    continue
  }
  set exempt 0
  foreach pattern $scan_exempt {
    if {[string match $pattern [$inst getName]]} {
      set exempt 1
    }
  }
  if {$exempt} {
    continue
  }
  set twin [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "scan swap: no scan twin for $master"
  }
  # The scan twin has two more pins, so the flop is made anew under its
  # own name, which keeps the register names of synthesis.
  set name [$inst getName]
  set region [$inst getRegion]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create [block] $twin $name]
  foreach {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  if {$region ne "NULL"} {
    $region addInst $flop
  }
  incr swapped
}
puts "scan swap: $swapped flops now scan flops"

# Every flop left without a scan input must be a reset synchronizer
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match u_*_reset.* [$inst getName]]} {
    error "scan swap: [$inst getName] ($master) has no scan twin"
  }
}

# --------------------------------------------------------------------------
# Clock gates: test pin on the scan enable
# --------------------------------------------------------------------------
# Synthesis ties the test pin of the gates it infers low, which would stop
# the shift at every gated bank.  Each gate's test pin goes on scan_en, as
# the five gates of the RTL already have it.
set moved 0
set gates 0
foreach inst [[block] getInsts] {
  set test [$inst findITerm SE]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  if {$test eq "NULL"} {
    error "scan swap: clock gate [$inst getName] has no test pin"
  }
  if {[$test getNet] ne $scan_enable} {
    $test disconnect
    $test connect $scan_enable
    incr moved
  }
}
puts "scan swap: $moved of $gates clock gates' test pins moved onto scan_en"
