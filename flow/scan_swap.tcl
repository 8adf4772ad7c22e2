# ------------------------------------------------------------------------------
# scan_swap.tcl
# Replaces every core flop with its scan twin
# ------------------------------------------------------------------------------

# The kit's scan flops have more pins than the plain ones, so swapMaster
# refuses them. Each flop is rebuilt under its own name instead, with D, CLK
# and QN on the same nets and SE on the gated scan enable. The TAP's flops
# stay plain, because they hold the test mode while the chains shift.

set db    [ord::get_db]
set block [ord::get_db_block]

set enable [$block findNet $::env(SQS_SCAN_ENABLE)]
if {$enable eq "NULL" || [$enable getFirstOutput] eq "NULL"} {
  error "scan_swap: no driven net $::env(SQS_SCAN_ENABLE) for the scan enable"
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match "u_tap.*" $name]} {
    incr kept
    continue
  }
  if {![regsub {^DFF([HL])QN(x[0-9]_ASAP7_75t_[A-Z]+)$} $master {SDF\1\2} twin]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      error "scan_swap: $name ($master) has no scan twin"
    }
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  odb::dbInst_destroy $inst
  incr swapped
}

puts "scan_swap: $swapped flops now scan flops, $kept TAP cells left plain"
