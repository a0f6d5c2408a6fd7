set build $::env(BUILD_DIR)
file mkdir $build/reports
set_thread_count $::env(THREADS)

# LIBRARIES
# The SRAMs have one typical view for both corners. OpenSTA reads a library name only once, so the fast
# corner gets a run-time copy under another library name.
define_corners slow fast
file mkdir $build/lib
set fast_macro_libs {}
foreach lib $::env(MACRO_LIBS) {
  set copy $build/lib/[file rootname [file tail $lib]]_fast.lib
  if {![file exists $copy]} {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set stream [open $copy.tmp w]
    puts -nonewline $stream [regsub {library\s*\(\s*([^)\s]+)\s*\)} $text {library (\1_fast)}]
    close $stream
    file rename -force $copy.tmp $copy
  }
  lappend fast_macro_libs $copy
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $fast_macro_libs] {
  read_liberty -corner fast $lib
}

proc read_stage {name} {
  read_db $::build/$name.odb
}

proc write_stage {name} {
  write_db $::build/$name.odb
}

proc set_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# CONSTRAINTS
# Object queries fail while the SDC is read, so that a constraint that matches nothing stops the flow.
proc read_constraints {{file ""}} {
  if {$file eq ""} {
    set file $::env(SDC_FUNC)
  }
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    proc ::$query {args} [string map [list QUERY $query] {
      set found [sta::QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "constraint matches nothing: QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {uplevel #0 [list source $file]} message]
  if {!$failed && $file eq $::env(SDC_FUNC)} {
    # The flow leaves scan_en free, so that the shift paths into the scan inputs are timed and repaired beside the
    # functional ones. Sign-off holds scan_en constant in each mode, so the flow bounds its own fanout only by the
    # shift budget of 6 ns, and placement does not chase it at the core clock.
    unset_case_analysis [sta::get_ports scan_en]
    set_max_delay 6000 -from [sta::get_ports scan_en]
  }
  foreach query $queries {
    rename ::$query {}
    namespace eval :: [list namespace import -force sta::$query]
  }
  if {$failed} {
    error $message
  }
}

# Check_setup lists each unconstrained endpoint, missing port delay, unclocked register and loop.
proc check_constraints {stage} {
  set report $::build/reports/check_setup_$stage.txt
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay \
    -no_output_delay -loops -generated_clocks > $report
  if {[file size $report] > 0} {
    puts [read [open $report]]
    error "check_setup is not clean after $stage"
  }
}

# Crossing paths that no set_max_delay bounds are timed as if the clocks were related. Paths from scan_en are
# left out, because sign-off holds it constant in both modes.
proc check_crossings {stage} {
  set unbounded 0
  foreach from [all_clocks] {
    foreach to [all_clocks] {
      if {$from eq $to} {
        continue
      }
      set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach end $ends {
        set start [get_full_name [lindex [[$end path] pins] end]]
        if {![$end is_path_delay] && $start ne "scan_en"} {
          incr unbounded
          puts "unbounded crossing [get_full_name [[$end path] pin]] from [get_name $from] to [get_name $to]"
        }
      }
    }
  }
  if {$unbounded > 0} {
    error "$unbounded crossing endpoints have no set_max_delay after $stage"
  }
}

# REPORTS
# MACRO HOLD MARGIN
# The SRAM write-data pins crowd each macro's left edge, and their hold slack fell by up to 16 ps from global route
# to the routed layout. The flow's repairs therefore ask for more hold uncertainty at the SRAM clock pins than the
# sign-off SDC gives. This is a repair target only and never reaches the sign-off constraints.
proc add_macro_hold_margin {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [sta::get_pins [$inst getName]/clk]
    }
  }
  set_clock_uncertainty -hold [expr {$::env(MACRO_HOLD_UNCERTAINTY)}] $pins
  puts "macro hold margin: [llength $pins] SRAM clock pins at $::env(MACRO_HOLD_UNCERTAINTY) ps of hold uncertainty"
}

proc report_stage {stage} {
  set report $::build/reports/timing_$stage.txt
  report_worst_slack -max > $report
  report_tns -max >> $report
  report_worst_slack -min >> $report
  report_checks -path_delay max -corner slow -group_path_count 20 -format summary >> $report
  report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -corner fast -group_path_count 10 -format summary >> $report
  puts "$stage: setup WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps, hold WNS [format %.1f [worst_slack -min]] ps"
}

# LEGALITY
# A macro must lie inside the core, on the manufacturing grid and on the row grid, and apart from every other macro.
proc check_macros {stage} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set row_x [lindex [$row getOrigin] 0]
  set row_y [lindex [$row getOrigin] 1]
  set errors {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {![$inst isFixed]} {
      lappend errors "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    if {$x % $grid || $y % $grid} {
      lappend errors "$name is off the manufacturing grid"
    }
    if {([$box xMin] - $row_x) % [$site getWidth] || ([$box yMin] - $row_y) % [$site getHeight]} {
      lappend errors "$name is off the placement grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend errors "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $errors] > 0} {
    error "illegal macros after $stage:\n[join $errors \n]"
  }
  puts "$stage: [expr {[llength $boxes] / 2}] macros legal"
}

# Every supply pin of every instance must be on a supply net.
proc check_supplies {stage} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins are not connected after $stage, such as [lrange $open 0 9]"
  }
}
