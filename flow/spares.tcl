source flow/settings.tcl
set stage_in 3_scan_swap
source flow/read_stage.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# the macro rows and their channels, read back from the placed SRAMs
set south_top $core_bottom
set north_bottom $core_top
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set lx [expr {[$box xMin] / double($dbu)}]
  set ly [expr {[$box yMin] / double($dbu)}]
  set ux [expr {[$box xMax] / double($dbu)}]
  set uy [expr {[$box yMax] / double($dbu)}]
  lappend macro_boxes [list $lx $ly $ux $uy]
  if {$ly < ($core_bottom + $core_top) / 2} {
    set south_top [expr {max($south_top, $uy)}]
  } else {
    set north_bottom [expr {min($north_bottom, $ly)}]
  }
}

# a group in the middle of each channel between neighbouring macros
set centres {}
foreach row [list [list $core_bottom $south_top] [list $north_bottom $core_top]] {
  lassign $row row_bottom row_top
  set edges {}
  foreach box $macro_boxes {
    lassign $box lx ly ux uy
    if {$ly >= $row_bottom - 0.01 && $uy <= $row_top + 0.01} {
      lappend edges [list $lx $ux]
    }
  }
  set edges [lsort -real -index 0 $edges]
  for {set i 1} {$i < [llength $edges]} {incr i} {
    set gap_left [lindex $edges [expr {$i - 1}] 1]
    set gap_right [lindex $edges $i 0]
    if {$gap_right - $gap_left > 5.0} {
      lappend centres [list [expr {($gap_left + $gap_right) / 2}] [expr {($row_bottom + $row_top) / 2}]]
    }
  }
}

# two rows of groups along the logic band, 22 um of reach leaving 3 um for the group's own size
set reach 22.0
set band_height [expr {$north_bottom - $south_top}]
set quarter [expr {$band_height / 4}]
set step [expr {2 * sqrt($reach * $reach - $quarter * $quarter)}]
set band_width [expr {$core_right - $core_left}]
set count [expr {int(ceil($band_width / $step))}]
foreach y [list [expr {$south_top + $quarter}] [expr {$north_bottom - $quarter}]] {
  for {set i 0} {$i < $count} {incr i} {
    lappend centres [list [expr {$core_left + ($i + 0.5) * $band_width / $count}] $y]
  }
}

# each set holds a scan flop and a mix of gates, with all inputs on the group's tie cell
# spare sets per group, for 2.5 % of the cell area so that 2 % still holds after the clock tree and hold buffers
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set kit {SDFHx1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 AO22x1 OA22x2 XOR2x1 AND2x2 OR2x2 BUFx2}
set kit_area 0.0
foreach cell $kit {
  set master [$db findMaster ${cell}_ASAP7_75t_L]
  set kit_area [expr {$kit_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set sets [expr {int(ceil(0.025 * $cell_area / ($kit_area * [llength $centres])))}]
puts "spares: [llength $centres] groups of $sets sets, [format %.1f [expr {$sets * $kit_area * [llength $centres]}]] um2 against [format %.1f $cell_area] um2 of cells"

# spare flops run on the crossbar gate's clock, so that they stop with the units at idle
set xbar_gate [$block findInst u_gate_xbar.u_icg]
if {$xbar_gate eq "NULL"} {
  error "spares: no crossbar clock gate"
}
set clock_net [[$xbar_gate findITerm GCLK] getNet]
set scan_enable [$block findNet scan_en]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# cells go into free sites of the rows nearest the centre, left to right, row after row
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc free_at {occupied lx ly ux uy} {
  foreach box $occupied {
    lassign $box bx by bux buy
    if {$lx < $bux && $ux > $bx && $ly < $buy && $uy > $by} {
      return 0
    }
  }
  return 1
}
proc row_at {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return NULL
}

set group 0
set spare_cells {}
foreach centre $centres {
  lassign $centre cx cy
  set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  for {set s 0} {$s < $sets} {incr s} {
    set index 0
    foreach cell $kit {
      set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_L] spare_${group}_${s}_${index}_$cell]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        switch [$mterm getName] {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $scan_enable }
          default { $iterm connect $tie_net }
        }
      }
      lappend members $inst
      incr index
    }
  }

  # rows from the centre outwards, about a square of cells
  set width_um [expr {sqrt($sets * $kit_area + 0.1) * 1.5}]
  set x0 [expr {int(round(($cx - $width_um / 2 - $core_left) / $site_width)) * $site_width + $core_left}]
  set y0 [expr {int(round(($cy - $core_bottom) / $row_height)) * $row_height + $core_bottom}]
  set x $x0
  set y $y0
  set row_limit [expr {$x0 + $width_um}]
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set placed 0
    for {set tries 0} {$tries < 2000 && !$placed} {incr tries} {
      set lx [expr {int(round($x * $dbu))}]
      set ly [expr {int(round($y * $dbu))}]
      set row [row_at $block $lx [expr {$ly + 1}]]
      if {$row ne "NULL" && [free_at $occupied $lx $ly [expr {$lx + $width}] [expr {$ly + $height}]] \
          && $lx >= [[$row getBBox] xMin] && $lx + $width <= [[$row getBBox] xMax]} {
        $inst setOrient [$row getOrient]
        $inst setLocation $lx $ly
        $inst setPlacementStatus FIRM
        lappend occupied [list $lx $ly [expr {$lx + $width}] [expr {$ly + $height}]]
        set placed 1
      }
      set x [expr {$x + $site_width}]
      if {$x > $row_limit} {
        set x $x0
        set y [expr {$y + $row_height}]
      }
    }
    if {!$placed} {
      error "spares: no room for [$inst getName] near $cx $cy"
    }
  }
  incr group
}

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# repair must neither size nor remove the spare gates, but the spare flops stay free for the clock tree
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![string match *SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

write_db $build/4_spares.odb
write_def $build/4_spares.def
