source flow/scripts/open.tcl
read_stage 6_final
set ::clock_tree_built 1
read_constraints
set_parasitics
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)

set block [ord::get_db_block]
source flow/scripts/extract.tcl

# PARASITICS
# The routed nets take the extraction of this layout, read once for each corner. Read so, worst setup and hold
# equal sign-off's on the same layout (13.19 and 1.82 ps); read once for both corners, hold at FF came out 1.26 ps
# worse. No estimate may be made in this session: after estimate_parasitics, the first buffer inserted on the routed
# database stops the round with EST-0104.
if {$::env(ECO_SLOW_SPEF) ne "" && $::env(ECO_FAST_SPEF) ne ""} {
  read_spef -corner slow $::env(ECO_SLOW_SPEF)
  read_spef -corner fast $::env(ECO_FAST_SPEF)
} else {
  read_spef -corner slow $build/6_final.spef
  read_spef -corner fast $build/6_final.spef
}
report_stage eco_before
report_check_types -max_slew -max_capacitance -violators > $build/reports/electrical_eco_before.txt

# NETS BEFORE THE EDIT
# Each net's pins with their cells and places, to find the nets whose wires the edit invalidates.
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set before [net_pins]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# MISSES
# The routed repair below starts only for a real miss. Its detailed route reroutes every net of the block (about an
# hour and a half and 20 GB), because the global router gives every net new guides when its incremental window
# closes. Once started, it repairs hold to the round's own margin.
proc count_misses {} {
  set hold [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  set setup [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  unset_case_analysis [get_ports scan_mode]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports scan_mode]
  return [list $setup $hold $electrical]
}
lassign [count_misses] setup_misses hold_misses electrical_misses
puts "eco: [format %.1f [worst_slack -max]] ps setup, [format %.1f [worst_slack -min]] ps hold;\
  $setup_misses setup and $hold_misses hold endpoints below 0 ps, $electrical_misses slew or capacitance misses"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN) \
  -digits 1 > $build/reports/hold_eco_before.txt

if {$setup_misses + $hold_misses + $electrical_misses > 0} {
  # ROUTED REPAIR
  # Every edit happens inside one incremental window of the global router, opened before the first edit. After a
  # window has closed, the router holds routes for every net, and the resizer's rebuffering then rebuilt a net from
  # routes that no longer matched its pins and stopped with RSZ-0074.
  remove_fillers
  global_route -start_incremental

  # Design rules first, then hold, then setup. The resizer's rebuffering rebuilds a net from its global route, and
  # once an edit had changed a net's pins inside the window it stopped with RSZ-0074 (after threshold swaps with
  # pin swapping on the clean build).
  # repair_design skips nets under case analysis, so the case on scan_mode is lifted while it runs.
  if {$electrical_misses > 0} {
    unset_case_analysis [get_ports scan_mode]
    repair_design -slew_margin 0 -cap_margin 0
    set_case_analysis 0 [get_ports scan_mode]
  }
  if {$hold_misses > 0} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -repair_tns 100
  }

  # THRESHOLD SWAPS
  # Setup misses are mended by swapping cells on the failing paths to a faster threshold flavor, or a larger size,
  # with no new buffers and no pin swaps.
  if {[worst_slack -max] < 0} {
    repair_timing -setup -sequence vt_swap,sizeup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
      -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
  }
  set swapped 0
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
      incr swapped
    }
  }
  puts "eco: $swapped cells swapped to another threshold flavor or size"

  # repair_timing can leave a few hold endpoints in each round. Those with setup slack to spare get a buffer right
  # at the pin.
  set added 0
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set pin [[$end path] pin]
    if {[get_property $pin slack_max] < $::env(ECO_HOLD_SETUP_SPARE)} {
      continue
    }
    insert_buffer -load_pins [get_full_name $pin] -buffer_cell $::env(ECO_HOLD_BUFFER) \
      -buffer_name eco_hold_buffer_$added -net_name eco_hold_net_$added
    incr added
  }
  puts "eco: $added hold buffers inserted at endpoints"

  # LEGALIZATION
  # Cells that the repair left alone are locked, so that only new and resized cells move. Threshold swaps keep the
  # footprint, so a round with no new cell needs no legalization.
  set new_cells 0
  foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
      incr new_cells
    }
  }
  if {$new_cells > 0} {
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] &&
          [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
  }

  # TOUCHED NETS
  # A net whose pins changed or moved loses its wires, and is routed again from scratch. Every other net keeps
  # its wires.
  set touched {}
  dict for {name terms} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
      continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend touched $name
  }
  puts "eco: $new_cells cells added, [llength $touched] nets to route again"
  set stream [open $build/reports/eco_nets.txt w]
  puts $stream [join $touched \n]
  close $stream
  global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

  # DETAILED ROUTE
  # Only a round that changed a net's pins routes again. Threshold swaps alone leave every wire as it is.
  if {[llength $touched] > 0} {
    detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
    set violations [detailed_route_num_drvs]
    set antennas [check_antennas -report_file $build/reports/antenna_eco.txt]
    if {$violations > 0 || $antennas > 0 || ![design_is_routed -verbose]} {
      write_stage 7_eco_unclean
      error "the ECO's routing left $violations violations and $antennas antenna violations"
    }
  }

  # FILL
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}
check_supplies eco

# OUTPUTS
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_stage 7_eco
write_def $build/7_eco.def
write_verilog -remove_cells $physical $build/7_eco.v

# REPORTS
# extract_stage reads the SPEF once for both corners, which timed hold at FF up to 1.3 ps worse than sign-off on
# the same layout. Read for each corner, as at the start of the round, the slack equals sign-off's.
extract_stage $build/7_eco.spef
read_spef -corner slow $build/7_eco.spef
read_spef -corner fast $build/7_eco.spef
report_stage eco
lassign [count_misses] setup_misses hold_misses electrical_misses
puts "eco: after the round $setup_misses setup and $hold_misses hold endpoints below 0 ps,\
  $electrical_misses slew or capacitance misses"
report_clock_skew -setup -digits 1 > $build/reports/clock_skew_eco.txt
report_clock_skew -hold -digits 1 >> $build/reports/clock_skew_eco.txt
