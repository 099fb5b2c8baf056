# flops sorted by clock gate, then in strips across the core, and cut into sixteen equal chains
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 16
set strip [expr {10.0 * $dbu}]

# the topmost clock gate above each flop names its branch of the tree
proc clock_branch {iterm} {
  set branch root
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set clock_in [$inst findITerm CLK]
    if {$clock_in eq "NULL"} {
      set clock_in [$inst findITerm A]
    } else {
      set branch [$inst getName]
    }
    if {$clock_in eq "NULL"} break
    set net [$clock_in getNet]
  }
  return $branch
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [$inst getOrigin] x y
  set row [expr {int($y / $strip)}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend flops [list [clock_branch [$inst findITerm CLK]] $row $along $inst]
}
set flops [lsort -index 2 -integer $flops]
set flops [lsort -index 1 -integer $flops]
set flops [lsort -index 0 $flops]
set total [llength $flops]
puts "scan_stitch: $total flops into $chains chains"

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  for {set i $first} {$i <= $last} {incr i} {
    set inst [lindex $flops $i 3]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$i"]
      $output connect $net
    }
  }

  # the RTL ties scan_out low, so that driver goes and a buffer takes the last flop to the port
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        set loads 0
        foreach other [$driver getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            incr loads
          }
        }
        if {$loads == 0} {
          odb::dbInst_destroy $driver
        }
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  puts "scan_stitch: chain $chain has [expr {$last - $first + 1}] flops"
}
global_connect
