# SRAM clock pins: off the clock net while the tree is built, then on its leaves

# Takes every macro pin off the net of a clock port; returns the pins.
proc clock_detach_macros {port_name} {
  set net [[[flow_block] findBTerm $port_name] getNet]
  set detached {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend detached $iterm
    }
  }
  foreach iterm $detached {
    $iterm disconnect
  }
  return $detached
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Whether a net hangs on the port through buffers alone: nets behind clock
# gates or inverters are no place for an SRAM clock.
proc clock_on_port {net port_name} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} {
        return 1
      }
    }
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Leaf nets of the tree: driven by a buffer, with register clock pins on them
proc clock_leaf_nets {port_name} {
  set leaves {}
  foreach inst [[flow_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match DFF* $master]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves $net]} {
      continue
    }
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[clock_on_port $net $port_name]} {
      dict set leaves $net [[$driver getInst] getLocation]
    }
  }
  return $leaves
}

# Gives each pin a buffer of its own, a twin of the leaf buffer that stands
# nearest, on that buffer's input net. The SRAM's 25 fF stays off the leaf
# net, whose slew would otherwise pass the limit at its registers, and the
# SRAM is clocked at the depth of the flops.
proc clock_attach_macros {pins port_name} {
  set block [flow_block]
  set leaves [clock_leaf_nets $port_name]
  flow_require {[dict size $leaves] > 0} "clock: no leaf net of $port_name for the SRAM clocks"
  set count 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best NULL
    set best_distance inf
    dict for {net location} $leaves {
      lassign $location leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }

    set leaf_buffer [[clock_driver $best] getInst]
    set input_net NULL
    foreach leaf_iterm [$leaf_buffer getITerms] {
      if {[$leaf_iterm isInputSignal]} {
        set input_net [$leaf_iterm getNet]
      }
    }
    set name clkbuf_sram_$count
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    foreach buffer_iterm [$buffer getITerms] {
      if {[$buffer_iterm isInputSignal]} {
        $buffer_iterm connect $input_net
      } elseif {[$buffer_iterm isOutputSignal]} {
        $buffer_iterm connect $net
      }
    }
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s/%s on %s, beside %s" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $name [$leaf_buffer getName]]
    incr count
  }
}
