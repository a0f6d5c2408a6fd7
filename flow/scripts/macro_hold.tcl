# Hold at the SRAM macro inputs: a report of figures for the run records. Sign-off's slack check judges hold at every
# endpoint; this report lists the macro input pins apart, since the SRAM clock gates of version 1.3 move the macro
# clock pins against the registers that feed them. It times one corner in its own session, as sign-off does, with the
# functional constraints and the stage's SPEF.
#   make run SCRIPT=flow/scripts/macro_hold.tcl CORNER=ff HOLD_STAGE=7_eco
proc give_up {message} {
  puts "macro_hold: cannot report, $message"
  exit 1
}
foreach name {BUILD_DIR CORNER SDC_FUNC} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
source flow/scripts/corner.tcl
set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "7_eco"}]
set database $build/$stage.odb
set spef $build/$stage.spef
foreach file [list $database $spef] {
  if {![file exists $file]} {
    give_up "no file $file"
  }
}
read_db $database
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC_FUNC)} message]} {
  give_up "cannot read $::env(SDC_FUNC): $message"
}
if {[catch {read_spef $spef} message]} {
  give_up "cannot read $spef: $message"
}

# MACRO INPUT PINS
# Every input of a block cell other than its clock pin, grouped by macro and by the pin's bus name.
set rows {}
set worst_all ""
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {![string match fakeram* $master]} {
    continue
  }
  set name [get_full_name $inst]
  set worst ""
  set worst_pin ""
  set below 0
  set pins 0
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set port [get_property $pin lib_pin_name]
    if {$port eq "clk"} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    incr pins
    if {$slack < 5.0} {
      incr below
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $port
    }
  }
  if {$pins == 0} {
    give_up "no timed input pin on $name"
  }
  lappend rows [list $name $master $pins $below $worst $worst_pin]
  if {$worst_all eq "" || $worst < $worst_all} {
    set worst_all $worst
  }
}
if {[llength $rows] != 6} {
  give_up "found [llength $rows] SRAM macros, 6 expected"
}
foreach row [lsort -index 0 $rows] {
  lassign $row name master pins below worst pin
  puts [format "macro_hold: %s %s, %d timed inputs, worst %.1f ps at %s, %d below 5 ps" $name $master $pins $worst $pin \
    $below]
}
puts [format "macro_hold: %s %s worst hold at the SRAM macro inputs %.1f ps" $stage $corner $worst_all]
