source flow/scripts/open.tcl
read_stage place
read_constraints
set_parasitics
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, which is M3. The trunks route on M5 and above, so the tree is
# built and timed with M5's resistance.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# GATED NETS
# Each clock gate sits at the centre of its own compact group of registers and drives it directly, so the trees stop
# at the gates. Each SRAM macro has a gate of its own next to its clock pin, which the tree stops at too.
proc sram_gate {inst} {
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set gated 0
set sram_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([[[$iterm getInst] getMaster] isBlock] || [[$iterm getMTerm] getName] ne "CLK")} {
      set registers_only 0
    }
  }
  if {[sram_gate $inst]} {
    lappend sram_gates $inst
  }
  if {$registers_only || [sram_gate $inst]} {
    cts::set_skip_clock_nets $net
    incr gated
  }
}
puts "cts: $gated gated nets left to their clock gates, [llength $sram_gates] of them SRAM gates"

# CLOCK TREES
# One tree for each clock, down to the registers and the clock gates. The tree builder counts clock gates with the
# SRAMs as macro sinks, and their clusters take the registers' size and diameter.
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -balance_levels \
  -repair_clock_nets

# FAR SINKS
# Some tree buffers that the macros pushed off their ideal spot drive sinks up to 100 um away, which breaks the 60 ps
# clock slew limit. Each such group of register sinks gets a repeater of its own at its centre.
set limit [expr {$::env(CTS_SINK_DISTANCE) * $dbu}]
set repeaters 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] - driver_x driver_y
  set reach 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
  }

  # A branch over twice the distance slows the edge at every sink of the net: three registers 37 um from their
  # driver, on a net with a 100 um branch, got 85 ps of clock slew at TT. On such a net the sinks over half the
  # distance get repeaters too.
  set net_limit [expr {$reach > 2 * $limit ? $limit / 2 : $limit}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $net_limit} {
      lappend far $iterm
    }
  }

  # Far sinks that lie close together share a repeater.
  set groups {}
  foreach iterm $far {
    lassign [$iterm getAvgXY] - x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_x group_y members
      if {abs($x - $group_x) + abs($y - $group_y) <= $limit / 2} {
        lset groups $index [list $group_x $group_y [concat $members [list $iterm]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $iterm]]
    }
  }

  foreach group $groups {
    set members [lindex $group 2]
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] - x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_REPEATER)] clock_repeater_$repeaters]
    set branch [odb::dbNet_create $block clock_repeater_net_$repeaters]
    $branch setSigType CLOCK
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    incr repeaters
  }
}
puts "cts: $repeaters clock repeaters for sinks over $::env(CTS_SINK_DISTANCE) um from their driver"

# SRAM GATES
# Behind a gate at the register gates' level a macro clock pin would arrive after the registers, and the macro inputs
# rest on an early macro clock for their hold margin (the fakeram needs 50 ps). Each SRAM gate therefore moves up one
# tree level, onto the net that feeds its leaf buffer.
set raised_gates 0
foreach inst $sram_gates {
  set clock_pin [$inst findITerm CLK]
  set leaf ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
    puts "cts: [$inst getName] has no leaf buffer above it and stays"
    continue
  }
  set parent [[$leaf findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $parent
  incr raised_gates
}
puts "cts: $raised_gates of [llength $sram_gates] SRAM gates moved up one tree level"

global_connect
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup > $build/reports/clock_skew_cts_built.txt

# TIMING REPAIR
# The port budgets count from the tree's mean arrival, so the constraints are read again now that it exists.
set ::clock_tree_built 1
read_constraints
check_constraints cts
add_macro_hold_margin
estimate_parasitics -placement

# SRAM CLOCK BUFFERS
# The SRAM clock pins share their leaf nets with clock gates and balancing buffers, which left them at 68 ps of slew
# at TT. Each SRAM clock pin gets a buffer of its own next to it. This comes before the leaf balancing, since the
# lighter leaf nets make the clock gates on them earlier.
set isolated 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [[$inst findITerm clk] getAvgXY] - x y
  insert_buffer -load_pins [get_pins [$inst getName]/clk] -buffer_cell $::env(CTS_MACRO_BUFFER) \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name sram_clock_$isolated -net_name sram_clock_net_$isolated
  [[$inst findITerm clk] getNet] setSigType CLOCK
  incr isolated
}
puts "cts: $isolated SRAM clock pins on buffers of their own"

