proc give_up {message} {
  puts "FAIL clock_latency: $message"
  exit 1
}

foreach name {BUILD_DIR SLOW_LIBS MACRO_LIBS SDC_FUNC} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set; run it as make run SCRIPT=checks/clock_latency.tcl LATENCY_STAGE=..."
  }
}
set stage [expr {[info exists ::env(LATENCY_STAGE)] ? $::env(LATENCY_STAGE) : "7_eco"}]
set database $::env(BUILD_DIR)/$stage.odb
set spef $::env(BUILD_DIR)/$stage.spef

# A placed stage can be judged on estimated parasitics when LATENCY_PARASITICS is placement. The verdict always needs
# the SPEF.
set estimate [expr {[info exists ::env(LATENCY_PARASITICS)] && $::env(LATENCY_PARASITICS) eq "placement"}]
set files [expr {$estimate ? [list $database] : [list $database $spef]}]
foreach file $files {
  if {![file exists $file]} {
    give_up "no file $file"
  }
}

# LIBRARIES AND DATABASE
# One session holds the SS corner alone, as sign-off times each corner apart.
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  if {[catch {read_liberty $lib} message]} {
    give_up "cannot read $lib: $message"
  }
}
read_db $database

# CONSTRAINTS AND PARASITICS
# The insertion delay is measured as the hand-off Liberty views publish it, from the clock port without the driving
# cell and without the OCV derates, which a copy of the functional SDC leaves out.
set ::clock_tree_built 1
if {[catch {open $::env(SDC_FUNC)} stream]} {
  give_up "cannot read $::env(SDC_FUNC): $stream"
}
set lines [split [read $stream] \n]
close $stream
set copy [file join [file dirname $database] reports clock_latency_$stage.sdc]
file mkdir [file dirname $copy]
set stream [open $copy w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_timing_derate)\M}] \n]
close $stream
if {[catch {read_sdc $copy} message]} {
  give_up "cannot read $copy: $message"
}
if {$estimate} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
  set spef "placement estimate"
} elseif {[catch {read_spef $spef} message]} {
  give_up "cannot read $spef: $message"
}

# CLOCK PINS
# Clock gates and the SRAM macros also have clock pins of their own, so they are sorted out from the registers.
set registers [dict create clk {} cfg_clk {}]
set macros {}
foreach clock [dict keys $registers] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lappend macros $pin
    } elseif {![string match ICG* [get_property $cell ref_name]]} {
      dict lappend registers $clock $pin
    }
  }
}

# ARRIVALS
# The earliest arrival comes from the min analysis and the latest from the max analysis.
proc arrival {pin {edge max}} {
  set value [get_property $pin arrival_${edge}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    give_up "no clock arrival at [get_full_name $pin] (read \"$value\")"
  }
  return $value
}

# A clock net counts as gated when a clock gate lies between it and the clock port. The walk goes up through
# buffers and inverters and stops at a port or a clock gate.
proc gated {net} {
  if {[dict exists $::gated_nets [$net getName]]} {
    return [dict get $::gated_nets [$net getName]]
  }
  set result 0
  if {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      give_up "clock net [$net getName] has no driver"
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set result 1
    } elseif {[llength $inputs] == 1} {
      set result [gated [[lindex $inputs 0] getNet]]
    } else {
      give_up "clock net [$net getName] is driven by [[$driver getMaster] getName], neither a repeater nor a clock gate"
    }
  }
  dict set ::gated_nets [$net getName] $result
  return $result
}
set gated_nets [dict create]

proc percentile {sorted share} {
  set rank [expr {max(1, int(ceil($share * [llength $sorted])))}]
  return [lindex $sorted [expr {$rank - 1}]]
}

