source flow/scripts/open.tcl

# NETLIST
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $build/synth.v
link_design $::env(DESIGN_NAME)
read_constraints
check_constraints floorplan
check_crossings floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# Utilization counts standard cells and macros over the core, and the core keeps the outline's aspect ratio.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization $::env(CORE_UTILIZATION)
set aspect $::env(ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) / $utilization}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# OUTLINE
# The core width was fixed at RTL freeze, from 54% utilization and an aspect of 1.4 on the netlist of that time.
# Later netlists keep that outline.
set core_width [expr {round($::env(CORE_WIDTH) / $site_width) * $site_width}]
set core_height [expr {round($aspect * $core_width / $row_height) * $row_height}]

# The outline is exactly 1.4 times as tall as wide, and the side margins are whole sites. The lower margin is a
# multiple of both the row height and the M4 track pitch, so that a macro on a row also has its M4 pins on tracks.
set m4_pitch 0.048
set row_dbu [expr {round($row_height * $dbu)}]
set pitch_dbu [expr {round($m4_pitch * $dbu)}]
set common $row_dbu
set other $pitch_dbu
while {$other != 0} {
  lassign [list $other [expr {$common % $other}]] common other
}
set macro_step [expr {double($row_dbu * $pitch_dbu / $common) / $dbu}]
set margin_x [expr {round($::env(CORE_MARGIN) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {round($aspect * $die_width * $dbu) / double($dbu)}]
set margin_y [expr {floor(($die_height - $core_height) / 2 / $macro_step + 1e-6) * $macro_step}]

puts "FLOORPLAN cell area [format %.1f $cell_area] um2 and macro area [format %.1f $macro_area] um2"
puts "FLOORPLAN core area [format %.1f $core_area] um2 at utilization $utilization"
puts "FLOORPLAN core [format %.3f $core_width] x [format %.3f $core_height] um, aspect [format %.4f [expr {$core_height / $core_width}]]"
puts "FLOORPLAN die [format %.3f $die_width] x [format %.3f $die_height] um, aspect [format %.4f [expr {$die_height / $die_width}]]"
puts "FLOORPLAN utilization [format %.2f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]] %"

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# MACROS
proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [expr {double([$cell getWidth]) / $::dbu}] [expr {double([$cell getHeight]) / $::dbu}]]
}

proc on_sites {x} {
  return [expr {round($x / $::site_width) * $::site_width}]
}

set stbc [macros_of $::env(STBC_MACRO)]
set steer [macros_of $::env(STEER_MACRO)]
if {[llength $stbc] != 2 || [llength $steer] != 4} {
  error "expected 2 $::env(STBC_MACRO) and 4 $::env(STEER_MACRO), found [llength $stbc] and [llength $steer]"
}
lassign [macro_size $::env(STBC_MACRO)] stbc_width stbc_height
lassign [macro_size $::env(STEER_MACRO)] steer_width steer_height

# STBC column at the south-west corner. The west macro is mirrored so that both pin edges face the channel.
set x $core_left
place_macro -macro_name [lindex $stbc 0] -location [list $x $core_bottom] -orientation MY
set x [on_sites [expr {$x + $stbc_width + $::env(STBC_CHANNEL)}]]
place_macro -macro_name [lindex $stbc 1] -location [list $x $core_bottom] -orientation R0
set stbc_right [expr {$x + $stbc_width}]

# Steering store along the north edge in two mirrored pairs, each sharing one pin channel with the clock and
# address pins at its north end.
set x [on_sites [expr {$stbc_right + $::env(STEER_GAP)}]]
set y [expr {$core_bottom + floor(($core_top - $core_bottom - $steer_height) / $macro_step + 1e-6) * $macro_step}]
foreach {left right} $steer {
  place_macro -macro_name $left -location [list $x $y] -orientation MY
  set x [on_sites [expr {$x + $steer_width + $::env(STEER_CHANNEL)}]]
  place_macro -macro_name $right -location [list $x $y] -orientation R0
  set x [on_sites [expr {$x + $steer_width + $::env(STEER_GAP)}]]
}
check_macros floorplan