# LEAF BALANCING
# A leaf buffer or clock gate whose registers arrive well before the clock's late leaves gets delay buffers in front
# of its input, so that paths from the early registers into the late ones need no hold buffers. The target is the arrival that nine tenths of the clock's leaves reach before any
# buffer goes in, and it stays fixed over the passes.
proc leaf_arrivals {} {
  set leaves {}
  foreach inst [$::block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    dict lappend leaves [list $clock [$driver getName]] [get_property $pin arrival_max_rise]
  }
  set arrivals {}
  dict for {key values} $leaves {
    dict set arrivals $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $arrivals
}

proc late_target {arrivals clock} {
  set values {}
  dict for {key arrival} $arrivals {
    if {[lindex $key 0] eq $clock} {
      lappend values $arrival
    }
  }
  set values [lsort -real $values]
  return [lindex $values [expr {int(0.9 * ([llength $values] - 1))}]]
}

set delayed 0
set added 0
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set arrivals [leaf_arrivals]
  if {$pass == 0} {
    set targets [dict create]
    foreach clock {clk cfg_clk} {
      dict set targets $clock [late_target $arrivals $clock]
    }
  }
  set inserted 0
  dict for {key arrival} $arrivals {
    lassign $key clock leaf
    set deficit [expr {[dict get $targets $clock] - $arrival}]
    if {$deficit < $::env(BALANCE_WINDOW)} {
      continue
    }
    set count [expr {max(1, min(3, int($deficit / $::env(BALANCE_STEP))))}]
    set leaf_inst [$::block findInst $leaf]
    set input [expr {[string match ICG* [[$leaf_inst getMaster] getName]] ? "CLK" : "A"}]
    lassign [$leaf_inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -load_pins [get_pins $leaf/$input] -buffer_cell $::env(BALANCE_BUFFER) \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_balance_$added -net_name clock_balance_net_$added
      [[$leaf_inst findITerm $input] getNet] setSigType CLOCK
      incr added
    }
    incr inserted
  }
  incr delayed $inserted
  puts "cts: balancing pass $pass, targets clk [format %.1f [dict get $targets clk]] ps and cfg_clk\
    [format %.1f [dict get $targets cfg_clk]] ps, $inserted leaves delayed"
  if {$inserted == 0} {
    break
  }
}
puts "cts: $added balancing buffers in front of $delayed leaf buffers"

# PORT REGISTERS
# The port budgets count from the mean clock arrival at the port registers, and sign-off holds each of them within
# 50 ps of that mean. A port register that arrives late behind a tree buffer or repeater is moved up one level, onto
# the net that feeds that buffer.
proc port_register_arrivals {} {
  set inputs [get_ports {tin_valid tin_data[*] tin_ru[*] tin_tone[*] tin_symbol_start tin_symbol_end
    tin_packet_start tout_strobe sld_valid sld_row[*] sld_group[*] sld_data[*] sld_first sld_last rst_n}]
  set outputs [get_ports {tin_ready tout_* sld_ready}]
  set cells {}
  foreach end [find_timing_paths -from $inputs -group_path_count 5000 -endpoint_path_count 1] {
    lappend cells [get_full_name [[[$end path] pin] instance]]
  }
  foreach end [find_timing_paths -to $outputs -group_path_count 5000 -endpoint_path_count 1] {
    lappend cells [get_full_name [[get_property $end startpoint] instance]]
  }
  set arrivals {}
  foreach cell [lsort -unique $cells] {
    set pin [get_pins -quiet $cell/CLK]
    if {$pin ne "" && ![string match ICG* [get_property [get_cells $cell] ref_name]]} {
      dict set arrivals $cell [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

proc net_driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc manhattan {iterm x y} {
  lassign [$iterm getAvgXY] - driver_x driver_y
  return [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
}

# Up to three passes: a register or repeater still late after one move goes up one more level in the next.
set moved 0
set raised 0
set passes 0
for {set pass 0} {$pass < 3} {incr pass} {
  incr passes
  estimate_parasitics -placement
  set arrivals [port_register_arrivals]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set changed 0
  set done [dict create]
  dict for {cell arrival} $arrivals {
    if {$arrival < $mean + $::env(PORT_REGISTER_LATE)} {
      continue
    }
    set clock_pin [[sta::sta_to_db_inst [get_cells $cell]] findITerm CLK]
    set leaf_driver [net_driver_pin [$clock_pin getNet]]
    if {$leaf_driver eq ""} {
      continue
    }
    set buffer [$leaf_driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }

    # A register that would end up far from the buffer's own driver stays, to keep its clock slew. Such a register
    # hangs on a far-sink repeater, which moves up one level in its place: its input goes onto the net that feeds
    # its driver, unless that driver is a clock gate. The repeater keeps its short wire to the register.
    set driver [net_driver_pin [[$buffer findITerm A] getNet]]
    lassign [$clock_pin getAvgXY] - x y
    if {$driver eq "" || [manhattan $driver $x $y] > $::env(CTS_SINK_DISTANCE) * $dbu} {
      set name [$buffer getName]
      if {$driver ne "" && [string match clock_repeater* $name] && ![dict exists $done $name]
          && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [[[$driver getInst] findITerm A] getNet]
        dict set done $name 1
        incr raised
        incr changed
      }
      continue
    }
    $clock_pin disconnect
    $clock_pin connect [[$buffer findITerm A] getNet]
    incr moved
    incr changed
  }
  if {$changed == 0} {
    break
  }
}
estimate_parasitics -placement
set arrivals [port_register_arrivals]
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set spread [expr {max([tcl::mathfunc::max {*}[dict values $arrivals]] - $mean, $mean - [tcl::mathfunc::min {*}[dict values $arrivals]])}]
puts "cts: $moved port register moves and $raised clock repeater moves up one tree level in $passes passes,\
  [dict size $arrivals] port registers within [format %.1f $spread] ps of their mean"

# SCAN MODE TREE
# The case on scan_mode is lifted while the electrical repair runs, so that the tree to the clock-gate test enables,
# which has grown with the clones, is repaired as well.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100

# LEGALIZATION
global_connect
detailed_placement
check_placement -verbose
check_macros cts
check_supplies cts

# REPORTS
estimate_parasitics -placement
report_stage cts
report_clock_skew -setup -digits 1 > $build/reports/clock_skew_cts.txt
report_clock_skew -hold -digits 1 >> $build/reports/clock_skew_cts.txt
report_clock_latency -digits 1 > $build/reports/clock_latency_cts.txt
report_clock_latency -digits 1

write_stage 5_cts
