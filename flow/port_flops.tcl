# ------------------------------------------------------------------------------
# port_flops.tcl
# Moves the port registers to their pins
# ------------------------------------------------------------------------------

# Every data port is registered next to its pin. Global placement pulls a
# register toward the logic behind it, which left four refill outputs
# 64.4 ps outside their budget in the routed pass, so each port register is
# moved to the core boundary beside its pin before legalization. The port
# buffers between the pin and the register go with it. Left where global
# placement put them, they stood up to 112 um from their pins, and the pin
# net of a staging data input carried 21 fF.
# Scan ports keep their flops, which are chosen when the chains are
# stitched, and clock ports are left out.

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc port_flop_sequential {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# The flop that drives an output, through buffers and inverters only,
# which are added to the list named by path
proc port_flop_driver {net path} {
  upvar $path cells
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
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# The flops that an input feeds at their D pins, through buffers and
# inverters, when it feeds nothing else. The buffers and inverters are added
# to the list named by path.
proc port_flop_loads {net path} {
  upvar $path cells
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[port_flop_sequential $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend cells $inst
      set more [port_flop_loads [[$inst findITerm Y] getNet] cells]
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

# The gates that feed an output register's D pin and nothing else, up to
# depth levels back. An output register at its pin otherwise keeps its input
# mux where global placement put it: the dispatch data mux stood up to
# 150 um from its register, and that wire lay on the dsp_tready path.
proc port_flop_cone {flop depth} {
  set cells {}
  set nets [list [[$flop findITerm D] getNet]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[port_flop_sequential $inst] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return $cells
}

proc port_flop_place {inst bterm core} {
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
}

set moved 0
set buffers 0
set gates 0
set others {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in {clk clk_csr tck}} {
    continue
  }
  if {[string match scan_* $name]} {
    lappend others $bterm
    continue
  }
  set path {}
  if {[$bterm getIoType] eq "OUTPUT"} {
    set flops [port_flop_driver $net path]
    if {$flops eq "NULL"} {
      set flops {}
    }
  } else {
    set flops [port_flop_loads $net path]
  }
  if {![llength $flops] || [llength $flops] > 2} {
    lappend others $bterm
    continue
  }
  set cone {}
  if {[$bterm getIoType] eq "OUTPUT"} {
    foreach flop $flops {
      lappend cone {*}[port_flop_cone $flop 2]
    }
  }
  incr moved [llength $flops]
  incr buffers [llength $path]
  incr gates [llength $cone]
  foreach inst [concat $flops $path $cone] {
    port_flop_place $inst $bterm $core
  }
}

# Ports without a register, such as the TAP inputs and scan enable, keep
# their logic where it is, and only the port buffer goes to the pin.
foreach bterm $others {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver [$net getFirstOutput]
    set iterms [expr {$driver eq "NULL" ? {} : [list $driver]}]
  } else {
    set iterms [$net getITerms]
  }
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[regexp {^BUF} [[$inst getMaster] getName]]} {
    port_flop_place $inst $bterm $core
    incr buffers
  }
}

if {$moved == 0} {
  error "port_flops: no port register found"
}
puts "port_flops: $moved port registers, $buffers port buffers and $gates gates of their\
  input cones moved to their pins"
