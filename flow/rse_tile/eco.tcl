# rse_tile ECO: the last setup and hold misses, repaired on the routed database against its extracted parasitics

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $tile_flow_dir .. lib corners.tcl]
source [file join $tile_flow_dir trunk.tcl]

tile_load_corners
tile_timing_after_tree
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
read_spef [file rootname [flow_env STAGE_IN]].spef
flow_report_corners eco_before
# The command inputs' hold buffers, kept since the tree stage, are the ECO's
# to trim and resize again.
puts "eco: [tile_keep_input_hold_buffers $input_hold_kept 0] kept hold buffers released"

set block [flow_block]

# Cells and their placement status by name
proc eco_snapshot {} {
  set cells [dict create]
  foreach inst [[flow_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  return $cells
}


# Hold slack of a pin in one scene
proc eco_hold_slack {pin scene} {
  set paths [find_timing_paths -path_delay min -to $pin -scene $scene]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

# worst hold slack (ps) of the paths through a pin
proc eco_hold_slack_through {pin scene} {
  set paths [find_timing_paths -path_delay min -through $pin -scene $scene]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

# The command inputs reach the west margin on a clock branch that lands 64 ps
# after the mean register at FF and 68 ps before it at SS, so the hold
# buffers that repair puts on them cost four times their fast delay in setup.
# An earlier estimate left up to 83 ps more hold slack than they need, and
# flat timing reads these inputs about 35 ps later at SS than the top does
# (the walkers' registers move the mean arrival). Buffers
# come off a path that misses the setup margin while both corners keep
# hold_keep of hold slack, counting each buffer at the largest fast delay.
proc eco_trim_hold_buffers {setup_margin hold_keep} {
  set trimmed {}
  set nets {}
  set gave [dict create]
  foreach path [find_timing_paths -path_delay max -scene slow -slack_max $setup_margin \
      -group_path_count 1000 -endpoint_path_count 1] {
    set removed 0.0
    foreach pin [[$path path] pins] {
      set inst [get_property $pin instance]
      if {$inst eq "" || ![string match hold* [get_name $inst]] || [get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_name $inst]
      if {$name in $trimmed} {
        set removed [expr {$removed + [dict get $gave $name]}]
        continue
      }
      # A buffer after a merge serves every path through it, not only this
      # endpoint's, so its own hold slack is the worst through its output,
      # less what the buffers taken off before it on this path gave. Each
      # counts its own fast delay: BUFx2 gives about 12 ps at FF, where the
      # largest hold cell gives 17.
      set delay [expr {([get_property $pin arrival_min_rise] \
        - [get_property [get_pins $name/A] arrival_min_rise]) * 1.0}]
      set spare [expr {min([eco_hold_slack_through $pin fast], [eco_hold_slack_through $pin slow]) \
        - $hold_keep - $removed}]
      if {$spare < $delay} {
        continue
      }
      set removed [expr {$removed + $delay}]
      dict set gave $name $delay
      foreach iterm [[[flow_block] findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend nets [[$iterm getNet] getName]
        }
      }
      lappend trimmed $name
    }
  }
  if {[llength $trimmed] > 0} {
    remove_buffers {*}$trimmed
  }
  puts "eco: [llength $trimmed] hold buffers taken off paths within $setup_margin ps of setup"
  return [lsort -unique $nets]
}

# Buffers go before each output port's own buffer until its hold at FF, in
# the view whose budgets cover flat timing too, reaches min_slack (closing
# run C, whose result outputs kept 12 ps in the top's view alone:
# res_record[111] at -25.3 ps flat).
proc eco_output_hold {patterns min_slack buffer_cell step} {
  set nets {}
  set added 0
  foreach port [get_ports -quiet $patterns] {
    if {[get_property $port direction] ne "output"} {
      continue
    }
    set slack [eco_hold_slack $port fast]
    if {$slack >= $min_slack} {
      continue
    }
    set bterm [[flow_block] findBTerm [get_name $port]]
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        set input $iterm
      }
    }
    flow_require {$input ne ""} "eco: the driver of [get_name $port] has no input"
    set count [expr {int(ceil(($min_slack - $slack) / $step))}]
    for {set index 0} {$index < $count} {incr index} {
      lassign [$input getAvgXY] found x y
      set stem [regsub -all {[^A-Za-z0-9_]} [get_name $port] _]_hold$index
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [$driver getName]/[[$input getMTerm] getName]] \
        -location [list [flow_um $x] [flow_um $y]] -buffer_name $stem -net_name ${stem}_net
      lappend nets $stem [[$input getNet] getName]
      incr added
    }
    puts [format "eco: %s had %.1f ps of hold at FF, %d buffers before it" [get_name $port] $slack $count]
  }
  puts "eco: $added hold buffers before output ports"
  return $nets
}

# Each port's hold and setup slack in flat timing of the routed database:
# port -> {direction hold setup}
proc eco_flat_ports {flat_file} {
  flow_require {[file exists $flat_file]} "eco: no flat timing of the ports, $flat_file"
  set ports [dict create]
  set file [open $flat_file]
  gets $file
  while {[gets $file line] >= 0} {
    dict set ports {*}[lrange [split $line \t] 0 0] [lrange [split $line \t] 1 3]
  }
  close $file
  flow_require {[dict size $ports] > 0} "eco: $flat_file has no port"
  return $ports
}

# Worst slack (ps) of a port's paths: from an input, to an output
proc eco_port_slack {port check scene} {
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths -path_delay $check $side $port -scene $scene]
  if {[llength $paths] == 0} {
    return ""
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

# Flat timing counts the port budgets from the mean arrival of every
# register, the walkers' own included, and the walkers hold five in six of
# them. Each port then reads in flat timing its slack in the top's view plus
# one offset for each direction, check and corner, since the two means
# differ by one time (closing run C: every command input's setup at SS 26.7
# ps lower flat on the routed database, and 56.3 ps lower on the final one).
# The offsets are measured on the database that flat timing read, as the
# median over at most count ports of the patterns: direction -> {setup hold}.
proc eco_flat_offsets {flat_dir patterns count} {
  set flat_setup [eco_flat_ports $flat_dir/func_SS.io.tsv]
  set flat_hold [eco_flat_ports $flat_dir/func_FF.io.tsv]
  set offsets [dict create]
  foreach direction {input output} {
    set ports {}
    foreach port [get_ports -quiet $patterns] {
      if {[get_property $port direction] eq $direction} {
        lappend ports [get_name $port]
      }
    }
    set ports [lsort $ports]
    set step [expr {max(1, [llength $ports] / $count)}]
    set setup {}
    set hold {}
    for {set index 0} {$index < [llength $ports]} {incr index $step} {
      set name [lindex $ports $index]
      set port [get_ports $name]
      if {![dict exists $flat_setup $name] || ![dict exists $flat_hold $name]} {
        continue
      }
      lassign [dict get $flat_setup $name] kind - flat
      lassign [dict get $flat_hold $name] kind flat_min -
      set top [eco_port_slack $port max slow]
      set top_min [eco_port_slack $port min fast]
      if {$flat ne "" && $top ne ""} {
        lappend setup [expr {$flat - $top}]
      }
      if {$flat_min ne "" && $top_min ne ""} {
        lappend hold [expr {$flat_min - $top_min}]
      }
    }
    flow_require {[llength $setup] > 0 && [llength $hold] > 0} "eco: no $direction of $patterns timed in both views"
    set medians {}
    foreach values [list $setup $hold] {
      set sorted [lsort -real $values]
      lappend medians [lindex $sorted [expr {[llength $sorted] / 2}]]
    }
    dict set offsets $direction $medians
    puts [format "eco: %ss read %.1f ps of setup at SS and %.1f ps of hold at FF more in flat timing than at the top (%d ports)" \
      $direction {*}$medians [llength $setup]]
  }
  return $offsets
}

# Mean clock arrival (ps) of the walkers' clk pins at both corners
proc eco_walker_arrivals {} {
  set slow {}
  set fast {}
  foreach inst [flow_insts_of $::walker_master] {
    set pin [get_pins [$inst getName]/clk]
    lappend slow [get_property $pin arrival_max_rise]
    lappend fast [get_property $pin arrival_min_rise]
  }
  return [list [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}] [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}]]
}

# Share of the walkers' registers among all registers of the tile, from the
# walker's scan chains and the top's
proc eco_walker_share {} {
  set counts {}
  foreach file [list [file dirname [lindex [flow_env MACRO_LIBS] 0]]/scan_chains.tsv \
      [flow_env RESULT_DIR]/scan_chains_tree.tsv] {
    flow_require {[file exists $file]} "eco: no scan chains $file"
    set channel [open $file]
    set lines [llength [split [string trim [read $channel]] \n]]
    close $channel
    lappend counts [expr {$lines - 1}]
  }
  lassign $counts walker top
  set walkers [llength [flow_insts_of $::walker_master]]
  return [expr {double($walkers * $walker) / ($walkers * $walker + $top)}]
}

# How much each check of the tile's clk ports is tightened (ps) so that the
# top's view covers flat timing too: the offsets, moved by the walkers' tap
# pads, which take the flat mean along in the walkers' share
# (walker_shift and top_shift: {slow fast} moves of the walkers' clk pins
# and of the top's mean).
proc eco_flat_tightening {offsets share walker_shift top_shift} {
  lassign [dict get $offsets input] input_setup input_hold
  lassign [dict get $offsets output] output_setup output_hold
  set slow [expr {$share * ([lindex $walker_shift 0] - [lindex $top_shift 0])}]
  set fast [expr {$share * ([lindex $walker_shift 1] - [lindex $top_shift 1])}]
  puts [format "eco: the flat mean moves %.1f ps at SS and %.1f ps at FF against the top's" $slow $fast]
  return [dict create \
    input_setup [expr {max(0.0, $slow - $input_setup)}] \
    input_hold [expr {max(0.0, -($input_hold + $fast))}] \
    output_setup [expr {max(0.0, -($output_setup + $slow))}] \
    output_hold [expr {max(0.0, $fast - $output_hold)}]]
}

# Applies the tightening to the clk ports' budgets ({pattern budget} lists,
# first match wins); the constraints are read again before every hold repair,
# so this follows each reading.
proc eco_flat_constraints {tightening input_budgets output_budgets} {
  set reference [at_mean_arrival clk]
  set count 0
  foreach {direction budgets} [list input $input_budgets output $output_budgets] {
    foreach port [get_ports -quiet [dict keys $budgets]] {
      if {[get_property $port direction] ne $direction} {
        continue
      }
      set budget ""
      foreach {pattern value} $budgets {
        if {[string match $pattern [get_name $port]]} {
          set budget $value
          break
        }
      }
      set setup [dict get $tightening ${direction}_setup]
      set hold [dict get $tightening ${direction}_hold]
      if {$direction eq "input"} {
        set_input_delay {*}$reference -max [expr {$budget + $setup}] $port
        set_input_delay {*}$reference -min [expr {-$hold}] $port
      } else {
        set_output_delay {*}$reference -max [expr {$budget + $setup}] $port
        set_output_delay {*}$reference -min [expr {-$hold}] $port
      }
      incr count
    }
  }
  return $count
}

# Worst slack of the paths from a pin in one scene
proc eco_slack_from {pin check scene} {
  set paths [find_timing_paths -path_delay $check -from $pin -scene $scene]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

# Flat timing counts the input budgets from the mean arrival of every
# register, the walkers' own included, which lies earlier than the top's own
# mean: at FF the inputs read 39 ps less hold there than in the top's view in
# run E3 (cmd_upper[65] +27.3 ps at the top, -12.0 ps flat), and the gap moves
# with the top's tree. Each input whose hold in flat timing of the routed
# database (flat_file) falls short of min_slack gets buffers between its pin
# and its port buffer, as many as its slow setup slack in the top's view
# leaves room for above setup_margin.
proc eco_input_hold {flat_file patterns min_slack buffer_cell fast_step slow_step setup_margin} {
  set flat [dict create]
  dict for {name figures} [eco_flat_ports $flat_file] {
    lassign $figures direction hold setup
    if {$direction eq "input" && $hold ne ""} {
      dict set flat $name $hold
    }
  }
  set nets {}
  set added 0
  set short 0
  foreach port [get_ports -quiet $patterns] {
    if {[get_property $port direction] ne "input" || ![dict exists $flat [get_name $port]]} {
      continue
    }
    set hold [dict get $flat [get_name $port]]
    if {$hold >= $min_slack} {
      continue
    }
    set setup [eco_slack_from $port max slow]
    set wanted [expr {int(ceil(($min_slack - $hold) / $fast_step))}]
    set room [expr {max(0, int(floor(($setup - $setup_margin) / $slow_step)))}]
    set count [expr {min($wanted, $room)}]
    if {$count < $wanted} {
      incr short
      puts [format "eco: %s has %.1f ps of flat hold at FF and %.1f ps of setup at SS, room for %d of %d buffers" \
        [get_name $port] $hold $setup $count $wanted]
    }
    if {$count == 0} {
      continue
    }
    set bterm [[flow_block] findBTerm [get_name $port]]
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    flow_require {[llength $loads] > 0} "eco: input [get_name $port] drives no pin"
    set first [lindex [[$bterm getNet] getITerms] 0]
    flow_require {$first ne ""} "eco: input [get_name $port] drives no cell"
    lassign [[$first getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set stem [regsub -all {[^A-Za-z0-9_]} [get_name $port] _]_in_hold$index
      insert_buffer -buffer_cell $buffer_cell -load_pins $loads \
        -location [list [flow_um $x] [flow_um $y]] -buffer_name $stem -net_name ${stem}_net
      set loads [get_pins -of_objects [get_nets -of_objects [get_ports [get_name $port]]] -filter "direction == input"]
      incr added
    }
    lappend nets [[$bterm getNet] getName]
  }
  puts "eco: $added hold buffers after input ports, $short inputs short of room"
  return $nets
}

# Puts count pads ahead of an instance's clock input pin, beside it, and
# returns the nets to route again.
proc eco_pads_before {name pin count pad_cell stem} {
  set inst [[flow_block] findInst $name]
  flow_require {$inst ne "NULL"} "eco: no instance $name"
  lassign [$inst getLocation] x y
  set nets [list [[[$inst findITerm $pin] getNet] getName]]
  unset_dont_touch [get_cells $name]
  unset_dont_touch [get_nets [lindex $nets 0]]
  for {set pad 0} {$pad < $count} {incr pad} {
    insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $name/$pin] \
      -location [list [flow_um $x] [flow_um $y]] -buffer_name ${stem}_$pad -net_name ${stem}_${pad}_net
    lappend nets [[[$inst findITerm $pin] getNet] getName]
  }
  return $nets
}

# The router leaves some matched tap stages short in the whole tile (run E3:
# W1, W4 and W5 with 11 to 78 um where 199 were planned), so those walkers'
# port flops land up to 65 ps before the others' at SS. Each walker tap that
# lands more than half a pad before the latest walker tap gets pads ahead of
# it, so that the tap still drives its walker pin, its bank's gates and its
# registers: a pad after the tap drove that net alone and added some 55 ps
# more than its own delay (closing run C: W1, W4 and W5 with three pads each,
# 57 to 64 ps after the other walkers in the final layout).
proc eco_pad_walker_taps {pad_cell pad_delay} {
  set lib_file [lindex [flow_env MACRO_LIBS] 0]
  set arrivals [dict create]
  foreach inst [flow_insts_of $::walker_master] {
    regexp {(\d+)$} [$inst getName] -> index
    set pin [get_pins [$inst getName]/clk]
    dict set arrivals $index [expr {[get_property $pin arrival_max_rise] \
      + [tile_walker_insertion $lib_file [get_property $pin slew_max_rise]]}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set nets {}
  set added 0
  dict for {index arrival} $arrivals {
    set count [expr {int(floor(($latest - $arrival) / $pad_delay + 0.5))}]
    puts [format "eco: walker %d port flops at %.1f ps, %.1f ps before the latest, %d pads before its tap" \
      $index $arrival [expr {$latest - $arrival}] $count]
    if {$count > 0} {
      lappend nets {*}[eco_pads_before ctap_w$index A $count $pad_cell cpad_eco_w$index]
      incr added $count
    }
  }
  puts "eco: $added pads before walker taps"
  return $nets
}

# Sign-off holds every register on a port path within 5% of the period (50
# ps) of the mean arrival of the top's registers at every corner. The port
# stages' taps are padded to that mean at the tree stage, with the command
# stage designed 20 ps early, but the routed layout can leave a stage further
# off (trial T3 of release 2.0: cmd_ready 54.2 ps before the mean at SS in
# sign-off). Each port stage (group and tap) whose earliest register lies
# more than max_offset before the top's mean at SS gets pads ahead of its
# tap, as long as its latest register stays within max_offset after it.
proc eco_pad_port_stages {stages pad_cell pad_delay max_offset} {
  # the top's registers alone, the walkers left out, all with the timer's
  # derates
  set groups [tile_group_arrivals]
  set sum 0.0
  set count 0
  dict for {group figures} $groups {
    if {![string match walker_* $group]} {
      lassign $figures - registers mean
      set sum [expr {$sum + $registers * $mean}]
      incr count $registers
    }
  }
  set mean [expr {$sum / $count}]
  set nets {}
  set added 0
  foreach {group tap} $stages {
    lassign [dict get $groups $group] - - - earliest latest
    set count [expr {max(0, int(ceil(($mean - $earliest - $max_offset) / $pad_delay)))}]
    while {$count > 0 && $latest + $count * $pad_delay - $mean > $max_offset} {
      incr count -1
    }
    puts [format "eco: %s stage from %.1f to %.1f ps against the mean at SS, %d pads before ctap_%s" \
      $group [expr {$earliest - $mean}] [expr {$latest - $mean}] $count $tap]
    if {$count > 0} {
      lappend nets {*}[eco_pads_before ctap_$tap A $count $pad_cell cpad_eco_$tap]
      incr added $count
    }
  }
  puts "eco: $added pads before port stage taps"
  return $nets
}

# A bank's gate captures its walker's valid strobe from a walker flop, and
# straddles the walkers' depth with its registers, so its clock pin leads the
# walker's port flops. Flat timing holds that lead within 100 ps on every
# walker pin (trial T3 of release 2.0: W7's request gate 105.6 ps before the
# walker's rq_valid flop at SS). Each walker's gates that lead its port flops
# by more than max_lead get pads ahead of their clock pins.
proc eco_pad_bank_gates {pad_cell pad_delay max_lead} {
  set lib_file [lindex [flow_env MACRO_LIBS] 0]
  set nets {}
  set added 0
  foreach walker [flow_insts_of $::walker_master] {
    regexp {(\d+)$} [$walker getName] -> index
    set pin [get_pins [$walker getName]/clk]
    set port_flops [expr {[get_property $pin arrival_max_rise] \
      + [tile_walker_insertion $lib_file [get_property $pin slew_max_rise]]}]
    foreach gate [[flow_block] getInsts] {
      set name [$gate getName]
      if {![string match ICG* [[$gate getMaster] getName]] || ![string match u_port_w$index.* $name]} {
        continue
      }
      set lead [expr {$port_flops - [get_property [get_pins $name/CLK] arrival_max_rise]}]
      set count [expr {max(0, int(ceil(($lead - $max_lead) / $pad_delay)))}]
      if {$count == 0} {
        continue
      }
      puts [format "eco: %s leads walker %d's port flops by %.1f ps at SS, %d pads before it" $name $index $lead $count]
      lappend nets {*}[eco_pads_before $name CLK $count $pad_cell [regsub -all {[^A-Za-z0-9_]} $name _]_cpad_eco]
      incr added $count
    }
  }
  puts "eco: $added pads before bank gates"
  return $nets
}

# Outputs that the design holds constant leave through a port buffer fed by
# a tie cell. The flow's timer reads such a buffer as a constant, with no
# slew, but sign-off times its slew all the same. Where the tie also feeds
# inner logic, placement drew the buffer up to 154 um from its port (run E15:
# axi_arlen[5] at 335 ps against 320 at SS, alone among them). Each such port
# gets a buffer and a tie of its own beside its pin; the old buffer goes.
proc eco_constant_outputs {max_distance} {
  set block [flow_block]
  set core [$block getCoreArea]
  set edge [expr {2 * [$block getDbUnitsPerMicron]}]
  set nets {}
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set input [[$buffer findITerm A] getNet]
    set tie ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tie $iterm
      }
    }
    if {$tie eq ""} {
      continue
    }
    set pin [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - $edge, ([$pin xMin] + [$pin xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - $edge, ([$pin yMin] + [$pin yMax]) / 2))}]
    lassign [$buffer getLocation] bx by
    set distance [flow_um [expr {abs($bx - $x) + abs($by - $y)}]]
    if {$distance <= $max_distance} {
      continue
    }
    # a new buffer beside the pin drives the port, and a new tie beside it
    # drives the buffer; the old buffer goes, and the old tie if it fed only
    # that buffer
    set stem [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]_const
    set new_buffer [$block findInst [get_name [insert_buffer -buffer_cell [[$buffer getMaster] getName] \
      -net [get_nets [$net getName]] -location [list [flow_um $x] [flow_um $y]] \
      -buffer_name ${stem}_buf -net_name ${stem}_mid]]]
    set middle [[$new_buffer findITerm A] getNet]
    set new_tie [odb::dbInst_create $block [[$tie getInst] getMaster] ${stem}_tie]
    set tie_net [odb::dbNet_create $block ${stem}_tie_net]
    [$new_tie findITerm [[$tie getMTerm] getName]] connect $tie_net
    [$new_buffer findITerm A] disconnect
    [$new_buffer findITerm A] connect $tie_net
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $middle
    if {[llength [$input getITerms]] == 1} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $input
    } else {
      lappend nets [$input getName]
    }
    $new_tie setLocation $x $y
    $new_tie setPlacementStatus PLACED
    puts [format "eco: %s's constant buffer stood %.1f um from its pin, now one beside it" [$bterm getName] $distance]
    lappend nets [$net getName]
    incr moved
  }
  puts "eco: $moved constant outputs given a buffer and a tie beside their pins"
  return $nets
}