# REPORT
puts "clock_latency: $stage at SS, parasitics from [file tail $spef], propagated clocks, no driving cell, no derates"
if {[info exists ::env(LATENCY_ARRIVALS)]} {
  set listing [open $::env(LATENCY_ARRIVALS) w]
}
set figures [dict create]
dict for {clock pins} $registers {
  if {[llength $pins] == 0} {
    give_up "no register clock pins of $clock"
  }
  set arrivals {}
  set groups [dict create gated {0 0.0} free {0 0.0}]
  foreach pin $pins {
    set value [arrival $pin]
    lappend arrivals $value
    set group [expr {[gated [[sta::sta_to_db_pin $pin] getNet]] ? "gated" : "free"}]
    lassign [dict get $groups $group] count sum
    dict set groups $group [list [incr count] [expr {$sum + $value}]]
    if {[info exists listing]} {
      puts $listing "$clock [get_full_name $pin] [format %.1f $value] $group"
    }
  }
  set arrivals [lsort -real $arrivals]
  set low [tcl::mathfunc::min {*}[lmap pin $pins {arrival $pin min}]]
  set high [lindex $arrivals end]
  dict set figures $clock [list $low $high]
  puts "$clock: [llength $pins] register clock pins, [format %.1f $low] to [format %.1f $high] ps,\
    spread [format %.1f [expr {$high - $low}]] ps, 1st percentile [format %.1f [percentile $arrivals 0.01]] ps,\
    99th percentile [format %.1f [percentile $arrivals 0.99]] ps"
  set split {}
  foreach group {gated free} label {"behind a clock gate" "free-running"} {
    lassign [dict get $groups $group] count sum
    set mean [expr {$count > 0 ? [format "%.1f ps" [expr {$sum / $count}]] : "none"}]
    lappend split "$count $label (mean $mean)"
  }
  puts "$clock: [join $split {, }]"
}
set sram {}
foreach pin $macros {
  lappend sram "[get_full_name $pin] [format %.1f [arrival $pin]]"
  if {[info exists listing]} {
    puts $listing "sram [get_full_name $pin] [format %.1f [arrival $pin]] -"
  }
}
puts "SRAM clock pins ([llength $macros]): [join $sram {, }] ps"

# From version 1.3 each macro clock passes through a gate of its own. The lead is the earliest clk register's arrival
# less the latest SRAM clock pin's, which the hold margin at the macro inputs rests on.
set sram_clk {}
foreach pin $macros {
  if {[get_name [lindex [get_property $pin clocks] 0]] eq "clk"} {
    lappend sram_clk [arrival $pin]
  }
}
if {[llength $sram_clk] > 0} {
  set register_low [tcl::mathfunc::min {*}[lmap pin [dict get $registers clk] {arrival $pin min}]]
  set sram_high [tcl::mathfunc::max {*}$sram_clk]
  puts "clk: SRAM clock pins [format %.1f [tcl::mathfunc::min {*}$sram_clk]] to [format %.1f $sram_high] ps,\
    lead on the earliest register [format %.1f [expr {$register_low - $sram_high}]] ps"
}
if {[info exists listing]} {
  close $listing
}

# VERDICT
# The core clock is judged at its registers. The SRAM clock pins arrive early on purpose, which is hold margin at
# their inputs, so they and the configuration clock are reported only.
set spread_target [expr {[info exists ::env(CLOCK_SPREAD_TARGET)] ? $::env(CLOCK_SPREAD_TARGET) : 100}]
set latency_target [expr {[info exists ::env(CLOCK_LATENCY_TARGET)] ? $::env(CLOCK_LATENCY_TARGET) : 340}]
if {![string is double -strict $spread_target] || ![string is double -strict $latency_target]} {
  give_up "targets \"$spread_target\" and \"$latency_target\" are not numbers"
}
lassign [dict get $figures clk] low high
set sink_low $low
set sink_high $high
foreach pin $macros {
  if {[get_name [lindex [get_property $pin clocks] 0]] eq "clk"} {
    set sink_low [expr {min($sink_low, [arrival $pin min])}]
    set sink_high [expr {max($sink_high, [arrival $pin])}]
  }
}
puts "clk: registers and SRAM clock pins [format %.1f $sink_low] to [format %.1f $sink_high] ps,\
  spread [format %.1f [expr {$sink_high - $sink_low}]] ps"
set spread [expr {$high - $low}]
set detail "clk registers from [format %.1f $low] ps, spread [format %.1f $spread] ps (target $spread_target ps),\
  largest arrival [format %.1f $high] ps (target $latency_target ps) on $stage"
if {$estimate} {
  puts "FAIL clock_latency: $detail, on estimated parasitics, which give no verdict"
  exit 1
} elseif {$spread <= $spread_target && $high <= $latency_target} {
  puts "PASS clock_latency: $detail"
} else {
  puts "FAIL clock_latency: $detail"
  exit 1
}
