source [file dirname [info script]]/views.tcl

read_views
read_db [setting LATE_FROM build/flow/final.odb]
# A script given in LATE_EDIT damages this session's copy, to see the look-ups stop
if {[setting LATE_EDIT ""] ne ""} {
  source $::env(LATE_EDIT)
}
set ::clock_tree_built 1
read_constraints [setting SDC_FILE constraints/abf_func.sdc]
set_layer_rules
set_thread_count $route_threads

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $flow_dir/reports
# LATE_ROUTE=0 takes a placed database without wires, such as the tree stage's, through the
# netlist edits and the placement, and leaves the routing out.
set route [setting LATE_ROUTE 1]
set started [clock seconds]
proc elapsed {step} {
  puts [format "late_change: %s after %.1f min" $step [expr {([clock seconds] - $::started) / 60.0}]]
}

# DATABASE LOOK-UPS
# Names in the database escape the brackets of the flattened hierarchy. Every look-up stops
# the stage when it does not find exactly one match, since a guess could change the function.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc only {what items} {
  if {[llength $items] != 1} {
    error "late_change: $what: [llength $items] found, one expected"
  }
  return [lindex $items 0]
}

proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "late_change: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "late_change: no instance $name"
  }
  return $inst
}

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc output_pin {inst} {
  return [only "output of [$inst getName]" [lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]]
}

proc driver_of {net} {
  return [only "driver of [$net getName]" [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]]
}

proc register_output {name} {
  set net [[[find_inst $name] findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "late_change: register $name drives nothing"
  }
  return $net
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [master_name $inst]]
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [master_name $inst]]}]
}

proc is_diode {inst} {
  return [string match sg13g2_antennanp* [master_name $inst]]
}

