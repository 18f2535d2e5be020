source [file dirname [info script]]/views.tcl

read_views
read_verilog $flow_dir/synth.v
link_design $top
read_constraints [setting SDC_FILE constraints/abf_func.sdc]

# SYNTHESIS BUFFERS
# ABC buffers high-fanout nets as chains, which placement cannot undo, so every buffer goes
# before the floorplan and design repair builds the trees again from placed loads.
remove_buffers

# L OUTLINE
# The die is the L itself. The channelizer's notch, south-west, is outside it, so it has
# no rows, and hard blockages below keep placement and routing out of it as well.
set width [expr {$notch_width + $east_width}]
set height [expr {$notch_height + $north_height}]
set die [list $notch_width 0 $width 0 $width $height 0 $height 0 $notch_height $notch_width $notch_height]
set inner_x [expr {$notch_width + $core_margin_x}]
set inner_y [expr {$notch_height + $core_margin_y}]
set core_right [expr {$width - $core_margin_x}]
set core_top [expr {$height - $core_margin_y}]
set core [list $inner_x $core_margin_y $core_right $core_margin_y $core_right $core_top \
  $core_margin_x $core_top $core_margin_x $inner_y $inner_x $inner_y]
initialize_floorplan -die_area $die -core_area $core -site $site
# One track pattern per layer, on the cells' grid: 0.48 um across and 0.42 um up. Added to
# the platform's own pattern, it left two patterns on each of Metal1 to Metal5 (design review
# S25). The top metals carry no signal and keep the platform's pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_layer_rules

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

odb::dbBlockage_create $block 0 0 [dbu $notch_width] [dbu $notch_height]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer 0 0 [dbu $notch_width] [dbu $notch_height]
  }
}

# MACROS
# Instances are found by master and taken in name order, so A0 to A2, B0 to B2 and F0 to F2.
# R0 puts the pins on the bottom edge and MX on the top edge.
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

set snapshot_macros [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist]
set factor_macros [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist]
set half_a {}
set half_b {}
foreach inst $snapshot_macros {
  if {[string match *half_a* [$inst getName]]} {
    lappend half_a $inst
  } elseif {[string match *half_b* [$inst getName]]} {
    lappend half_b $inst
  }
}
if {[llength $half_a] != 3 || [llength $half_b] != 3 || [llength $factor_macros] != 3} {
  error "expected three macros in each of half A, half B and the factor store"
}
set snapshot_width [expr {[[[lindex $half_a 0] getMaster] getWidth] / double($dbu)}]
set snapshot_height [expr {[[[lindex $half_a 0] getMaster] getHeight] / double($dbu)}]
set factor_width [expr {[[[lindex $factor_macros 0] getMaster] getWidth] / double($dbu)}]
set factor_height [expr {[[[lindex $factor_macros 0] getMaster] getHeight] / double($dbu)}]

# Half A is flush with the east and south edges. A0 faces north across the channel to A1,
# and A2 sits back to back with A1 and faces the logic above.
set a_x [expr {$core_right - $snapshot_width}]
set a0_y $core_margin_y
set a1_y [expr {$a0_y + $snapshot_height + $pin_channel}]
set a2_y [expr {$a1_y + $snapshot_height}]
set lane [expr {$a_x - $inner_x}]
if {$lane < $lane_width} {
  error [format "east arm too narrow: bus lane %.2f um, needs %.2f um" $lane $lane_width]
}
if {$inner_y - ($a2_y + $snapshot_height) < $open_channel} {
  error "half A leaves less than $open_channel um above A2"
}

# Half B is flush with the west edge and the notch. B2 faces north to B1 across the channel,
# and B0 sits back to back with B1 and faces north into the logic below F0.
set f_y [expr {$core_top - $factor_height}]
set b2_y $inner_y
set b1_y [expr {$b2_y + $snapshot_height + $pin_channel}]
set b0_y [expr {$b1_y + $snapshot_height}]
if {$f_y - ($b0_y + $snapshot_height) < $pin_channel} {
  error [format "north arm %.2f um too low for half B and F0" [expr {$pin_channel - $f_y + $b0_y + $snapshot_height}]]
}

set f2_x [expr {$core_right - $factor_width}]
set f1_x [expr {$f2_x - $factor_width}]

set placements [list \
  [lindex $half_a 0] $a_x $a0_y MX \
  [lindex $half_a 1] $a_x $a1_y R0 \
  [lindex $half_a 2] $a_x $a2_y MX \
  [lindex $half_b 0] $core_margin_x $b0_y MX \
  [lindex $half_b 1] $core_margin_x $b1_y R0 \
  [lindex $half_b 2] $core_margin_x $b2_y MX \
  [lindex $factor_macros 0] $core_margin_x $f_y R0 \
  [lindex $factor_macros 1] $f1_x $f_y R0 \
  [lindex $factor_macros 2] $f2_x $f_y R0]
foreach {inst x y orientation} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# WELL CLEARANCE
# A row whose n-well side faces a macro edge within the clearance breaks NW.b1 against the
# SRAM's own well (the first row under the factor store did, 2.18 um away). Such a row gives
# up its sites along the macro.
proc well_conflicts {row} {
  global block well_clearance macro_halo
  set box [$row getBBox]
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getBBox]
    if {[$macro xMax] <= [$box xMin] || [$macro xMin] >= [$box xMax]} {
      continue
    }
    if {[$row getOrient] eq "R0"} {
      set gap [expr {[$macro yMin] - [$box yMax]}]
    } else {
      set gap [expr {[$box yMin] - [$macro yMax]}]
    }
    if {$gap >= 0 && $gap < [dbu $well_clearance]} {
      lappend spans [list [expr {[$macro xMin] - [dbu $macro_halo]}] [expr {[$macro xMax] + [dbu $macro_halo]}]]
    }
  }
  return [lsort -integer -index 0 $spans]
}

