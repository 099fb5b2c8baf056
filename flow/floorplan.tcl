source flow/settings.tcl

read_verilog $build/synth/vdsp_tile.v
link_design vdsp_tile
read_sdc $func_sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells and macros
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set site_width 0.054
set row_height 0.270
set edge_step 2.16

# a grade in another's slot takes its die, rows, tracks and pins from that layout's floorplan
if {$outline_def ne ""} {
  set source [open $outline_def]
  set text [read $source]
  close $source
  regsub {\nCOMPONENTS .*\nEND COMPONENTS} $text "" text
  regsub {\nNETS .*\nEND NETS} $text "" text
  set outline [open $build/outline.def w]
  puts -nonewline $outline $text
  close $outline
  read_def -floorplan_initialize $build/outline.def
  set core_box [$block getCoreArea]
  set margin [expr {[$core_box xMin] / double($dbu)}]
  set core_width [expr {[$core_box dx] / double($dbu)}]
  set core_height [expr {[$core_box dy] / double($dbu)}]
} else {
  # outline from the synthesized area at the starting utilization and aspect of flow/grade.tcl
  set core_height [expr {sqrt($cell_area / $start_utilization / $aspect)}]

  # rows (0.27 um) and the M4 grid of the SRAM pins (0.048 um) meet every 2.16 um, so core edges on that
  # step keep the pins of the flush macros on track, without which the router reaches none of them
  set core_height [expr {round($core_height / $edge_step) * $edge_step}]

  # the die margin keeps pins off the macros
  set margin $edge_step
  if {$die_width_step eq ""} {
    set core_width [expr {round($core_height * $aspect / $site_width) * $site_width}]
  } else {
    # abutted tiles repeat at the die width, so it is a whole number of steps, rounded down
    set die_width [expr {floor(($core_height * $aspect + 2 * $margin) / $die_width_step + 1e-6) * $die_width_step}]
    set core_width [expr {round(($die_width - 2 * $margin) / $site_width) * $site_width}]
  }
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  source $platform/openRoad/make_tracks.tcl
}
puts "floorplan: cells and macros [format %.1f $cell_area] um2, core [format %.3f $core_width] x [format %.3f $core_height] um"

# facing pairs along each long edge, pins turned into the channel between them
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set pairs [expr {[llength $macros] / 4}]
set channel [expr {($core_width - 2 * $pairs * $macro_width) / $pairs}]
set channel [expr {floor($channel / $site_width) * $site_width}]
puts "floorplan: macro channel [format %.3f $channel] um, logic band [format %.3f [expr {$core_height - 2 * $macro_height}]] um"

# slots run west to east, with the twiddle banks in the centre pair
set data_banks {}
set twiddle_banks {}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {gen_db\\?\[(\d+)\\?\]} $name -> index]} {
    lappend data_banks [list $index $inst]
  } elseif {[regexp {gen_tw\\?\[(\d+)\\?\]} $name -> index]} {
    lappend twiddle_banks [list $index $inst]
  } else {
    error "floorplan: macro $name is neither a data nor a twiddle bank"
  }
}
set data_banks [lmap item [lsort -integer -index 0 $data_banks] {lindex $item 1}]
set twiddle_banks [lmap item [lsort -integer -index 0 $twiddle_banks] {lindex $item 1}]
set half_data [expr {[llength $data_banks] / 2}]
set half_twiddle [expr {[llength $twiddle_banks] / 2}]
set rows [list \
  [lrange $data_banks 0 [expr {$half_data - 1}]] [lrange $twiddle_banks 0 [expr {$half_twiddle - 1}]] \
  [lrange $data_banks $half_data end] [lrange $twiddle_banks $half_twiddle end]]

set core_left $margin
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
foreach {data twiddle} $rows row_y [list $core_bottom [expr {$core_top - $macro_height}]] {
  set outer [expr {[llength $data] / 2}]
  set slots [concat [lrange $data 0 [expr {$outer - 1}]] $twiddle [lrange $data $outer end]]
  set slot 0
  foreach inst $slots {
    set pair [expr {$slot / 2}]
    set x [expr {$core_left + $pair * (2 * $macro_width + $channel)}]
    if {$slot % 2 == 0} {
      set orientation MY
    } else {
      set orientation R0
      set x [expr {$x + $macro_width + $channel}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    incr slot
  }
}

# every macro inside the core and clear of the others
set core_box [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "floorplan: macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      error "floorplan: macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# rows stay 2 um clear of the macros, which leaves room for the hold buffers at their pins
set macro_halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins: those of the outline's layout, else a plan where the grade names one, else by interface,
# streams west and east in the logic band, control north, scan south, in the pin placer's order
if {$outline_def ne ""} {
  puts "floorplan: pins from $outline_def"
} elseif {$pin_plan ne ""} {
  source $pin_plan
} else {
  set band_bottom [expr {$core_bottom + $macro_height + $macro_halo}]
  set band_top [expr {$core_top - $macro_height - $macro_halo}]
  proc port_names {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend names $name
          break
        }
      }
    }
    return $names
  }
  set_io_pin_constraint -region left:$band_bottom-$band_top \
    -pin_names [port_names $block {s_axis_*}]
  set_io_pin_constraint -region right:$band_bottom-$band_top \
    -pin_names [port_names $block {m_axis_*}]
  set_io_pin_constraint -region top:* \
    -pin_names [port_names $block {cmd_* evt_* s_axil_* clk rst_n lite_rst_n lite_phase}]
  set_io_pin_constraint -region bottom:* \
    -pin_names [port_names $block {scan_*}]
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
}

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