proc sinks {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Input pins that a net reaches through repair buffers and hold cells, antenna diodes aside
proc loads_of {net} {
  set loads {}
  foreach iterm [sinks $net] {
    set inst [$iterm getInst]
    if {[is_diode $inst]} {
      continue
    } elseif {[is_buffer $inst]} {
      lappend loads {*}[loads_of [[output_pin $inst] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# The net behind a chain of buffers, up to a cell or a port
proc source_of {net} {
  while {![llength [$net getBTerms]]} {
    set inst [[driver_of $net] getInst]
    if {![is_buffer $inst]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

proc sum_bits {bus first last} {
  set names [dict create]
  for {set bit $first} {$bit <= $last} {incr bit} {
    dict set names [[find_net "$bus\[$bit\]"] getName] 1
  }
  return $names
}

# Whether the cell of a pin feeds one of the named nets before any register
proc reaches {iterm targets} {
  set queue [list [$iterm getInst]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      if {[dict exists $targets [[$output getNet] getName]]} {
        return 1
      }
      foreach load [sinks [$output getNet]] {
        if {![is_register [$load getInst]]} {
          lappend queue [$load getInst]
        }
      }
    }
  }
  return 0
}

# Loads of a bit-0 net split into the carry chain, which reaches the higher sum bits, and the
# sum bit's own readers
proc split_loads {net targets {skip ""}} {
  set carry {}
  set result {}
  foreach iterm [loads_of $net] {
    if {[$iterm getInst] eq $skip} {
      continue
    }
    if {[reaches $iterm $targets]} {
      lappend carry $iterm
    } else {
      lappend result $iterm
    }
  }
  return [list $carry $result]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Timing repair may have cloned a gate, and a clone would keep the base function on its share
# of the loads. Cells of the same family on the same input nets count as clones.
proc family {inst} {
  return [regsub {_[0-9]+$} [master_name $inst] ""]
}

proc inputs_of {inst} {
  return [lsort [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : [continue]}}]]
}

proc no_clone {inst {edited {}}} {
  set inputs [inputs_of $inst]
  foreach iterm [sinks [$::block findNet [lindex $inputs 0]]] {
    set other [$iterm getInst]
    if {$other ne $inst && [lsearch -exact $edited $other] < 0
        && [family $other] eq [family $inst] && [inputs_of $other] eq $inputs} {
      error "late_change: [$inst getName] has a clone, [$other getName], whose loads would keep the base function"
    }
  }
  return $inst
}

# SEQUENCER ANCHORS
set pending [register_output config_sync.round_enable_pending]
set scan_mode [[$block findBTerm scan_mode] getNet]

set status [find_net status\[3\]]
set status_gate [no_clone [[driver_of $status] getInst]]
set gate_inputs [lsort [lmap iterm [$status_gate getITerms] {
  expr {[$iterm isInputSignal] ? [[source_of [$iterm getNet]] getName] : [continue]}}]]
if {![string match sg13g2_and2_* [master_name $status_gate]]
    || $gate_inputs ne [lsort [list [$pending getName] [$scan_mode getName]]]} {
  error "late_change: status\[3\] is not round_enable_pending gated by scan_mode"
}
set status_loads [loads_of $status]

# The load of a block's first read: the select of every configuration register's hold mux
set config_registers [lmap inst [$block getInsts] {
  expr {[string match core.sequencer.cfg_active* [$inst getName]] ? $inst : [continue]}}]
set load_muxes {}
set load_sources [dict create]
foreach register $config_registers {
  set mux [[driver_of [[$register findITerm D] getNet]] getInst]
  if {[string match sg13g2_mux2_* [master_name $mux]]
      && [source_of [[$mux findITerm A0] getNet]] eq [[$register findITerm Q] getNet]} {
    lappend load_muxes $mux
    dict set load_sources [[source_of [[$mux findITerm S] getNet]] getName] 1
  }
}
only "source of the configuration load select" [dict keys $load_sources]

# INTERNAL UNIT ANCHORS
# Each loop adder forms bit 0 of its compressed sum and adds the carry-in. With the carry-in
# at 1, bit 0 of the sum is that bit inverted, and the carry into bit 1 is the bit itself.
set real_targets [sum_bits core.internal_0.real_adder.sum 1 25]
set real_sum [find_net core.internal_0.real_adder.sum\[0\]]
set real_inverter [no_clone [[driver_of $real_sum] getInst]]
if {![string match sg13g2_inv_* [master_name $real_inverter]]} {
  error "late_change: core.internal_0.real_adder.sum\[0\] comes from [master_name $real_inverter], not an inverter"
}
set real_compress [[$real_inverter findITerm A] getNet]
no_clone [[driver_of $real_compress] getInst]
lassign [split_loads $real_compress $real_targets $real_inverter] real_carry real_other
if {![llength $real_carry] || [llength $real_other]} {
  error "late_change: bit 0 of the real adder has [llength $real_carry] carry loads and [llength $real_other] others"
}
# Synthesis may also take the carry inverted from sum[0] (runs before the trim of the unused
# cells) or not (run full-13's netlist, whose sum[0] has readers only).
lassign [split_loads $real_sum $real_targets] real_carry_inverse real_readers
if {![llength $real_readers]} {
  error "late_change: sum\[0\] of the real adder has [llength $real_carry_inverse] carry loads and no reader"
}

set imag_targets [sum_bits core.internal_0.imag_adder.sum 1 25]
set imag_sum [find_net core.internal_0.imag_adder.sum\[0\]]
set imag_xnor [no_clone [[driver_of $imag_sum] getInst]]
if {![regexp {^sg13g2_xn?or2_} [master_name $imag_xnor]]} {
  error "late_change: core.internal_0.imag_adder.sum\[0\] comes from [master_name $imag_xnor], not an exclusive or"
}
lassign [split_loads $imag_sum $imag_targets] imag_carry_inverse imag_readers
if {![llength $imag_carry_inverse] || ![llength $imag_readers]} {
  error "late_change: sum\[0\] of the imag adder has [llength $imag_carry_inverse] carry loads and [llength $imag_readers] readers"
}

# BOUNDARY UNIT ANCHORS
# The boundary unit's diagonal sum takes the rounding inside its update paths, where
# synthesis merges the carry-in with the compressor and the saturation (run full-13's netlist
# recomputes update path 0's bit-0 carry from the compressor's inputs, and no one net carries
# it), so no edit at the carry-in reaches it. The rounded sum is the base's sum minus
# r = !carry_in, and the stage applies that at the sum's 26 nets instead: each bit's base
# driver keeps its cone, placed and sized for the loop, and an XOR with the bit's flip term
# (flow/late_rounding.sv, copied cell for cell from its synthesis by scripts/late_rounding.py)
# drives the bit's loads. The XOR goes where the bit's logic ends: a sum net that an inverter
# or buffer drives is followed up to the gate ahead of them, since other loads may read the
# bit from there (in run f16's netlist diagonal_sum[22] is an inverter of a buffered net that
# the held value's forward mux also reads, and an XOR on diagonal_sum[22] alone left that
# register's next state unrounded in sign-off's equivalence check). Synthesis drives sign bits
# 24 and 25 from twin gates, and both are edited.
proc logic_root {net} {
  while {![llength [$net getBTerms]]} {
    set inst [[driver_of $net] getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [master_name $inst]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}
set diagonal_drivers {}
set diagonal_roots {}
for {set bit 0} {$bit < 26} {incr bit} {
  set root [logic_root [find_net core.boundary.recursion.diagonal_sum\[$bit\]]]
  if {[lsearch -exact $diagonal_roots $root] >= 0} {
    error "late_change: diagonal sum bit $bit shares its logic with a lower bit, [$root getName]"
  }
  lappend diagonal_roots $root
  lappend diagonal_drivers [driver_of $root]
}
set diagonal_cells [lmap driver $diagonal_drivers {$driver getInst}]
foreach inst $diagonal_cells {
  no_clone $inst $diagonal_cells
}

# CLOCK LEAF
# The new flop hangs on a leaf of the configuration registers with room under the kit's fanout
# limit, the one nearest the adders and the status bit it feeds.
set anchor [mean [list [center [[driver_of $pending] getInst]] \
  [mean [lmap iterm $status_loads {center [$iterm getInst]}]] \
  [center $real_inverter] [center $imag_xnor] [center [lindex $diagonal_cells 0]]]]
set leaves [dict create]
foreach register $config_registers {
  set leaf [[$register findITerm CLK] getNet]
  set driver [[driver_of $leaf] getInst]
  if {[$leaf getSigType] eq "CLOCK" && [is_buffer $driver] && [llength [sinks $leaf]] < $cts_cluster_size} {
    lassign [center $driver] x y
    dict set leaves [$leaf getName] [expr {hypot($x - [lindex $anchor 0], $y - [lindex $anchor 1])}]
  }
}
if {![dict size $leaves]} {
  error "late_change: every clock leaf of the configuration registers has $cts_cluster_size sinks"
}
set leaf [$block findNet [lindex [lsort -real -stride 2 -index 1 $leaves] 0]]

# SCAN CHAIN
# The new flop follows a configuration register of its leaf in that register's chain.
set predecessor ""
foreach iterm [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} [sinks $leaf]] {
  set register [$iterm getInst]
  if {[lsearch -exact $config_registers $register] < 0} {
    continue
  }
  set next [lmap load [loads_of [[$register findITerm Q] getNet]] {
    expr {[[$load getMTerm] getName] eq "SCD" ? $load : [continue]}}]
  if {[llength $next] == 1} {
    set predecessor $register
    set successor_scan [lindex $next 0]
    break
  }
}
if {$predecessor eq ""} {
  error "late_change: no configuration register on [$leaf getName] is followed by a scan flop"
}
set scan_source [$successor_scan getNet]
puts "late_change: clock leaf [$leaf getName], scan chain after [$predecessor getName],\
  before [[$successor_scan getInst] getName]"

# NETLIST EDITS
# Nets whose pins change are noted by name for routing, as a removed net may be among them,
# with their load count before the first change.
set added {}
set removed 0
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $::touched [$net getName]]} {
    dict set ::touched [$net getName] [llength [sinks $net]]
  }
}

# Verilog gives nets and instances one name space, so neither may take the other's name.
proc new_net {name} {
  if {[$::block findInst [db_name $name]] ne "NULL"} {
    error "late_change: net $name would take an instance's name"
  }
  set net [odb::dbNet_create $::block [db_name $name]]
  if {$net eq "NULL"} {
    error "late_change: net $name exists already"
  }
  touch $net
  return $net
}

proc add_cell {name master connections} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "late_change: no master $master"
  }
  if {[$::block findNet [db_name $name]] ne "NULL"} {
    error "late_change: instance $name would take a net's name"
  }
  set inst [odb::dbInst_create $::block $cell [db_name $name]]
  if {$inst eq "NULL"} {
    error "late_change: instance $name exists already"
  }
  foreach {pin net} $connections {
    touch $net
    [$inst findITerm $pin] connect $net
  }
  lappend ::added $inst
  return $inst
}

proc move_pin {iterm net} {
  touch [$iterm getNet]
  touch $net
  $iterm disconnect
  $iterm connect $net
}

proc remove_cell {inst} {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  incr ::removed
}

# New loads on an existing net go to the copy of it in its buffer tree nearest its own
# driver that stays within the kit's fanout limit. With no such copy a new buffer on the net
# takes them all.
proc buffer_tree {net} {
  set nets [list $net]
  foreach iterm [sinks $net] {
    if {[string match sg13g2_buf_* [master_name [$iterm getInst]]]} {
      lappend nets {*}[buffer_tree [[output_pin [$iterm getInst]] getNet]]
    }
  }
  return $nets
}

set fanout_buffers 0
proc feed {net pins} {
  global cts_cluster_size
  # Groups of one less than the fanout limit, so that a buffer on a full net still takes the
  # load that the net hands it. Groups of eight split in two on a full net and each half
  # took a load of its own: run f18's forget_enable ran out of loads to hand at its 46th pin.
  set group [expr {$cts_cluster_size - 1}]
  if {[llength $pins] > $group} {
    for {set first 0} {$first < [llength $pins]} {incr first $group} {
      feed $net [lrange $pins $first [expr {$first + $group - 1}]]
    }
    return
  }
  set copies {}
  foreach copy [buffer_tree [source_of $net]] {
    if {[llength [sinks $copy]] + [llength $pins] > $cts_cluster_size} {
      continue
    }
    if {$copy eq $net} {
      lappend copies $copy -1
    } elseif {[llength [$copy getBTerms]] || [llength [$net getBTerms]]} {
      lappend copies $copy 1e12
    } else {
      lassign [center [[driver_of $net] getInst]] x y
      lassign [center [[driver_of $copy] getInst]] copy_x copy_y
      lappend copies $copy [expr {hypot($copy_x - $x, $copy_y - $y)}]
    }
  }
  if {[llength $copies]} {
    set net [lindex [lsort -real -stride 2 -index 1 $copies] 0]
  } elseif {[llength $pins] + ([llength [sinks $net]] >= $cts_cluster_size) <= $cts_cluster_size} {
    set copy [new_net late_fanout_net_$::fanout_buffers]
    set buffer [add_cell late_fanout_buffer_$::fanout_buffers sg13g2_buf_2 [list A $net X $copy]]
    incr ::fanout_buffers
    # A full net hands one load to the new buffer, a scan input where it has one, since the
    # shift path has time to spare.
    if {[llength [sinks $net]] > $cts_cluster_size} {
      set loads [lmap iterm [sinks $net] {
        expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]}}]
      if {![llength $loads]} {
        # Otherwise the load with the most setup slack in the base goes, the farthest of equals:
        # in trial late-10 the farthest load of the boundary unit's shift select was a loop mux,
        # and the new buffer ahead of it (0.54 ns) sat on the worst path.
        lassign [center [[driver_of $net] getInst]] x y
        set ranked {}
        foreach iterm [sinks $net] {
          # Another fanout buffer of the stage is never handed on, which would chain them: in
          # trial late-6 the boundary unit's shift select reached the cone through three, 1.0 ns.
          if {[$iterm getInst] eq $buffer || [lsearch -exact $::added [$iterm getInst]] >= 0} {
            continue
          }
          lassign [center [$iterm getInst]] load_x load_y
          lappend ranked [list $iterm [base_slack $iterm] [expr {hypot($load_x - $x, $load_y - $y)}]]
        }
        set ranked [lsort -real -decreasing -index 2 $ranked]
        set loads [lindex [lsort -real -decreasing -index 1 $ranked] 0 0]
      }
      move_pin [lindex $loads 0] $copy
    }
    set net $copy
  } elseif {[llength $pins] > 1} {
    # Too many for one new buffer beside the loads the net hands it: two groups, each fed alone
    set half [expr {[llength $pins] / 2}]
    feed $net [lrange $pins 0 [expr {$half - 1}]]
    feed $net [lrange $pins $half end]
    return
  } else {
    error "late_change: [$net getName] has no room for [llength $pins] more loads"
  }
  touch $net
  foreach pin $pins {
    $pin connect $net
  }
}

# A cell whose inputs come from existing nets is added with those pins open, and they are fed
# once every cell is in, a net at a time.
set pending_feeds [dict create]
proc add_fed {name master connections feeds} {
  global pending_feeds
  set inst [add_cell $name $master $connections]
  foreach {pin net} $feeds {
    dict lappend pending_feeds [$net getName] [list $net [$inst findITerm $pin]]
  }
  return $inst
}

# BASE SLACK
# Setup slack of the base's loads on register outputs and their buffer trees in the edited
# units, on the placement's estimate before any edit, for the fanout feed's choice of a load to
# hand on. A load that the table misses counts as the worst.
estimate_parasitics -placement
set base_slacks [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst] || ![regexp {^(core\.(boundary|internal_0|sequencer)|config_sync)\.} [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  foreach net [buffer_tree [$output getNet]] {
    foreach iterm [sinks $net] {
      set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set slack [get_property [get_pins $key] slack_max]
      dict set base_slacks $key [expr {[string is double -strict $slack] ? min($slack, 1e6) : 1e6}]
    }
  }
}
proc base_slack {iterm} {
  set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  return [expr {[dict exists $::base_slacks $key] ? [dict get $::base_slacks $key] : -1e6}]
}
elapsed "base slack of [dict size $base_slacks] register loads"

set base_instances [llength [$block getInsts]]
set fill [llength [lmap inst [$block getInsts] {expr {[string match sg13g2_fill* [master_name $inst]] ? 1 : [continue]}}]]
if {$fill} {
  remove_fillers
  set base_instances [expr {$base_instances - $fill}]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

if {$route} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

# ROUND ENABLE
# The flop loads round_enable_pending at a block's first read, like the configuration registers,
# and takes their reset and scan enable.
set round_enable [new_net core.boundary.round_enable]
set round_next [new_net core.sequencer.round_enable_next]
set round_flop [add_fed core.sequencer.round_enable sg13g2_sdfrbpq_1 \
  [list CLK $leaf D $round_next Q $round_enable SCD $scan_source] \
  [list RESET_B [[$predecessor findITerm RESET_B] getNet] SCE [[$predecessor findITerm SCE] getNet]]]
move_pin $successor_scan $round_enable

lassign [center [[driver_of $leaf] getInst]] leaf_x leaf_y
set distances {}
foreach mux $load_muxes {
  lassign [center $mux] x y
  lappend distances $mux [expr {hypot($x - $leaf_x, $y - $leaf_y)}]
}
set load_mux [lindex [lsort -real -stride 2 -index 1 $distances] 0]
add_fed core.sequencer.round_enable_load sg13g2_mux2_1 \
  [list A0 $round_enable X $round_next] \
  [list A1 $pending S [[$load_mux findITerm S] getNet]]

# Status bit round_active reports the flop, and the gate that held it at 0 goes.
foreach iterm $status_loads {
  move_pin $iterm $round_enable
}
foreach net [lreverse [buffer_tree $status]] {
  remove_cell [[driver_of $net] getInst]
  odb::dbNet_destroy $net
}

# INTERNAL UNIT
# T bits come from the operand nets ahead of the buffers, hold cells and inverters of their
# branch: in some runs the branch into the rotation's old-value register carries hold cells,
# which the rounding must not inherit (run t1's tree: 0.72 ns on operand[3]). A bit so found
# inverted gets an inverter of its own.
proc operand_bit {bit} {
  set net [find_net core.internal_0.operand\[$bit\]]
  set inverted 0
  while {![llength [$net getBTerms]]} {
    set inst [[driver_of $net] getInst]
    if {[string match sg13g2_inv_* [master_name $inst]]} {
      set inverted [expr {!$inverted}]
    } elseif {![is_buffer $inst]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  if {!$inverted} {
    return $net
  }
  set copy [new_net core.internal_0.operand_early\[$bit\]]
  add_fed core.internal_0.operand_inverter\[$bit\] sg13g2_inv_1 [list Y $copy] [list A $net]
  return $copy
}

# The carry-in is c = NAND(round_enable, forget_enable, T[k-1]). T[k-1] is picked from the
# lane's operand by the shift select of control copy 0 (real) or 3 (imag), whose third bit is
# the unit's forget_enable. With P the compressed sum's bit 0, bit 0 becomes P ^ c and the
# carry into bit 1 P & c. The carry takes one AO gate after the picked bit, since the term
# loop ends through it, and round_enable and forget_enable, both early, are joined first.
set prefix core.internal_0.real_adder
set round_bit [new_net $prefix.round_bit]
set round_forget [new_net $prefix.round_forget]
set carry_in [new_net $prefix.carry_in]
set compress_inverse [new_net $prefix.compress_sum_0_inverse]
set carry [new_net $prefix.carry_1]
add_fed $prefix.round_mux sg13g2_mux4_1 [list X $round_bit] [list \
  A0 [operand_bit 3] A1 [operand_bit 4] A2 [operand_bit 5] A3 [operand_bit 7] \
  S0 [register_output core.internal_0.control_copy\[0\].control_register.q\[0\]] \
  S1 [register_output core.internal_0.control_copy\[0\].control_register.q\[1\]]]
add_fed $prefix.round_and sg13g2_and2_1 [list A $round_enable X $round_forget] \
  [list B [register_output core.internal_0.control_copy\[0\].control_register.q\[2\]]]
add_cell $prefix.carry_nand sg13g2_nand2_1 [list A $round_forget B $round_bit Y $carry_in]
move_pin [$real_inverter findITerm Y] $compress_inverse
add_cell $prefix.sum_xor sg13g2_xor2_1 [list A $real_compress B $carry_in X $real_sum]
add_cell $prefix.carry_aoi sg13g2_a21oi_1 [list A1 $round_forget A2 $round_bit B1 $compress_inverse Y $carry]
if {[llength $real_carry_inverse]} {
  set carry_inverse [new_net $prefix.carry_1_inverse]
  add_cell $prefix.carry_ao sg13g2_a21o_1 [list A1 $round_forget A2 $round_bit B1 $compress_inverse X $carry_inverse]
}
foreach iterm $real_carry {
  move_pin $iterm $carry
}
foreach iterm $real_carry_inverse {
  move_pin $iterm $carry_inverse
}

# The imag adder's exclusive or gives P inverted.
set prefix core.internal_0.imag_adder
set round_bit [new_net $prefix.round_bit]
set round_forget [new_net $prefix.round_forget]
set round_term [new_net $prefix.round_term]
set compress_inverse [new_net $prefix.compress_sum_0_inverse]
set carry_inverse [new_net $prefix.carry_1_inverse]
add_fed $prefix.round_mux sg13g2_mux4_1 [list X $round_bit] [list \
  A0 [operand_bit 27] A1 [operand_bit 28] A2 [operand_bit 29] A3 [operand_bit 31] \
  S0 [register_output core.internal_0.control_copy\[3\].control_register.q\[0\]] \
  S1 [register_output core.internal_0.control_copy\[3\].control_register.q\[1\]]]
add_fed $prefix.round_and sg13g2_and2_1 [list A $round_enable X $round_forget] \
  [list B [register_output core.internal_0.control_copy\[3\].control_register.q\[2\]]]
add_cell $prefix.term_and sg13g2_and2_1 [list A $round_forget B $round_bit X $round_term]
move_pin [output_pin $imag_xnor] $compress_inverse
add_cell $prefix.sum_xor sg13g2_xor2_1 [list A $compress_inverse B $round_term X $imag_sum]
add_cell $prefix.carry_ao sg13g2_a21o_1 [list A1 $round_forget A2 $round_bit B1 $compress_inverse X $carry_inverse]
foreach iterm $imag_carry_inverse {
  move_pin $iterm $carry_inverse
}

# BOUNDARY UNIT
# Each sum bit's last base gate moves to a net of its own, and the bit's XOR with its flip term
# takes that gate's net and every load on it, buffers and inverters of the diagonal sum among
# them. An inverted bit stays inverted: !sum ^ flip is !(sum ^ flip).
set prefix core.boundary.diagonal_round
set diagonal_nets {}
set base_sums {}
set flip_nets {}
for {set bit 0} {$bit < 26} {incr bit} {
  set driver [lindex $diagonal_drivers $bit]
  lappend diagonal_nets [$driver getNet]
  set base_sum [new_net $prefix.base_sum_$bit]
  move_pin $driver $base_sum
  lappend base_sums $base_sum
  lappend flip_nets [new_net $prefix.flip_$bit]
}

# The flip terms, cell for cell from the correction's synthesis: its inner nets are new, its
# register outputs are fed as other new loads are.
set stream [open [setting LATE_ROUNDING $flow_dir/late_rounding.tcl]]
set cone_lines [split [read $stream] \n]
close $stream
# Synthesis's buffers are left out, their loads joined to their inputs, since the sizing below
# buffers the new cells for their placed loads.
set cone_alias [dict create]
foreach line $cone_lines {
  if {[llength $line] == 4 && [string match sg13g2_buf_* [lindex $line 2]]} {
    set pins [lindex $line 3]
    if {[llength $pins] == 4 && [lindex $pins 0] eq "A" && [lindex $pins 2] eq "X"
        && [string match n:* [lindex $pins 3]]} {
      dict set cone_alias [lindex $pins 3] [lindex $pins 1]
    }
  }
}
proc cone_token {token} {
  while {[dict exists $::cone_alias $token]} {
    set token [dict get $::cone_alias $token]
  }
  return $token
}
set cone_nets [dict create]
set cone_cells 0
set cone_buffers_left 0
foreach line $cone_lines {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  if {[llength $line] != 4 || [lindex $line 0] ne "cell" || ![regexp {^_0*([0-9]+)_$} [lindex $line 1] -> number]} {
    error "late_change: unexpected line in the rounding correction: $line"
  }
  lassign $line - - master pins
  if {[string match sg13g2_buf_* $master] && [dict exists $cone_alias [lindex $pins 3]]} {
    incr cone_buffers_left
    continue
  }
  set connections {}
  set feeds {}
  foreach {pin net} $pins {
    set net [cone_token $net]
    if {[regexp {^n:([0-9]+)$} $net -> index]} {
      if {![dict exists $cone_nets $index]} {
        dict set cone_nets $index [new_net $prefix.net_$index]
      }
      lappend connections $pin [dict get $cone_nets $index]
    } elseif {[regexp {^out:([0-9]+)$} $net -> bit] && $bit < 26} {
      lappend connections $pin [lindex $flip_nets $bit]
    } elseif {$net eq "round_enable"} {
      lappend connections $pin $round_enable
    } elseif {[regexp {^reg:(.+)$} $net -> register]} {
      lappend feeds $pin [register_output $register]
    } else {
      error "late_change: unexpected net $net in the rounding correction"
    }
  }
  add_fed $prefix.gate_$number $master $connections $feeds
  incr cone_cells
}
foreach net $flip_nets {
  only "driver of [$net getName] in the rounding correction" [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
}
if {$cone_cells < 100} {
  error "late_change: the rounding correction has $cone_cells cells"
}
# Each XOR drives the bit's loads through a buffer of its own, which the sizing below can size
# up without touching a base cell's pin: in trial late-7 the unit XOR drove 0.09 pF of the
# sum's wire itself (1.0 ns).
for {set bit 0} {$bit < 26} {incr bit} {
  set rounded [new_net $prefix.rounded_$bit]
  add_cell $prefix.round_xor_$bit sg13g2_xor2_1 [list A [lindex $base_sums $bit] \
    B [lindex $flip_nets $bit] X $rounded]
  add_cell $prefix.round_buffer_$bit sg13g2_buf_4 [list A $rounded X [lindex $diagonal_nets $bit]]
}
elapsed "boundary unit: $cone_cells cells of the rounding correction copied, $cone_buffers_left of its buffers left out, 26 XORs with their buffers on the diagonal sum"

# ROUND ENABLE TRUNK
# The loop adders lie up to a millimetre from the sequencer, so a buffer beside the flop drives
# their wire and the flop keeps only its neighbours.
set trunk [new_net core.sequencer.round_enable_trunk]
set round_buffer [add_cell core.sequencer.round_enable_buffer sg13g2_buf_8 [list A $round_enable X $trunk]]
foreach iterm [sinks $round_enable] {
  if {[string match core.internal_0.* [[$iterm getInst] getName]] || [string match core.boundary.* [[$iterm getInst] getName]]} {
    move_pin $iterm $trunk
  }
}

# Existing nets
dict for {name entries} $pending_feeds {
  feed [lindex $entries 0 0] [lmap entry $entries {lindex $entry 1}]
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      error "late_change: [$inst getName] has pin [[$iterm getMTerm] getName] open"
    }
  }
}
global_connect
elapsed "[llength $added] cells added, $removed removed"

# PLACEMENT
# The flop sits among the sinks of its leaf. Every other new cell goes to the weighted centre
# of the pins it connects to, each net counting 1/(pins - 1), and is moved there again as its
# new neighbours settle. Detailed placement then legalizes the new cells with every other
# cell held.
set position [dict create]
lassign [mean [lmap iterm [sinks $leaf] {expr {$iterm eq [$round_flop findITerm CLK] ? [continue] : [center [$iterm getInst]]}}]] x y
dict set position [$round_flop getName] [list $x $y]
dict set position [$round_buffer getName] [list $x $y]
for {set pass 0} {$pass < 80} {incr pass} {
  foreach inst $added {
    if {$inst eq $round_flop || $inst eq $round_buffer} {
      continue
    }
    # Each sum bit's buffer sits beside its XOR, so that the buffer, which the sizing can size,
    # drives the wire to the bit's loads: in trial late-10 the unit XOR drove 0.06 pF of wire
    # to its buffer (0.84 ns).
    if {[regexp {\.round_buffer_([0-9]+)$} [$inst getName] -> bit]} {
      if {[dict exists $position $prefix.round_xor_$bit]} {
        dict set position [$inst getName] [dict get $position $prefix.round_xor_$bit]
      }
      continue
    }
    set total 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set others [lmap other [$net getITerms] {expr {$other eq $iterm ? [continue] : $other}}]
      foreach other $others {
        set neighbour [$other getInst]
        if {[dict exists $position [$neighbour getName]]} {
          lassign [dict get $position [$neighbour getName]] x y
        } elseif {[dict exists $before [$neighbour getName]]} {
          lassign [center $neighbour] x y
        } else {
          continue
        }
        set weight [expr {1.0 / [llength $others]}]
        set total [expr {$total + $weight}]
        set sum_x [expr {$sum_x + $weight * $x}]
        set sum_y [expr {$sum_y + $weight * $y}]
      }
    }
    if {$total > 0} {
      dict set position [$inst getName] [list [expr {$sum_x / $total}] [expr {$sum_y / $total}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $position [$inst getName]]} {
    error "late_change: [$inst getName] has no placed neighbour"
  }
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

set new [dict create]
foreach inst $added {
  dict set new [$inst getName] 1
}
proc legalize_new {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  # The legalizer spreads a cluster of new cells to the free sites around it with no regard to
  # their nets; the detailed placement optimizer then swaps and shifts the new cells among
  # themselves and the free sites to shorten their wires, with every other cell still held.
  improve_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_new

# SIZING
# The rounding correction comes from synthesis in unit-size cells, and the XORs drive the
# diagonal sum's placed loads. The new cells are sized and their nets buffered here on the
# placement's estimate, with every base cell, and every net that no new cell touches, kept as
# it is.
# Wires among the held cells route longer than the estimate's Steiner trees: in trial late-7
# the correction's nand4 at fanout 8 read 0.056 pF estimated and 0.122 pF extracted, and the
# stage's -0.013 ns by its estimate (taken before its last legalization) came out -1.639 ns.
# The sizing therefore repairs to a setup margin of LATE_SETUP_MARGIN, and each pass repairs on
# an estimate of the legal places of the pass before, so the last legalization's moves are
# repaired too. (Twice the wire RC instead made 5,488 base endpoints fail by the estimate, to
# -3.7 ns, in trial late-9.)
set setup_margin [setting LATE_SETUP_MARGIN 0.3]
set sizing_passes [setting LATE_SIZING_PASSES 2]
set stage_cells [llength $added]
set sizing_cells 0
set chained_total 0
# One sizing pass on the parasitics that the caller has estimated: the new cells are sized and
# their new nets buffered to the setup margin given, then legalized.
proc sizing_pass {pass setup_margin} {
  global block new added before prefix reports repair_dont_use stage_cells sizing_cells chained_total
  global rounding_slack_unsized
  set kept_instances {}
  foreach inst [$block getInsts] {
    if {![dict exists $new [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept_instances $inst
    }
  }
  # The repair may buffer only nets whose every load is a new cell: a base cell's pin is held,
  # and the resizer stops on a net whose loads it cannot move (trial late-8: RSZ-3006 on
  # round_enable_pending, whose other loads are base scan inputs). New drivers of base nets
  # are still sized. Its moves are sizing and buffering: a pin swap or a clone on a new cell
  # that reads a held net would move that pin (trial late-9: ODB-0372 on an XOR's input).
  set new_nets [dict create]
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
      }
      set all_new 1
      foreach other [sinks $net] {
        if {![dict exists $new [[$other getInst] getName]]} {
          set all_new 0
          break
        }
      }
      if {$all_new} {
        dict set new_nets [$net getName] 1
      }
    }
  }
  set kept_nets {}
  foreach net [$block getNets] {
    if {![dict exists $new_nets [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend kept_nets $net
    }
  }
  if {$pass eq 1} {
    report_checks -through [get_pins $prefix.*/*] -path_delay max -digits 3 > $reports/late_rounding_unsized.rpt
    set rounding_slack_unsized [worst_slack -max -corner slow]
  }
  set_dont_use $repair_dont_use
  repair_design
  repair_timing -setup -setup_margin $setup_margin -sequence sizeup,buffer
  # Chains of the repair's own rebuffer cells go, as in the flow's stages, but only among the
  # cells that the repair added here: the base's cells stay.
  set chained {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match rebuffer* [$inst getName]]} {
      continue
    }
    foreach iterm [concat [[[$inst findITerm A] getNet] getITerms] [[[$inst findITerm X] getNet] getITerms]] {
      set other [$iterm getInst]
      if {$other ne $inst && ![dict exists $before [$other getName]] && [string match rebuffer* [$other getName]]} {
        lappend chained [$inst getName]
        break
      }
    }
  }
  puts "late_change: sizing pass $pass: [llength $chained] chained rebuffer cells of the repair removed"
  incr chained_total [llength $chained]
  if {[llength $chained]} {
    remove_buffers {*}$chained
    repair_design
  }
  repair_timing -setup -setup_margin $setup_margin -sequence sizeup
  foreach inst $kept_instances {
    $inst setDoNotTouch 0
  }
  foreach net $kept_nets {
    $net setDoNotTouch 0
  }
  # The repair may also have removed a cell of its own or of the stage's: the new cells are
  # counted again from the database, as every cell that the base did not have.
  set added {}
  set new [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
      dict set new [$inst getName] 1
    }
  }
  set sizing_cells [expr {[llength $added] - $stage_cells}]
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  legalize_new
}
for {set pass 1} {$pass <= $sizing_passes} {incr pass} {
  estimate_parasitics -placement
  sizing_pass $pass $setup_margin
  estimate_parasitics -placement
  puts "late_change: sizing pass $pass: worst slack [format %.3f [worst_slack -max -corner slow]] ns on the estimate after legalization"
}
report_checks -through [get_pins $prefix.*/*] -path_delay max -digits 3 > $reports/late_rounding_sized.rpt
elapsed "sizing: $sizing_cells cells added by repair in $sizing_passes passes ($chained_total chained ones removed), worst slack\
  [format %.3f [worst_slack -max -corner slow]] ns on the placement's estimate (before sizing [format %.3f $rounding_slack_unsized] ns)"

# SIZING ON THE GLOBAL ROUTE
# The changed nets are routed globally here, before their old wires are removed; the new cells
# are sized and their new nets buffered on that route's estimate to a setup margin of
# LATE_ROUTE_SETUP_MARGIN; the legalization that closes the pass lets the detailed placement
# optimizer move the new cells among themselves once more, and the nets that moved are routed
# globally again. Without this pass (f18's first late stage) 9 of the 546 nets that the stage
# names routed over twice their half perimeter, one two-pin net of the correction 508 um for
# 97 um (0.112 pF on a nand3b_1, 1.40 ns); the stage read -0.272 ns extracted, and the
# sizing-only ECO rounds stopped at -0.034 ns, since the kit has that gate and the o21ai_1
# ahead of it in one drive only. With it (f18's second late stage, e2) the route's estimate
# read +0.906 ns, so its repair found no violation and changed nothing, no net routed over 1.75
# times its half perimeter, and the stage read -0.116 ns extracted. On this database the
# global route's estimate is thus 1 ns more hopeful than the extraction, and the pass's repair
# is a guard only; what the pass gained there came from its route and its last legalization.
set route_margin [setting LATE_ROUTE_SETUP_MARGIN 0.15]
set route_slack_unsized ""
set route_slack_sized ""
if {$route} {
  global_route -end_incremental -congestion_report_file $reports/late_congestion_sizing.rpt
  estimate_parasitics -global_routing
  set route_slack_unsized [worst_slack -max -corner slow]
  report_checks -through [get_pins $prefix.*/*] -path_delay max -fields {capacitance fanout} -digits 3 \
    > $reports/late_rounding_route_unsized.rpt
  set cells_before_route [llength $added]
  global_route -start_incremental
  sizing_pass route $route_margin
  global_route -end_incremental -congestion_report_file $reports/late_congestion.rpt
  estimate_parasitics -global_routing
  set route_slack_sized [worst_slack -max -corner slow]
  report_checks -through [get_pins $prefix.*/*] -path_delay max -fields {capacitance fanout} -digits 3 \
    > $reports/late_rounding_route_sized.rpt
  elapsed "sizing on the global route: worst slack [format %.3f $route_slack_unsized] ns before,\
    [format %.3f $route_slack_sized] ns after, [expr {[llength $added] - $cells_before_route}] cells added"
}

set moved 0
dict for {name location} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $location} {
    incr moved
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
set displacement 0.0
foreach inst $added {
  if {![dict exists $position [$inst getName]]} {
    continue
  }
  lassign [dict get $position [$inst getName]] x y
  lassign [center $inst] placed_x placed_y
  set displacement [expr {max($displacement, hypot($placed_x - $x, $placed_y - $y) / $dbu)}]
}
set limit [expr {$base_instances / 100}]
if {[llength $added] + $moved > $limit} {
  error "late_change: [llength $added] cells added and $moved moved, over 1% of $base_instances"
}

# Every net that gained loads keeps to the fanout limit
dict for {name loads} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"
      && [llength [sinks $net]] > max($loads, $cts_cluster_size)} {
    error "late_change: $name has [llength [sinks $net]] loads"
  }
}
elapsed "placement, $moved cells moved, new cells up to [format %.1f $displacement] um from their targets"

# ROUTING
# Only the changed nets lose their wires, and the detailed route lays them again on the global
# route of the pass above.
set antenna_round 0
set violations 0
set antennas 0
if {$route} {
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set route_options [list -output_drc $reports/late_drc.rpt -verbose 1]
  if {$route_end_iteration > 0} {
    lappend route_options -droute_end_iter $route_end_iteration
  }
  detailed_route {*}$route_options
  elapsed "incremental route"

  # ANTENNAS
  while {[check_antennas -report_file $reports/late_antennas.rpt] && $antenna_round < $antenna_rounds} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route {*}$route_options
    incr antenna_round
    elapsed "antenna round $antenna_round"
  }
  source [file dirname [info script]]/antennas.tcl
  set gate_rounds 0
  while {[check_antennas -report_file $reports/late_antennas.rpt] && $gate_rounds < 2} {
    if {![protect_gates $reports/late_antennas.rpt $route_options]} {
      error "late_change: the antenna check fails but its report marks no gate pin VIOLATED"
    }
    incr gate_rounds
    elapsed "gate diode round $gate_rounds"
  }
  set violations [drt::detailed_route_num_drvs]
  set antennas [ant::antenna_violation_count]
}

# RESULT
set result [expr {($violations || $antennas) && !$route_allow_violations ? "late_failed" : "late"}]
write_db $flow_dir/$result.odb
write_verilog $flow_dir/$result.v
if {$result eq "late_failed"} {
  puts stderr "late_change: $violations routing and $antennas antenna violations left, see $reports/late_drc.rpt"
  exit 1
}

# TIMING
# The routed result is extracted as the ECO stage extracts it, each corner in a session of its
# own, and the ECO rounds follow only where setup, hold or capacitance need them. Without
# wires the placement's estimate stands in.
set kit_rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set corner_rc_factors {slow 1.12 fast 0.88}
if {$route} {
  dict for {corner factor} $corner_rc_factors {
    set spef $flow_dir/late_rc_$corner.spef
    set script $flow_dir/late_rc_$corner.tcl
    set stream [open $script w]
    puts $stream [join [list \
      "source [file normalize [file dirname [info script]]]/views.tcl" \
      read_views \
      "read_db $flow_dir/late.odb" \
      "define_process_corner -ext_model_index 0 X" \
      "extract_parasitics -ext_model_file $kit_rcx_rules" \
      "adjust_rc -cc_factor $factor -gndc_factor $factor" \
      "write_spef $spef"] \n]
    close $stream
    exec openroad -no_init -exit $script >@ stdout 2>@ stderr
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}
set setup_slow [worst_slack -max -corner slow]
set hold_slow [worst_slack -min -corner slow]
set hold_fast [worst_slack -min -corner fast]
set capacitance [sta::max_capacitance_violation_count]
set slew [sta::max_slew_violation_count]
set eco_needed [expr {$setup_slow < 0 || $hold_slow < 0 || $hold_fast < 0 || $capacitance || $slew}]
report_checks -from [get_pins core.sequencer.round_enable/CLK] -path_delay max \
  -fields {slew capacitance fanout} -digits 3 > $reports/late_round_enable.rpt
report_checks -through [get_pins core.sequencer.round_enable_load/X] -path_delay max -digits 3 \
  >> $reports/late_round_enable.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} > $reports/late_worst.rpt

set stream [open $reports/late_summary.txt w]
puts $stream "base_instances $base_instances"
puts $stream "cells_added [llength $added]"
puts $stream "cells_moved $moved"
puts $stream "cells_removed $removed"
puts $stream "fill_removed $fill"
puts $stream "fanout_buffers $fanout_buffers"
puts $stream "nets_changed [dict size $touched]"
puts $stream "nets_rerouted [expr {$route ? [dict size $touched] : 0}]"
puts $stream [format "displacement_um %.1f" $displacement]
if {$route} {
  puts $stream [format "route_estimate_unsized_ns %.3f" $route_slack_unsized]
  puts $stream [format "route_estimate_sized_ns %.3f" $route_slack_sized]
}
puts $stream "drc_violations $violations"
puts $stream "antenna_violations $antennas"
puts $stream "antenna_rounds $antenna_round"
puts $stream [format "setup_wns_slow_ns %.3f" $setup_slow]
puts $stream [format "setup_wns_fast_ns %.3f" [worst_slack -max -corner fast]]
puts $stream [format "hold_wns_slow_ns %.3f" $hold_slow]
puts $stream [format "hold_wns_fast_ns %.3f" $hold_fast]
puts $stream [format "round_enable_slack_ns %.3f" [get_property [get_pins core.sequencer.round_enable/CLK] slack_max]]
puts $stream "capacitance_violations $capacitance"
puts $stream "slew_violations $slew"
puts $stream "eco_needed $eco_needed"
close $stream
puts [read [open $reports/late_summary.txt]]
elapsed "done"
