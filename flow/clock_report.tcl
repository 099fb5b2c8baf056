# insertion delay and skew of each clock branch of the routed block, at the corner of LAYOUT_CORNER
source flow/corners.tcl
set stage_in [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "7_route"}]
set ::clock_tree_built 1
source flow/read_stage.tcl
read_spef $build/$stage_in.spef
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set corner [lindex $corners 0]

proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\((?:lite_)?clk \^\) r (\S+):(\S+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# clock pins below a net, through the tree's buffers and the registers' own clock gates
proc branch_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [$iterm getMTerm]
      if {[$master isBlock]} {
        lappend sinks [list [$inst getName]/[$pin getName] sram]
        continue
      }
      set name [$master getName]
      if {[string match BUF* $name] || [string match ICG* $name]} {
        if {[string match ICG* $name] && [$pin getName] ne "CLK"} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
        continue
      }
      if {[$pin getSigType] eq "CLOCK" || [$pin getName] eq "CLK"} {
        lappend sinks [list [$inst getName]/[$pin getName] register]
      }
    }
  }
  return $sinks
}

# branches: the ungated root, each unit gate (the SRAMs apart), and the AXI4-Lite gate
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match {u_*gate*.u_icg} [$inst getName]]} {
    lappend gates $inst
  }
}
set gated {}
set branches [dict create]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set name [string map {.u_icg ""} [$gate getName]]
  foreach sink [branch_sinks [[$gate findITerm GCLK] getNet]] {
    lassign $sink pin kind
    set key [expr {$kind eq "sram" ? "sram_spine" : $name}]
    dict lappend branches $key $pin
    dict set gated $pin 1
  }
}
foreach sink [branch_sinks [[$block findBTerm clk] getNet]] {
  lassign $sink pin kind
  if {![dict exists $gated $pin]} {
    dict lappend branches root $pin
  }
}

set all {}
dict for {branch pins} $branches {
  foreach pin $pins {
    set time [rise_arrival $pin $corner]
    if {$time eq ""} continue
    dict lappend times $branch $time
    if {$branch ne "sram_spine" && $branch ne "u_lite_gate"} {
      lappend all $time
    }
  }
}
set mean_all [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
puts [format "clock_report: corner %s, mean clk register arrival %.1f ps over %d registers" $corner $mean_all [llength $all]]
puts [format "clock_report: %-16s %6s %8s %8s %8s %8s %8s" branch sinks min mean max spread "mean-all"]
dict for {branch values} $times {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "clock_report: %-16s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $branch [llength $values] $low $mean $high \
    [expr {$high - $low}] [expr {$mean - $mean_all}]]
}

# hold buffers by the endpoints that they serve, followed through chains of buffers
proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return "SRAM $pin"
  }
  if {[string match SDFH* [$master getName]]} {
    if {$pin eq "SI"} {
      return "scan input"
    }
    set name [$inst getName]
    if {[string match spare_* $name]} {
      return "spare flop"
    }
    return "register [lindex [split [string map {gen_lane\[ gen_lane gen_db\[ bank gen_tw\[ bank} $name] .] 0]"
  }
  return ""
}
set classes [dict create]
set holds 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr holds
  set served {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} {
      lappend served "output port"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match hold* [$load getName]] || [string match rebuffer* [$load getName]]} {
        lappend nets [[$load findITerm Y] getNet]
        continue
      }
      set class [endpoint_class $iterm]
      lappend served [expr {$class eq "" ? "logic" : $class}]
    }
  }
  set served [lsort -unique $served]
  set key [expr {[llength $served] == 1 ? [lindex $served 0] : "shared: [join $served {, }]"}]
  regsub {SRAM (addr_in|wd_in|w_mask_in)\S*} $key {SRAM \1} key
  dict incr classes $key
}
puts "clock_report: $holds hold buffers"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
  puts [format "clock_report: hold %5d %s" $count $class]
}
