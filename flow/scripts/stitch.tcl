source flow/scripts/open.tcl
source flow/scripts/scan_chains.tcl
read_stage global_place

set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK GATE CLONES
# A gate of 900 registers spread over 60 by 70 um got a subtree six buffers deep, and the tree builder delayed every
# other branch to match it. The registers of each gate are cut into compact groups by placement, and each group gets
# a clone of the gate at its centre, sized for its load, which drives the group without a tree of its own.
set cloned 0
set clones 0
set sram_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]

  # A gate of an SRAM macro goes next to the macro's clock pin.
  set macro_pin ""
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set macro_pin $iterm
    }
  }
  if {$macro_pin ne ""} {
    lassign [$macro_pin getAvgXY] - x y
    $gate swapMaster [$db findMaster [lindex $::env(GATE_SIZES) 1]]
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $y
    $gate setPlacementStatus PLACED
    incr sram_gates
    continue
  }

  set members {}
  set flops_only 1
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [$master getName]]} {
      set flops_only 0
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend members [list $iterm $x $y]
  }
  if {!$flops_only} {
    puts "cts: [$gate getName] drives more than registers and keeps its tree"
    continue
  }

  set groups [split_group $members $::env(GATE_GROUP_SIZE) $::env(GATE_GROUP_DIAMETER)]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set clone $gate
      set net $gated
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_clone_$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach member $group {
        [lindex $member 0] disconnect
        [lindex $member 0] connect $net
      }
      incr clones
    }
    set size [llength $group]
    foreach {limit master} $::env(GATE_SIZES) {
      if {$size <= $limit} {
        break
      }
    }
    $clone swapMaster [$db findMaster $master]
    lassign [group_centre $group] x y
    $clone setLocation [expr {$x - [[$clone getMaster] getWidth] / 2}] $y
    $clone setPlacementStatus PLACED
    incr index
  }
  incr cloned
}
global_connect
puts "stitch: $cloned clock gates placed at their registers, $clones clones added, $sram_gates SRAM gates at their macros"

# CHAINS BY CLOCK GATE AND LOCATION
stitch_chains $build/reports/scan_chains.txt

read_constraints
check_constraints stitch
set_parasitics
estimate_parasitics -placement
report_stage stitch
write_stage stitch