set site_dbu [dbu $site_width]
foreach row [$block getRows] {
  set spans [well_conflicts $row]
  if {![llength $spans]} {
    continue
  }
  set box [$row getBBox]
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orientation [$row getOrient]
  set site [$row getSite]
  set pieces {}
  set start $x
  foreach span $spans {
    lassign $span from to
    lappend pieces $start $from
    set start [expr {max($start, $to)}]
  }
  lappend pieces $start [$box xMax]
  odb::dbRow_destroy $row
  set index 0
  foreach {from to} $pieces {
    set first [expr {$x + int(ceil(double($from - $x) / $site_dbu)) * $site_dbu}]
    set sites [expr {($to - $first) / $site_dbu}]
    if {$sites > 0} {
      odb::dbRow_create $block "${name}_well_$index" $site $first $y $orientation HORIZONTAL $sites $site_dbu
      incr index
    }
  }
  puts [format "floorplan: row %s gives up its sites along %d macro edge(s) for well clearance" $name [llength $spans]]
}

# CHANNEL MOUTHS
# Each closed channel is open at one end only. A soft blockage there keeps the placer from
# filling the mouth with logic that the routes into the channel need room for.
set b_end [expr {$core_margin_x + $snapshot_width}]
set f0_end [expr {$core_margin_x + $factor_width}]
set mouths [list \
  $a_x [expr {$a0_y + $snapshot_height}] [expr {$a_x + $mouth_depth}] $a1_y \
  [expr {$b_end - $mouth_depth}] [expr {$b2_y + $snapshot_height}] $b_end $b1_y]
# The lane's routes into the A channel turn east over A2's pin edge, which overflowed in the
# first full pass, so the placer keeps that corner clear as well.
lappend mouths $notch_width [expr {$a2_y + $snapshot_height}] [expr {$a_x + $mouth_depth}] \
  [expr {$a2_y + $snapshot_height + $corner_depth}]
if {$f_y - $b0_y - $snapshot_height < 2 * $pin_channel} {
  lappend mouths [expr {$f0_end - $mouth_depth}] [expr {$b0_y + $snapshot_height}] $f0_end $f_y
}
foreach {x0 y0 x1 y1} $mouths {
  set mouth [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $mouth setSoft
}

# PINS
# Each interface is spread evenly along its own stretch of edge, on the track grid. Vertical
# edges take Metal3 pins and the north edge Metal2 pins.
proc spread {names from to} {
  set count [llength $names]
  set step [expr {($to - $from) / max($count, 1)}]
  set placed {}
  for {set index 0} {$index < $count} {incr index} {
    lappend placed [lindex $names $index] [expr {$from + ($index + 0.5) * $step}]
  }
  return $placed
}
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
proc pin_on_vertical_edge {name edge_x y inward} {
  global pin_layer_vertical_edge pin_depth
  set y [expr {round($y / 0.42) * 0.42}]
  set x [expr {$edge_x + $inward * $pin_depth / 2}]
  place_pin -pin_name $name -layer $pin_layer_vertical_edge -location [list $x $y] \
    -pin_size [list $pin_depth 0.3] -placed_status
}
proc pin_on_north_edge {name x} {
  global pin_layer_horizontal_edge pin_depth height site_width
  set x [expr {round($x / $site_width) * $site_width}]
  place_pin -pin_name $name -layer $pin_layer_horizontal_edge -location [list $x [expr {$height - $pin_depth / 2}]] \
    -pin_size [list 0.3 $pin_depth] -placed_status
}

set snap_pins [concat snap_valid snap_ready snap_frame_start [bus snap_subband 4] [bus snap_data 192]]
foreach {name y} [spread $snap_pins $pin_corner_keepout [expr {$notch_height - 3 * $pin_corner_keepout}]] {
  pin_on_vertical_edge $name $notch_width $y 1
}
foreach {name y} [spread {clk rst_n} [expr {$notch_height - 3 * $pin_corner_keepout}] [expr {$notch_height - $pin_corner_keepout}]] {
  pin_on_vertical_edge $name $notch_width $y 1
}

# The outputs are centred on the inner corner's height, so that the combiner and the tracker
# can take the east arm above A2 as well as the north arm. Kept to the north arm, they left
# the east arm a quarter full and the north arm over the placed ceiling (design review S24).
set east_pins [concat beam_valid beam_ready [bus beam_subband 4] [bus beam_frame 4] [bus beam_data 32] \
  phase_valid phase_lock [bus phase_value 32]]
set east_from [expr {$a2_y + $snapshot_height + $open_channel}]
set east_to [expr {min(2 * $notch_height - $east_from, $f_y - $pin_corner_keepout)}]
foreach {name y} [spread $east_pins $east_from $east_to] {
  pin_on_vertical_edge $name $width $y -1
}

set ring_pins {ring_clk ring_rst_n ring_si ring_so ring_capture ring_update}
set test_pins [concat scan_en scan_mode [bus scan_in 9] [bus scan_out 9]]
set north_from [expr {$core_margin_x + $factor_width + $pin_corner_keepout}]
set north_to [expr {$f1_x - $pin_corner_keepout}]
foreach {name x} [spread [concat $ring_pins $test_pins] $north_from $north_to] {
  pin_on_north_edge $name $x
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the outline"
  }
}

# SCAN FLOPS
# The kit's scan flops must replace the plain ones before the power grid is built, since
# scan_replace fails on a database that has one.
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
scan_replace

report_design_area
write_db $flow_dir/floorplan.odb
