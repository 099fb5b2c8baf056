# The compact derivative's pin plan, for tiles that abut on the stream edges. Each interface's ports are
# found by name and put on their edge in a fixed order:
#   west   s_axis_tdata[0..63], then s_axis_tvalid, s_axis_tlast and s_axis_tready, on M4 in the logic band
#   east   each m_axis_ pin at the height and on the layer of its s_axis_ partner
#   north  s_axil_ by channel (aw, w, b, ar, r), the lite reset and phase, clk and rst_n, evt_, cmd_, on M7
#   south  scan_en, then scan_in[i] and scan_out[i] for chain i = 0..15, on M7
# Buses run in bit order from south to north on the side edges and from west to east on the others.
# Sourced by the floorplan stage, which has set block, dbu, the core and the macro rows.

set tech [[ord::get_db] getTech]

# the ports whose names match a pattern, in bit order
proc plan_ports {block pattern} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : -1}]
      lappend found [list $bit $name]
    }
  }
  if {![llength $found]} {
    error "pin_plan: no port matches $pattern"
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

# the ports of a list of patterns, each pattern's ports in bit order, the patterns in the given order
proc plan_group {block patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[plan_ports $block $pattern]
  }
  return $names
}

# the track positions (database units) of a layer across its direction
proc plan_tracks {tech block layer_name axis} {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  return [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
}

# the track pitch of a layer across its direction, in microns
proc plan_pitch {tech block layer_name axis} {
  set tracks [plan_tracks $tech $block $layer_name $axis]
  return [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double([$block getDbUnitsPerMicron])}]
}

# the first track at or above a coordinate
proc plan_first_track {tracks position} {
  foreach track $tracks {
    if {$track >= $position} {
      return $track
    }
  }
  error "pin_plan: no track at or above $position"
}

# pins of names on one edge, every step tracks from the first track at or above start (database units)
proc plan_edge {tech block edge layer names start step} {
  set die [$block getDieArea]
  set axis [expr {$edge in {west east} ? "y" : "x"}]
  set tracks [plan_tracks $tech $block $layer $axis]
  set index [lsearch -exact $tracks [plan_first_track $tracks $start]]
  set dbu [$block getDbUnitsPerMicron]
  set placed {}
  foreach name $names {
    set along [lindex $tracks $index]
    if {$along eq ""} {
      error "pin_plan: the $edge edge has no track left for $name"
    }
    switch $edge {
      west  {set location [list 0 $along]}
      east  {set location [list [$die xMax] $along]}
      south {set location [list $along 0]}
      north {set location [list $along [$die yMax]]}
    }
    place_pin -pin_name $name -layer $layer -force_to_die_boundary \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
    lappend placed [list $name $along]
    incr index $step
  }
  set first [lindex $placed 0 1]
  set last [lindex $placed end 1]
  puts "pin_plan: $edge [llength $names] pins on $layer from [format %.3f [expr {$first / double($dbu)}]] to [format %.3f [expr {$last / double($dbu)}]] um"
  return $placed
}

# streams: 67 pins every ten M4 tracks (0.48 um), centred in the logic band between the macro rows
set stream_layer M4
set stream_step 10
set band_bottom [expr {$core_bottom + $macro_height + $macro_halo}]
set band_top [expr {$core_top - $macro_height - $macro_halo}]
set stream_in [plan_group $block {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tready}]
set stream_pitch [expr {$stream_step * [plan_pitch $tech $block $stream_layer y]}]
set stream_span [expr {([llength $stream_in] - 1) * $stream_pitch}]
set stream_start [expr {($band_bottom + $band_top - $stream_span) / 2}]
if {$stream_start < $band_bottom || $stream_start + $stream_span > $band_top} {
  error "pin_plan: the stream pins ([format %.2f $stream_span] um) do not fit the logic band"
}
set west [plan_edge $tech $block west $stream_layer $stream_in [expr {round($stream_start * $dbu)}] $stream_step]

# each stream-out pin takes its partner's track: tile k's m_axis_ meets tile k+1's s_axis_ by abutment
foreach pin $west {
  lassign $pin name along
  set partner [string map {s_axis_ m_axis_} $name]
  if {[$block findBTerm $partner] eq "NULL"} {
    error "pin_plan: $name has no partner $partner"
  }
  place_pin -pin_name $partner -layer $stream_layer -force_to_die_boundary \
    -location [list [expr {[[$block getDieArea] xMax] / double($dbu)}] [expr {$along / double($dbu)}]]
}
puts "pin_plan: east [llength $west] pins on $stream_layer at their partners' heights"

# north: 257 pins every eleven M7 tracks (0.704 um), centred on the edge, groups west to east in the
# order of the units that they serve: the register block, the lite clock, the clock root, the event
# queue, then the command queue
set north_layer M7
set north_step 11
set north [concat \
  [plan_group $block {s_axil_awaddr* s_axil_awvalid s_axil_awready}] \
  [plan_group $block {s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_wready}] \
  [plan_group $block {s_axil_bresp* s_axil_bvalid s_axil_bready}] \
  [plan_group $block {s_axil_araddr* s_axil_arvalid s_axil_arready}] \
  [plan_group $block {s_axil_rdata* s_axil_rresp* s_axil_rvalid s_axil_rready}] \
  [plan_group $block {lite_rst_n lite_phase clk rst_n}] \
  [plan_group $block {evt_data* evt_valid}] \
  [plan_group $block {cmd_data* cmd_valid cmd_ready}]]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set north_pitch [expr {$north_step * [plan_pitch $tech $block $north_layer x]}]
set north_span [expr {([llength $north] - 1) * $north_pitch}]
if {$north_span > $die_width - 4.0} {
  error "pin_plan: the north pins ([format %.2f $north_span] um) do not fit the edge"
}
plan_edge $tech $block north $north_layer $north [expr {round(($die_width - $north_span) / 2 * $dbu)}] $north_step

# south: the scan enable, then each chain's input and output, centred under the logic band's middle
set south {scan_en}
foreach name [plan_ports $block scan_in*] {
  lappend south $name [string map {scan_in scan_out} $name]
}
set south_span [expr {([llength $south] - 1) * $north_pitch}]
plan_edge $tech $block south $north_layer $south [expr {round(($die_width - $south_span) / 2 * $dbu)}] $north_step

# every port placed
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE" && [$bpin getPlacementStatus] ne "UNPLACED"} {
      set placed 1
    }
  }
  if {!$placed} {
    error "pin_plan: port [$bterm getName] has no pin"
  }
}
