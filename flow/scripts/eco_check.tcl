# The check of one detailed route pass of the ECO round (ECO_ROUND), in a session of its own.
#
# The router sees the held nets as fixed shapes and does not check corner spacing between its wires and them: on
# the clean run's layout the first pass left five corner spacing markers on M2, each between a routed and a held
# net, which sign-off's routing check found. This session reads the pass's spliced layout, in which every net is an
# ordinary routed net again, and runs the router's checker in the tiles that hold the routed wires (check_N.txt).
# The checker's blind spot is between a routed net and a held one, so a marker counts when it names at least one
# net that the pass routed and one that it held. The router itself keeps the rules within one net and between the
# nets that it routed (it reported 0 violations), and the bare checker also reports false markers of one net,
# such as spacing and end-of-line markers on a held net or on a routed net that sign-off did not report. The nets
# of each marker that counts go to the next pass (drc_nets_N.txt), which routes them again, and the markers' boxes
# are kept beside them (drc_boxes_N.txt). The other markers are left to sign-off's routing check.
set build $::env(BUILD_DIR)
set round $::env(ECO_ROUND)
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $build/eco/merged_$round.def
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc read_words {file} {
  set stream [open $file]
  set words [read $stream]
  close $stream
  return $words
}

set routed {}
foreach name [read_words $build/eco/routed_$round.txt] {
  dict set routed $name 1
}
set boxes [split [string trim [read_words $build/eco/check_$round.txt]] \n]
set markers 0
set on_routed 0
set again {}
set hits {}
set index 0
foreach box $boxes {
  set report $build/eco/drc_${round}_$index.rpt
  drt::check_drc -box $box -output_file $report
  set type ""
  set hit 0
  foreach line [split [read_words $report] \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      incr markers
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets [regexp -all -inline {net:(\S+)} $sources]
      set names {}
      foreach {match name} $nets {
        lappend names $name
      }
      set routed_here 0
      set held_here 0
      foreach name [lsort -unique $names] {
        if {[dict exists $routed $name]} {
          set routed_here 1
        } else {
          set held_here 1
        }
      }
      set hit [expr {$routed_here && $held_here}]
      if {$hit} {
        incr on_routed
        foreach name $names {
          dict set again $name 1
        }
        puts "eco_check: $type between [join $names { and }] in box $box"
      }
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line \
                 -> x1 y1 x2 y2]} {
      if {$hit} {
        set marker {}
        foreach v [list $x1 $y1 $x2 $y2] {
          lappend marker [expr {round($v * $dbu)}]
        }
        dict set hits $marker 1
      }
      set hit 0
    }
  }
  incr index
}
set stream [open $build/eco/drc_nets_$round.txt w]
puts $stream [join [dict keys $again] \n]
close $stream
set stream [open $build/eco/drc_boxes_$round.txt w]
puts $stream [join [dict keys $hits] \n]
close $stream
if {[dict size $again] > 0 && [dict size $hits] == 0} {
  error "markers on routed nets were found, but no box of theirs could be read"
}
puts "eco_check: pass $round, [llength $boxes] tiles, $markers markers, $on_routed between a routed and a held net,\
  [dict size $again] nets to route again"
