# rse_walker ECO of release 1.2: the credit claims go into release 1.1's routed walker

set flow_dir [file dirname [file normalize [info script]]]/../../flow
source $flow_dir/lib/flow.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/rse_walker/settings.tcl
source [flow_env PNR_HOOKS]
source [flow_env PNR_ECO_HOOKS]

set report_dir [flow_env REPORT_DIR]
set result_dir [flow_env RESULT_DIR]
set_thread_count [flow_env THREADS]

flow_load_corners
flow_timing_after_tree
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set block [flow_block]
set db [ord::get_db]
set eco_prefix u_pipe.

# The session of edits opens before the first one, so that routing follows them.
pnr_eco_open

# Fill comes out for the new cells and goes back after routing; the filler
# names count rows and sites, so untouched rows get the same fill again.
remove_fillers

# cells of the frozen design, with their placement status
set frozen [dict create]
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [$inst getPlacementStatus]
}

# registers of release 1.1 by their RTL name, without the synthesis suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if {[scan_is_flop $inst]} {
    dict set registers [regsub {\$.*$} [string map {\\ ""} [$inst getName]] ""] $inst
  }
}

proc eco_register {name} {
  global registers
  if {![dict exists $registers $name]} {
    flow_fail "eco: release 1.1 has no register $name"
  }
  return [dict get $registers $name]
}

proc eco_qn_net {name} {
  set net [[[eco_register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    flow_fail "eco: register $name drives nothing"
  }
  return $net
}

proc eco_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Registers whose data pin the logic behind an input pin reaches, within a
# number of gates; each as instance name and pin.
proc eco_reached {iterm depth} {
  set found {}
  set seen [dict create]
  set front [list [eco_output_net [$iterm getInst]]]
  for {set level 0} {$level < $depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[scan_is_flop $inst] || [[$inst getMaster] isBlock]} {
          lappend found [list [$inst getName] [[$load getMTerm] getName]]
        } else {
          lappend next [eco_output_net $inst]
        }
      }
    }
    set front $next
  }
  return $found
}

# Whether such a register's name starts with one of the prefixes; a prefix
# given with a pin counts on that pin only.
proc eco_reaches {iterm depth prefixes} {
  foreach hit [eco_reached $iterm $depth] {
    lassign $hit name pin
    set name [string map {\\ ""} $name]
    foreach prefix $prefixes {
      lassign $prefix start only
      if {[string first $start $name] == 0 && ($only eq "" || $only eq $pin)} {
        return 1
      }
    }
  }
  return 0
}

# Loads of a net on combinational cells, scan inputs left out
proc eco_logic_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [scan_is_flop [$iterm getInst]]} {
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

# patched pins
# The stage-6 kill reads the inverted stage-7 emit flag at one gate input,
# the one whose logic reaches the stage-7 valid register.
set kill_pins {}
foreach iterm [eco_logic_loads [eco_qn_net u_pipe.s7_emits]] {
  if {[eco_reaches $iterm 3 {{u_pipe.s7_valid$ D}}]} {
    lappend kill_pins $iterm
  }
}
flow_require {[llength $kill_pins] == 1} "eco: [llength $kill_pins] pins of the stage-7 emit flag reach the stage-7 valid"

# Each context's inverted in-flight flag goes into the pick's requests and
# into its own hold term. A request pin reaches the pick's registers.
set request_pins [dict create]
for {set c 0} {$c < 32} {incr c} {
  set own [list "u_sched.inflight\[$c\]\$" D]
  set requests {}
  foreach iterm [eco_logic_loads [eco_qn_net "u_sched.inflight\[$c\]"]] {
    if {[eco_reaches $iterm 12 {u_sched.u_arbiter.above_q u_pipe.s1_onehot u_pipe.s1_node_onehot}]} {
      lappend requests $iterm
    } elseif {![eco_reaches $iterm 6 [list $own]] || [llength [lsort -unique [eco_reached $iterm 6]]] != 1} {
      flow_fail "eco: a load of context $c's in-flight flag is neither request nor hold logic: [[$iterm getInst] getName] [eco_reached $iterm 6]"
    }
  }
  flow_require {[llength $requests] > 0} "eco: context $c's in-flight flag reaches no request"
  dict set request_pins $c $requests
}
puts "eco: kill pin [[[lindex $kill_pins 0] getInst] getName]/[[[lindex $kill_pins 0] getMTerm] getName],\
  [llength [concat {*}[dict values $request_pins]]] request pins"

# Nets that the edit touches lose their wires before routing.
set touched [dict create]
proc eco_touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

# Nets of a buffer tree from a port, each with its driver's location
proc eco_tree_nets {port_name} {
  set start [[[flow_block] findBTerm $port_name] getNet]
  set nets [list $start]
  set result {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [clock_driver $net]
    set location [expr {$driver eq "NULL" ? {0 0} : [[$driver getInst] getLocation]}]
    lappend result [list $net {*}$location]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [eco_output_net $inst]
      }
    }
  }
  return $result
}

