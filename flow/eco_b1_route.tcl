source flow/settings.tcl
set eco_dir $::env(ECO_DIR)
source $eco_dir/b1_edit.tcl

# a session from the edited DEF, since converting wires in a database read from disk stops the tool
read_def $eco_dir/8_1_edit.def
set block [ord::get_db_block]

set routed [dict create]
foreach name [concat $eco_touched_nets $eco_new_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    error "eco: $name still has a wire"
  }
  dict set routed $name 1
}

# origin of a via from its placed bounding box
proc via_origin {via box} {
  set lowest_x {}
  set lowest_y {}
  foreach part [$via getBoxes] {
    set x [$part xMin]
    set y [$part yMin]
    if {$lowest_x eq "" || $x < $lowest_x} { set lowest_x $x }
    if {$lowest_y eq "" || $y < $lowest_y} { set lowest_y $y }
  }
  return [list [expr {[$box xMin] - $lowest_x}] [expr {[$box yMin] - $lowest_y}]]
}

# every other net becomes special, its shapes fixed obstacles, so that the router lays only the touched
# nets and moves no neighbour
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [via_origin $via $box] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held with $held_shapes shapes, [dict size $routed] nets to route"

# the touched nets alone
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose
detailed_route -output_drc $eco_dir/8_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

set unrouted 0
foreach name [dict keys $routed] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    puts "eco: $name has no wire"
    incr unrouted
  }
}
if {$unrouted} {
  error "eco: $unrouted touched nets were left without a wire"
}
write_def $eco_dir/8_2_route.def