# repair with the fill taken out
set flat_offsets [eco_flat_offsets [flow_env REPORT_DIR]/flat_routed $eco_flat_port_patterns $eco_flat_offset_ports]
set walker_before [eco_walker_arrivals]
set top_before [list [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
set before [eco_snapshot]
remove_fillers
global_route -start_incremental
set trimmed_nets [eco_pad_walker_taps $trunk_pad_cell $trunk_pad_delay_ps]
lappend trimmed_nets {*}[eco_pad_bank_gates $trunk_pad_cell $trunk_pad_delay_ps $eco_gate_lead_max]
lappend trimmed_nets {*}[eco_pad_port_stages $eco_port_stages $trunk_pad_cell $trunk_pad_delay_ps $eco_port_stage_offset_max]
set walker_after [eco_walker_arrivals]
set top_after [list [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
set flat_tightening [eco_flat_tightening $flat_offsets [eco_walker_share] \
  [lmap late $walker_after early $walker_before {expr {$late - $early}}] \
  [lmap late $top_after early $top_before {expr {$late - $early}}]]
dict for {check value} $flat_tightening {
  puts [format "eco: %s of the clk ports tightened by %.1f ps for flat timing" [string map {_ " "} $check] $value]
}
proc eco_apply_flat {} {
  global flat_tightening eco_input_budgets eco_output_budgets
  puts "eco: [eco_flat_constraints $flat_tightening $eco_input_budgets $eco_output_budgets] clk ports constrained for flat timing too"
}
eco_apply_flat
lappend trimmed_nets {*}[eco_constant_outputs $eco_constant_output_distance]
lappend trimmed_nets {*}[eco_trim_hold_buffers $eco_trim_setup_margin $eco_trim_hold_keep]
lappend trimmed_nets {*}[eco_output_hold $eco_output_hold_ports $eco_output_hold_min $eco_output_hold_buffer \
  $eco_output_hold_step]
# The result stage stands at the top's mean arrival, and its outputs' hold
# came out 0.2 ps short after routing (run E7); they keep a few ps more.
lappend trimmed_nets {*}[eco_output_hold $eco_result_hold_ports $eco_result_hold_min $eco_output_hold_buffer \
  $eco_output_hold_step]
lappend trimmed_nets {*}[eco_input_hold [flow_env REPORT_DIR]/flat_routed/func_FF.io.tsv $eco_input_hold_ports $eco_input_hold_min $eco_output_hold_buffer \
  $eco_output_hold_step $eco_input_hold_slow_step $eco_input_hold_setup_margin]
# The router's detours after the ECO took a few nets past the slew limit
# (run E7: 6 pins up to 372 ps at SS against 320), so slew is repaired with
# a margin.
repair_design -slew_margin $eco_slew_margin_pct
# Flat timing counts the output budgets from an earlier reference than the
# top's view does, by about 42 ps at SS (run E7: res_scan_id[1] +32.3 ps at
# the top, -10.1 ps flat). Each output whose flat setup slack falls short of
# eco_flat_setup_min has its budget raised by the shortfall while setup is
# repaired, and the constraints are read again after.
set raised 0
set core_reference [at_mean_arrival clk]
dict for {name figures} [eco_flat_ports [flow_env REPORT_DIR]/flat_routed/func_SS.io.tsv] {
  lassign $figures direction hold setup
  if {$direction ne "output" || $setup eq "" || $setup >= $eco_flat_setup_min} {
    continue
  }
  set budget ""
  foreach {pattern value} $eco_output_budgets {
    if {[string match $pattern $name]} {
      set budget $value
      break
    }
  }
  if {$budget eq ""} {
    continue
  }
  set_output_delay {*}$core_reference -max [expr {$budget + $eco_flat_setup_min - $setup}] [get_ports $name]
  incr raised
}
puts "eco: $raised outputs short of setup in flat timing, their budgets raised for repair"
repair_timing -setup -setup_margin $eco_setup_margin
tile_timing_after_tree
eco_apply_flat
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_percent

# Legalizes the new and resized cells since the snapshot, the others locked,
# and routes again every net on them and the extra nets, inside an
# incremental global route that the caller has started.
proc eco_route_changes {before extra_nets round} {
  global max_displacement report_dir min_routing_layer max_routing_layer
  set block [flow_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  puts "eco: [llength $changed] new or resized cells in round $round"

  # Only new and resized cells move.
  foreach inst [$block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement $max_displacement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Every net on a new or resized cell is routed again.
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach name $extra_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $nets] nets routed again in round $round"
  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion_$round.rpt
  # A call of the router can stop with a few violations left (the closing
  # run's fourth round: two shorts beside W5's tap after seven rounds); the
  # nets that they name lose their wires and are routed again.
  for {set attempt 1} {1} {incr attempt} {
    set drc_file $report_dir/eco_drc_${round}_$attempt.rpt
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
      -output_drc $drc_file
    set markers [pnr_route_markers]
    if {$markers == 0} {
      break
    }
    flow_require {$attempt < $::eco_route_attempts} "eco: $markers router violations left, see $drc_file"
    set file [open $drc_file]
    set names [lsort -unique [lmap {all name} [regexp -all -inline {net:(\S+)} [read $file]] {
      string map [list "\\" ""] $name
    }]]
    close $file
    puts "eco: $markers router violations in round $round, [llength $names] nets routed again"
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -congestion_report_file $report_dir/eco_congestion_${round}_$attempt.rpt
  }
  return [llength $changed]
}

eco_route_changes $before $trimmed_nets 1

# Worst slack of one check in one scene, in ps
proc eco_worst_slack {check scene} {
  return [expr {[flow_ns [worst_slack -$check -scene $scene]] * 1e3}]
}

# Slew violations on the extracted wires, from the timer's report
proc eco_slew_violations {round} {
  set file_name $::report_dir/eco_slew_$round.txt
  report_check_types -max_slew -violators > $file_name
  set file [open $file_name]
  set text [read $file]
  close $file
  return [regexp -all {VIOLATED} $text]
}

# The router's detours round the new cells took a few nets past the slew
# limit (run E8: 17 pins, up to 513 ps at SS against 320, on nets routed 4
# to 8 times their span). Slew, and then setup and hold that the repair
# moved (run E9: -3.1 ps), are repaired again on the extracted wires, which
# now hold the detours, until nothing is left. Setup keeps a few ps, since
# sign-off's extraction read it up to 4.5 ps lower than the flow's (run E15:
# +13.3 against +8.8 ps at SS).
set round 1
while {1} {
  extract_parasitics -ext_model_file [flow_env PLATFORM_DIR]/rcx_patterns.rules
  write_spef [flow_env RESULT_DIR]/eco_round.spef
  read_spef [flow_env RESULT_DIR]/eco_round.spef
  file delete [flow_env RESULT_DIR]/eco_round.spef
  set violations [eco_slew_violations $round]
  set setup [eco_worst_slack max slow]
  set hold [eco_worst_slack min fast]
  puts [format "eco: %d slew violations, setup %.1f ps at SS, hold %.1f ps at FF after round %d" \
    $violations $setup $hold $round]
  if {$violations == 0 && $setup >= $eco_round_setup_min && $hold >= 0} {
    break
  }
  # A net that the router takes round the crowd beside the hub's exit can
  # keep its slew over the limit through every round (the first closing run
  # after the hub's exit was capped: one pin at 395 ps against 320 from round
  # 4 on, and setup moving with each route). The tool's routed repair, which
  # also routes such nets again, then has the last word.
  if {$round == $eco_slew_rounds} {
    pnr_routed_repair $eco_round_setup_min [flow_env PLATFORM_DIR]/rcx_patterns.rules \
      [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]
    set markers [pnr_route_markers]
    flow_require {$markers == 0} "eco: $markers router violations left after the routed repair"
    extract_parasitics -ext_model_file [flow_env PLATFORM_DIR]/rcx_patterns.rules
    write_spef [flow_env RESULT_DIR]/eco_round.spef
    read_spef [flow_env RESULT_DIR]/eco_round.spef
    file delete [flow_env RESULT_DIR]/eco_round.spef
    set violations [eco_slew_violations routed]
    set setup [eco_worst_slack max slow]
    set hold [eco_worst_slack min fast]
    puts [format "eco: %d slew violations, setup %.1f ps at SS, hold %.1f ps at FF after the routed repair" \
      $violations $setup $hold]
    flow_require {$violations == 0 && $setup >= 0 && $hold >= 0} \
      "eco: $violations slew violations, setup $setup ps, hold $hold ps left after $round rounds and the routed repair"
    break
  }
  incr round
  set before [eco_snapshot]
  global_route -start_incremental
  # Slew first, on its own; timing only once slew is clean, and then only
  # what misses: a round that repaired all three at once moved 157 cells
  # into the crowd beside W5's tap and left 17 router violations (run E10).
  if {$violations > 0} {
    repair_design -slew_margin $eco_slew_margin_pct
  } else {
    if {$setup < $eco_round_setup_min} {
      repair_timing -setup -setup_margin $eco_round_setup_min
    }
    if {$hold < 0} {
      repair_timing -hold -hold_margin 0 -max_buffer_percent $eco_buffer_percent
    }
  }
  eco_route_changes $before {} $round
}

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/eco_legality.rpt
set faults [pnr_wiring_faults]
flow_require {$faults == 0} "eco: $faults wiring faults"

flow_save_stage eco