proc eco_nearest {entries x y} {
  set best ""
  set best_distance inf
  foreach entry $entries {
    lassign $entry item ex ey
    set distance [expr {abs($ex - $x) + abs($ey - $y)}]
    if {$distance < $best_distance} {
      set best $item
      set best_distance $distance
    }
  }
  return $best
}

# the claim logic, as synthesis wrote it
source [flow_env ECO_CELLS]

# ports of the claim logic on release 1.1's nets
set port_nets [dict create]
foreach register {s6_valid s6_err s6_leaf s6_pop_low s6_above_upper s7_emits} {
  dict set port_nets ${register}_n [eco_qn_net u_pipe.$register]
}
for {set bit 0} {$bit < 5} {incr bit} {
  dict set port_nets "s6_ctx_n\[$bit\]" [eco_qn_net "u_pipe.s6_ctx\[$bit\]"]
}
for {set bit 0} {$bit < 2} {incr bit} {
  dict set port_nets "s6_step_n\[$bit\]" [eco_qn_net "u_pipe.s6_step\[$bit\]"]
  dict set port_nets "cmd_beat_n\[$bit\]" [eco_qn_net "cmd_beat\[$bit\]"]
}
for {set bit 0} {$bit < 3} {incr bit} {
  dict set port_nets "credits_n\[$bit\]" [eco_qn_net "u_pipe.credits\[$bit\]"]
}
dict set port_nets cmd_valid_q_n [eco_qn_net cmd_valid_q]
for {set c 0} {$c < 32} {incr c} {
  dict set port_nets "inflight_n\[$c\]" [eco_qn_net "u_sched.inflight\[$c\]"]
}

# new nets of the outputs
set output_nets [dict create]
foreach port $eco_ports {
  lassign $port direction name
  if {$direction eq "output"} {
    set net [odb::dbNet_create $block "eco_[string map {[ _ ] ""} $name]"]
    dict set output_nets $name $net
    dict set port_nets $name $net
  }
}

# cells: registers keep their names under the pipeline, gates get new ones
set reset_pins {}
set new_insts {}
set new_flops {}
set inner_nets [dict create]
foreach cell $eco_cells {
  lassign $cell master_name name pins
  set twin [scan_twin $master_name]
  if {$twin ne ""} {
    set inst_name [string map {[ \\[ ] \\]} $eco_prefix$name]
    set master [$db findMaster $twin]
  } else {
    set inst_name "eco_claim[string map {_ ""} $name]"
    set master [$db findMaster $master_name]
  }
  if {$master eq "NULL"} {
    flow_fail "eco: no master for $name ($master_name)"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  lappend new_insts $inst
  if {$twin ne ""} {
    lappend new_flops $inst
  }
  foreach {pin net_name} $pins {
    if {$pin eq "CLK" && $twin ne ""} {
      continue
    }
    if {[dict exists $port_nets $net_name]} {
      set net [dict get $port_nets $net_name]
    } elseif {$net_name eq "rst_n" || $net_name eq "clk"} {
      set net $net_name
    } else {
      if {![dict exists $inner_nets $net_name]} {
        dict set inner_nets $net_name [odb::dbNet_create $block "eco_claim[string map {_ "" [ _ ] ""} $net_name]"]
      }
      set net [dict get $inner_nets $net_name]
    }
    if {$net eq "rst_n"} {
      lappend reset_pins [$inst findITerm $pin]
      continue
    }
    if {$net eq "clk"} {
      flow_fail "eco: $name uses the clock on pin $pin"
    }
    [$inst findITerm $pin] connect $net
  }
}
puts "eco: [llength $new_insts] cells, [llength $new_flops] of them scan flops"

# first places: each cell at the mean of the frozen cells it shares nets with,
# then cells with only new neighbours at the mean of those
proc eco_neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend result [$other getInst]
      }
    }
  }
  return $result
}