# KEEP-OUTS
# Rows stop a halo short of each macro. The vertical halo also covers the strip of less than one macro step
# between the steering macros and the north edge of the core. The pin channels keep rows for the cells that serve
# the macro pins and for the clock buffers, and a partial blockage leaves room there for pin access. The blockage
# is soft, so that global placement keeps to its density and legalization ignores it.
proc macro_box {name} {
  set box [[$::block findInst $name] getBBox]
  return [list [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}] \
    [expr {double([$box xMax]) / $::dbu}] [expr {double([$box yMax]) / $::dbu}]]
}

set density $::env(CHANNEL_DENSITY)
lassign [macro_box [lindex $stbc 0]] - - channel_left channel_top
lassign [macro_box [lindex $stbc 1]] channel_right
create_blockage -region [list $channel_left $core_bottom $channel_right $channel_top] -max_density $density
foreach {left right} $steer {
  lassign [macro_box $left] - channel_bottom channel_left
  lassign [macro_box $right] channel_right - - channel_top
  create_blockage -region [list $channel_left $channel_bottom $channel_right $channel_top] -max_density $density
}

# create_blockage drops -soft when -max_density is given, so the flag is set here.
foreach blockage [$block getBlockages] {
  $blockage setSoft
}

tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

# PINS
# Each interface takes its own edge, in bus order. West pins use M6 to cross the STBC macro, whose
# obstruction stops at M4.
suppress_message PPL 70
proc ports_like {patterns} {
  set found {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
    lappend found {*}[lsort -dictionary $names]
  }
  return $found
}

# Pins take evenly spaced tracks of their layer that keep clear of the M5 and M6 supply straps.
proc place_edge {names edge layer from to} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [expr {double([$tech_layer getWidth]) / $::dbu}]
  set length [expr {max(4 * $width, double([$tech_layer getArea]) / $width)}]
  set grid [$::block findTrackGrid $tech_layer]
  if {$edge in {west east}} {
    set tracks [$grid getGridY]
    set strap_origin $::core_bottom
  } else {
    set tracks [$grid getGridX]
    set strap_origin $::core_left
  }
  set free {}
  foreach track $tracks {
    set position [expr {double($track) / $::dbu}]
    set phase [expr {fmod($position - $strap_origin - $::env(STRAP_OFFSET) + 0.4, $::env(STRAP_PITCH))}]
    if {$position > $from && $position < $to && $phase > 1.5} {
      lappend free $position
    }
  }
  set count [llength $names]
  if {[llength $free] < $count} {
    error "[llength $free] free tracks for $count pins on the $edge edge"
  }
  set index 0
  foreach name $names {
    set position [lindex $free [expr {int(($index + 0.5) * [llength $free] / $count)}]]
    switch $edge {
      west {set location [list 0 $position]; set size [list $length $width]}
      east {set location [list $::die_width $position]; set size [list $length $width]}
      south {set location [list $position 0]; set size [list $width $length]}
      north {set location [list $position $::die_height]; set size [list $width $length]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set tone_in [ports_like {tin_valid tin_ready tin_packet_start tin_symbol_start tin_symbol_end tin_tone* tin_ru* tin_data*}]
set tone_out [ports_like {tout_strobe tout_valid tout_packet_start tout_symbol_start tout_symbol_end tout_tone* tout_ru* tout_data*}]
set steer_load [ports_like {sld_valid sld_ready sld_first sld_last sld_row* sld_group* sld_data*}]
set south [ports_like {scan_en scan_mode scan_in* scan_out* rst_n clk cfg_clk cfg_rst_n reg_req reg_write reg_ack reg_addr* reg_wdata* reg_rdata*}]
set placed [concat $tone_in $tone_out $steer_load $south]
set all [ports_like *]
foreach name $all {
  if {$name ni $placed} {
    error "port $name has no edge"
  }
}
if {[llength [lsort -unique $placed]] != [llength $all]} {
  error "a port is assigned to two edges"
}
# Tone input pins stand beside the STBC column, IFFT output pins below the steering macros, the steering load
# pins along the whole north edge and the south pins east of the STBC column.
lassign [macro_box [lindex $stbc 0]] - - - stbc_top
lassign [macro_box [lindex $steer 0]] - steer_bottom
place_edge $tone_in west $::env(PIN_LAYER_WEST) $core_bottom $stbc_top
place_edge $tone_out east $::env(PIN_LAYER_EAST) $core_bottom $steer_bottom
place_edge $steer_load north $::env(PIN_LAYER_NORTH) $core_left $core_right
place_edge $south south $::env(PIN_LAYER_SOUTH) $stbc_right $core_right

write_stage floorplan
