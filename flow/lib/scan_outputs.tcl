# Scan outputs held at 0 outside shift

# The RTL ties the scan outputs low and every flop is reset, so outputs are 0
# in reset. A chain's last flop breaks that, since its reset value can be 1.
# Each scan output's port buffer is fed through an AND with the scan enable,
# taken behind the enable's own input buffer. Shift mode passes the chain.
proc scan_gate_outputs {enable_port output_prefix gate_master} {
  set block [flow_block]
  set db [ord::get_db]
  set master [$db findMaster $gate_master]
  if {$master eq "NULL"} {
    flow_fail "scan: no cell $gate_master"
  }

  set enable [scan_buffered_net $enable_port]
  set gated 0
  foreach bterm [$block getBTerms] {
    if {![string match ${output_prefix}* [$bterm getName]]} {
      continue
    }
    set port_net [$bterm getNet]
    set driver NULL
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    flow_require {$driver ne "NULL"} "scan: [$bterm getName] has no driver"
    set buffer [$driver getInst]
    set buffer_input NULL
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set buffer_input $iterm
      }
    }
    flow_require {$buffer_input ne "NULL" && [llength [$buffer getITerms]] <= 4} \
      "scan: [$bterm getName] is not driven by a port buffer"

    set name scan_gate_$gated
    set chain_net [$buffer_input getNet]
    set gated_net [odb::dbNet_create $block ${name}_out]
    set gate [odb::dbInst_create $block $master $name]
    $buffer_input disconnect
    $buffer_input connect $gated_net
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $enable
    [$gate findITerm Y] connect $gated_net
    lassign [$buffer getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr gated
  }
  flow_require {$gated > 0} "scan: no port starts with $output_prefix"
  puts "scan: $gated scan outputs gated by $enable_port"
  return $gated
}

# The net behind a port's input buffer, or the port's own net if it has none
proc scan_buffered_net {port_name} {
  set net [[[flow_block] findBTerm $port_name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}
