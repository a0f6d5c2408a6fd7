source flow/scripts/open.tcl
read_stage $::env(HOLD_STAGE)

# HOLD BUFFERS BY LOAD
# Each chain of hold buffers is followed to the pins that it finally drives, and counted once by the kind of its
# first load: an SRAM input, a scan input of a flop, a data input of a flop, or other logic.
set block [ord::get_db_block]
proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc end_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        if {[is_hold $next]} {
          lappend loads {*}[end_loads $next]
        } else {
          lappend loads $load
        }
      }
    }
  }
  return $loads
}

set counts [dict create sram 0 scan 0 data 0 other 0]
set sram_pins [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  set loads [end_loads $inst]
  set kind other
  foreach load $loads {
    set master [[$load getInst] getMaster]
    set pin [[$load getMTerm] getName]
    if {[$master isBlock]} {
      set kind sram
      dict incr sram_pins [regsub {\[\d+\]$} $pin {}]
      break
    } elseif {$pin eq "SI"} {
      set kind scan
    } elseif {$pin eq "D" && $kind ne "scan"} {
      set kind data
    }
  }
  dict incr counts $kind
}
puts "hold_buffers: $total total, [dict get $counts sram] to SRAM inputs, [dict get $counts scan] to scan inputs,\
  [dict get $counts data] to flop data inputs, [dict get $counts other] to other logic"
dict for {pin count} $sram_pins {
  puts "hold_buffers: SRAM pin $pin $count"
}