set placed [dict create]
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $new_insts {
  set xs {}
  set ys {}
  foreach other [eco_neighbours $inst] {
    if {[dict exists $frozen [$other getName]]} {
      lassign [$other getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] > 0} {
    dict set placed [$inst getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
  }
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach other [eco_neighbours $inst] {
      if {[dict exists $placed [$other getName]]} {
        lassign [dict get $placed [$other getName]] x y
        lappend xs $x
        lappend ys $y
      } elseif {[dict exists $frozen [$other getName]]} {
        lassign [$other getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set placed [$inst getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}
foreach inst $new_insts {
  set location [expr {[dict exists $placed [$inst getName]] ? [dict get $placed [$inst getName]] : $centre}]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# Nearest of the entries, each of which takes a few new pins at most
set added [dict create]
proc eco_nearest_open {entries x y limit} {
  global added
  set open {}
  foreach entry $entries {
    set key [[lindex $entry 0] getName]
    if {![dict exists $added $key] || [dict get $added $key] < $limit} {
      lappend open $entry
    }
  }
  set item [eco_nearest $open $x $y]
  dict incr added [$item getName]
  return $item
}

# reset: the nets of the port's buffer tree
set reset_tree [eco_tree_nets rst_n]
foreach iterm $reset_pins {
  lassign [[$iterm getInst] getLocation] x y
  set net [eco_nearest_open $reset_tree $x $y 4]
  $iterm connect $net
  eco_touch $net
}

# clock and scan enable of the new flops: the nearest leaves of the tree, and
# the scan enable nets of the nearest frozen flops
set leaves {}
dict for {net location} [clock_leaf_nets clk] {
  lappend leaves [list $net {*}$location]
}
set enables {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]] && [scan_is_flop $inst]} {
    lappend enables [list [[$inst findITerm SE] getNet] {*}[$inst getLocation]]
  }
}
foreach inst $new_flops {
  lassign [$inst getLocation] x y
  set leaf [eco_nearest_open $leaves $x $y 6]
  [$inst findITerm CLK] connect $leaf
  eco_touch $leaf
  set enable [eco_nearest_open $enables $x $y 6]
  [$inst findITerm SE] connect $enable
  eco_touch $enable
}

# patched pins onto the claim logic's outputs
foreach iterm $kill_pins {
  eco_touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $output_nets s7_emits_or_block_n]
}
dict for {c pins} $request_pins {
  foreach iterm $pins {
    eco_touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $output_nets "inflight_or_wait_n\[$c\]"]
  }
}
dict for {name net} $port_nets {
  eco_touch $net
}
dict for {name net} $inner_nets {
  eco_touch $net
}

# scan: the new flops go into two chains of release 1.1, each group between
# the two chain neighbours nearest to it. SDFH inverts, so a group of odd
# length ends on an inverter and the chain keeps its polarity.
set chain_file [flow_env ECO_CHAINS_IN]
set chain_rows {}
set in [open $chain_file]
gets $in header
while {[gets $in line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend chain_rows [split $line "\t"]
  }
}
close $in

proc eco_chain_inst {name} {
  set inst [[flow_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    flow_fail "eco: chain list names $name, which the design lacks"
  }
  return $inst
}

# A scan link between flops on different clock leaves gets a buffer: the
# capture leaf can be 20 ps later than the launch leaf at FF, and a bare
# QN to SI wire then holds by a few ps only.
set hold_buffers {}
proc eco_hold_link {net launch capture} {
  global hold_buffers new_insts
  if {[[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet]} {
    return $net
  }
  set base "eco_scan_hold_[llength $hold_buffers]"
  set buffer [odb::dbInst_create [flow_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $base]
  set driven [odb::dbNet_create [flow_block] "${base}_out"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $driven
  $buffer setLocation {*}[$capture getLocation]
  $buffer setPlacementStatus PLACED
  lappend hold_buffers $buffer
  lappend new_insts $buffer
  eco_touch $driven
  return $driven
}

set by_x {}
foreach inst $new_flops {
  lappend by_x [list $inst [lindex [$inst getLocation] 0]]
}
set by_x [lsort -integer -index 1 $by_x]
set half [expr {([llength $by_x] / 2 + 1) / 2 * 2}]
set groups [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]]

set used_chains {}
set insertions {}
foreach group $groups {
  set flops {}
  set xs {}
  set ys {}
  foreach entry $group {
    set inst [lindex $entry 0]
    lappend flops $inst
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set gx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set gy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  # links of chains not used yet: a flop and the next one
  set links {}
  for {set row 0} {$row < [llength $chain_rows] - 1} {incr row} {
    lassign [lindex $chain_rows $row] chain position name
    lassign [lindex $chain_rows [expr {$row + 1}]] next_chain next_position next_name
    if {$chain != $next_chain || $chain in $used_chains} {
      continue
    }
    lassign [[eco_chain_inst $name] getLocation] x y
    lappend links [list $row $x $y]
  }
  set row [eco_nearest $links $gx $gy]
  set chain [lindex [lindex $chain_rows $row] 0]
  lappend used_chains $chain

  # A path from the link's first flop through the group, one clock leaf after
  # the other, each leaf's flops by nearest neighbour, so that few links
  # cross leaves.
  set from [eco_chain_inst [lindex [lindex $chain_rows $row] 2]]
  set to [eco_chain_inst [lindex [lindex $chain_rows [expr {$row + 1}]] 2]]
  set by_leaf [dict create]
  foreach inst $flops {
    dict lappend by_leaf [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order {}
  set here [$from getLocation]
  while {[dict size $by_leaf] > 0} {
    set entries {}
    dict for {leaf members} $by_leaf {
      foreach inst $members {
        lappend entries [list $inst {*}[$inst getLocation]]
      }
    }
    set first [eco_nearest $entries {*}$here]
    set leaf [[[$first findITerm CLK] getNet] getName]
    set left [dict get $by_leaf $leaf]
    dict unset by_leaf $leaf
    while {[llength $left] > 0} {
      set entries {}
      foreach inst $left {
        lappend entries [list $inst {*}[$inst getLocation]]
      }
      set inst [eco_nearest $entries {*}$here]
      lappend order $inst
      set left [lsearch -all -inline -not -exact $left $inst]
      set here [$inst getLocation]
    }
  }

  # The group hangs on the net that fed the second flop, hold buffers and all.
  set previous [[$to findITerm SI] getNet]
  eco_touch $previous
  set launch $from
  foreach inst $order {
    set previous [eco_hold_link $previous $launch $inst]
    [$inst findITerm SI] connect $previous
    set launch $inst
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $qn connect $previous
    }
    eco_touch $previous
  }
  set inverted [expr {[llength $order] % 2 == 1}]
  if {$inverted} {
    set base "eco_scan_inv_$chain"
    set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter] $base]
    set driven [odb::dbNet_create $block "${base}_out"]
    foreach iterm [$inverter getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $previous
      } else {
        $iterm connect $driven
      }
    }
    $inverter setLocation {*}[$to getLocation]
    $inverter setPlacementStatus PLACED
    lappend new_insts $inverter
    set previous $driven
    eco_touch $driven
  }
  set previous [eco_hold_link $previous $launch $to]
  [$to findITerm SI] disconnect
  [$to findITerm SI] connect $previous
  lappend insertions [list $row $order]
  puts "eco: [llength $order] flops into chain $chain after [$from getName][expr {$inverted ? ", with an inverter" : ""}]"
}

puts "eco: [llength $hold_buffers] buffers on scan links between clock leaves"

# chain list with the new flops; positions and polarity counted again
set out [open $result_dir/scan_chains.tsv w]
puts $out $header
set position 0
set last_chain ""
set parity 0
for {set row 0} {$row < [llength $chain_rows]} {incr row} {
  lassign [lindex $chain_rows $row] chain old_position name
  if {$chain ne $last_chain} {
    set position 0
    set parity 0
    set last_chain $chain
  }
  puts $out "$chain\t$position\t$name\t[expr {$parity % 2}]"
  incr position
  incr parity
  foreach insertion $insertions {
    lassign $insertion at order
    if {$at == $row} {
      foreach inst $order {
        puts $out "$chain\t$position\t[string map {\\ ""} [$inst getName]]\t[expr {$parity % 2}]"
        incr position
        incr parity
      }
      if {[llength $order] % 2 == 1} {
        incr parity
      }
    }
  }
}
close $out

# Power pins of the new cells, then legal places. Frozen cells are locked, so
# only the new ones move.
global_connect
dict for {name status} $frozen {
  [$block findInst $name] setPlacementStatus LOCKED
}
# The placer spreads the new cells from their first places over the free
# sites nearby, where the rows are least full, and the detailed placer
# makes them legal.
global_placement -skip_initial_place -routability_driven -density $place_density
detailed_placement
check_placement -verbose -report_file_name $report_dir/eco_legality.rpt
dict for {name status} $frozen {
  [$block findInst $name] setPlacementStatus $status
}

# checks of the edit before routing
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_placed_electrical.txt
flow_report_corners eco_placed

# Routing of the touched nets only: the layout tool places and routes what
# the edits changed, and keeps every other wire.
puts "eco: [dict size $touched] nets touched"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set result [pnr_eco_route [list -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -output_drc $report_dir/eco_route_drc.rpt]]
puts "eco: routing of the edits: $result"
set markers [pnr_route_markers]
flow_require {$markers == 0} "eco: $markers router violations left, see $report_dir/eco_route_drc.rpt"

# fill as in the route stage
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/eco_fill_legality.rpt

set faults [pnr_wiring_faults]
flow_require {$faults == 0} "eco: $faults wiring faults"

flow_save_stage routed
