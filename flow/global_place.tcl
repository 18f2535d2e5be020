source [file dirname [info script]]/views.tcl

read_views
read_db $flow_dir/pdn.odb
read_constraints [setting SDC_FILE constraints/abf_func.sdc]
set_layer_rules
set_thread_count $place_threads

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $flow_dir/reports
set failures {}

# SUPPLY CHECK
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $reports/power_grid_$net.rpt} message]} {
    lappend failures "$net grid: $message"
  }
}

# MACRO CHECK
# The core is the die's L less the margins, so a macro is inside it when it lies within the
# core's bounding box and clear of the notch, whose corner is the die's missing one.
set die_points {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend die_points [list [$point getX] [$point getY]]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set notch {}
foreach corner [list [list [$die xMin] [$die yMin]] [list [$die xMax] [$die yMin]] \
                     [list [$die xMin] [$die yMax]] [list [$die xMax] [$die yMax]]] {
  if {$corner ni $die_points} {
    lassign $corner notch_x notch_y
  }
}
foreach point $die_points {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch [list [expr {min($x, $notch_x)}] [expr {min($y, $notch_y)}] \
                    [expr {max($x, $notch_x)}] [expr {max($y, $notch_y)}]]
  }
}
if {![llength $notch]} {
  lappend failures "the die is not an L"
  set notch {0 0 0 0}
}
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1

set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro $name is turned [$inst getOrient], so its pin edge faces no channel"
  }
  if {$x0 % $grid || $y0 % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {$x0 < $notch_x1 + [$core xMin] - [$die xMin] && $y0 < $notch_y1 + [$core yMin] - [$die yMin]} {
    lappend failures "macro $name reaches into the notch"
  }
  foreach other $macros {
    set box [$other getBBox]
    if {$other ne $inst && $x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# TIMING CHECK
# Scan inputs and enables stay open until the chains are stitched after placement, so they
# are left out here and the full check follows the stitching.
proc unclean_setup {skip_scan} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
  set report [sta::redirect_string_end]
  set findings {}
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match Warning:* $line]} {
      continue
    }
    if {$skip_scan && [regexp {/(SCD|SCE)$} $line]} {
      continue
    }
    lappend findings $line
  }
  return $findings
}
set findings [unclean_setup 1]
if {[llength $findings]} {
  lappend failures "[llength $findings] unconstrained or unclocked points, first [lindex $findings 0]"
}

if {[llength $failures]} {
  puts stderr "global_place: the database is not fit to place:"
  foreach failure $failures {
    puts stderr "  $failure"
  }
  exit 1
}

# GLOBAL PLACEMENT
set started [clock seconds]
proc elapsed {step} {
  puts [format "global_place: %s after %.1f min" $step [expr {([clock seconds] - $::started) / 60.0}]]
}
set placement_options {}
if {$place_routability} {
  lappend placement_options -routability_driven
}
if {$place_timing} {
  set_dont_use $repair_dont_use
  lappend placement_options -timing_driven
}
global_placement -density $place_density {*}$placement_options
elapsed "global placement"

# TIE CELLS
# Ties are split after placement, so that each lands beside its own load.
set tie_low_pin [lindex [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]] 0]
set tie_high_pin [lindex [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]] 0]
repair_tie_fanout -separation 2 $tie_low_pin
repair_tie_fanout -separation 2 $tie_high_pin

# SCAN CHAINS
# The RTL ties the scan outputs low until the chains exist, so each gets a net of its own and
# the idle tie cells go. Chains are cut to one eighth of the clk flops, which leaves the
# ring_clk flops a chain of their own, and that chain is then moved to scan_in[8] and scan_out[8].
for {set bit 0} {$bit < $scan_chains} {incr bit} {
  set port [$block findBTerm "scan_out\[$bit\]"]
  $port disconnect
  $port connect [odb::dbNet_create $block "scan_out_$bit"]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

set clk_flops [llength [all_registers -clock clk -edge_triggered]]
set ring_flops {}
foreach inst [all_registers -clock ring_clk -edge_triggered] {
  lappend ring_flops [[sta::sta_to_db_inst $inst] getName]
}
set chain_length [expr {int(ceil($clk_flops / ($scan_chains - 1.0)))}]
set_dft_config -max_length $chain_length -clock_mixing no_mix -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" -scan_out_name_pattern "scan_out\[{}\]"
report_dft_plan
execute_dft_plan

set ring_chain -1
for {set bit 0} {$bit < $scan_chains} {incr bit} {
  set first [lindex [[[$block findBTerm "scan_in\[$bit\]"] getNet] getITerms] 0]
  if {$first eq ""} {
    error "scan_in\[$bit\] starts no chain"
  }
  set tail [[$block findBTerm "scan_out\[$bit\]"] getNet]
  if {[llength [$tail getITerms]] == 0} {
    error "scan_out\[$bit\] ends no chain"
  }
  if {[[$first getInst] getName] in $ring_flops} {
    set ring_chain $bit
  }
}
if {$ring_chain < 0} {
  error "no chain starts on a ring_clk flop"
}
set last [expr {$scan_chains - 1}]
foreach side {scan_in scan_out} {
  set moved [$block findBTerm "$side\[$ring_chain\]"]
  set kept [$block findBTerm "$side\[$last\]"]
  set moved_net [$moved getNet]
  set kept_net [$kept getNet]
  $moved disconnect
  $kept disconnect
  $moved connect $kept_net
  $kept connect $moved_net
  # Each net takes its new port's name, or a written netlist ties the port to the wrong net
  set moved_name [$moved_net getName]
  set kept_name [$kept_net getName]
  $moved_net rename ${moved_name}_swap
  $kept_net rename $moved_name
  $moved_net rename $kept_name
}

# SYNCHRONIZER STAGES
# A synchronizer's first stage may feed nothing but its second stage, in the chain as well,
# so each second stage is taken out of its place in the chains and put right behind its
# first stage. The stitcher orders by placement and knows nothing of synchronizers.
proc chain_next {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  return ""
}
proc move_to {sink net} {
  $sink disconnect
  $sink connect $net
}
set resequenced 0
foreach first [$block getInsts] {
  if {![string match $sync_first_stages [$first getName]]} {
    continue
  }
  set first_out [[$first findITerm Q] getNet]
  set second ""
  foreach iterm [$first_out getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      set second [$iterm getInst]
    }
  }
  set after_first [chain_next $first_out]
  if {$second eq "" || $after_first eq "" || $after_first eq [$second findITerm SCD]} {
    continue
  }
  set second_in [[$second findITerm SCD] getNet]
  set after_second [chain_next [[$second findITerm Q] getNet]]
  if {$after_second ne ""} {
    move_to $after_second $second_in
  }
  set after_first [chain_next $first_out]
  move_to $after_first [[$second findITerm Q] getNet]
  move_to [$second findITerm SCD] $first_out
  incr resequenced
}
puts "global_place: $resequenced synchronizer second stages moved behind their first stages"

set findings [unclean_setup 0]
if {[llength $findings]} {
  puts stderr "global_place: [llength $findings] unconstrained or unclocked points after stitching:"
  puts stderr [join [lrange $findings 0 20] \n]
  exit 1
}

elapsed "scan stitching"
write_db $flow_dir/global_place.odb
