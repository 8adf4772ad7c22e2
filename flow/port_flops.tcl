# ------------------------------------------------------------------------------
# port_flops.tcl
# Moves the port registers to their pins
# ------------------------------------------------------------------------------

# Every data port is registered next to its pin. Global placement pulls a
# register toward the logic behind it, which left four refill outputs
# 64.4 ps outside their budget in the routed pass, so each port register is
# moved to the core boundary beside its pin before legalization.
# Scan ports are left out, because their flops are chosen when the chains are
# stitched, and so are clock ports.

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc port_flop_sequential {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# The flop that drives an output, through buffers and inverters only
proc port_flop_driver {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[port_flop_sequential $inst]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# The flops that an input feeds at their D pins, through buffers and
# inverters, when it feeds nothing else
proc port_flop_loads {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[port_flop_sequential $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set more [port_flop_loads [[$inst findITerm Y] getNet]]
      if {![llength $more]} {
        return {}
      }
      lappend flops {*}$more
    } else {
      return {}
    }
  }
  return $flops
}

set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match scan_* $name]} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    set flops [port_flop_driver $net]
    if {$flops eq "NULL"} {
      set flops {}
    }
  } else {
    set flops [port_flop_loads $net]
  }
  if {![llength $flops] || [llength $flops] > 2} {
    continue
  }

  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach inst $flops {
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    incr moved
  }
}

if {$moved == 0} {
  error "port_flops: no port register found"
}
puts "port_flops: $moved port registers moved to their pins"
