source [file dirname [info script]]/settings.tcl
package require json
yosys -import

set design [json::json2dict [read [open $design_json]]]
set top [dict get $design top]
set slow_libs [dict get $corner_libs slow]
set cell_lib [lindex $slow_libs 0]
set reports $flow_dir/reports

# KIT CELLS AND MACROS
foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
set slang_args [list --top $top --keep-hierarchy --ignore-assertions --allow-use-before-declare]
if {[dict exists $design inc]} {
  foreach dir [dict get $design inc] {
    lappend slang_args -I $dir
  }
}
if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
  foreach define [dict get $design defines] {
    lappend slang_args -D $define
  }
}
read_slang {*}$slang_args {*}[dict get $design files]
hierarchy -check -top $top

# UNITS
# The units of the specification and the kit-cell wrappers stay apart until mapping is done,
# so that cells can be counted per unit and flops in a unit take the names of their own
# registers. Everything else is flattened into its unit, because mapping each of the many
# small arithmetic modules on its own costs ABC a run apiece.
foreach unit [concat $synth_units $synth_wrappers $synth_replicas] {
  setattr -mod -set keep_hierarchy 1 "$unit\$*"
}
flatten

# MEMORIES
# Arrays are mapped to flops before synth, one word per address, because memory_share in
# synth merges neighbouring words into one wide word and the flops then take its names.
yosys proc
memory_collect
memory_map

# GENERIC SYNTHESIS
synth -top $top -noabc

# REGISTER NAMES
# Each flop is tagged with the name of its register while it still drives that register's wire.
# opt_clean -purge leaves a net the alias that sorts first (term_write_place[4] for
# unit_stream[0].place_stage[4][4]), which the RTL may give to no register or to another one.
set flop_modules [lsort -unique [lmap line [split [string trim [tee -q -s result.string select -list t:*DFF*]] \n] {
  lindex [split $line /] 0
}]]
foreach module $flop_modules {
  set path ""
  if {[set at [string first "\$$top." $module]] >= 0} {
    set path [string range $module [expr {$at + [string length $top] + 2}] end].
  }
  set lines [split [tee -q -s result.string dump $module/t:*DFF* {%co1:+[Q]}] \n]
  set wires {}
  foreach line $lines {
    if {[regexp {^\s*wire (.*) \\(\S+)$} $line -> options wire]} {
      dict set wires $wire [dict merge {width 1 offset 0 upto 0} [string map {upto {upto 1} signed {signed 1}} $options]]
    }
  }
  foreach line $lines {
    regexp {^\s*cell \S+ (\S+)$} $line -> cell
    if {[regexp {^\s*connect \\Q \\(\S+)(?: \[(\d+)\])?$} $line -> wire bit]} {
      set name $wire
      if {$bit ne ""} {
        dict with wires $wire {
          append name \[[expr {$upto ? $offset + $width - 1 - $bit : $offset + $bit}]\]
        }
      }
      rtlil::set_attr -string $module $cell register $path$name
    }
  }
}
opt_clean -purge

# Mapping sees the net names of earlier runs, since ABC's result depends on them. The flops
# take their registers' names after mapping.
splitnets
yosys rename -wire -move-to-cell t:*DFF*

# MAPPING
set dont_use {}
foreach cell $synth_dont_use {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt

set constraints $flow_dir/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell $abc_driver"
puts $stream "set_load [expr {$abc_load_ff / 1000.0}]"
close $stream
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
set abc_args [list -liberty $cell_lib {*}$dont_use -constr $constraints]
if {$abc_script ne "builtin"} {
  lappend abc_args -script $abc_script
}
abc {*}$abc_args
setundef -zero
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# REPORTS BY UNIT
tee -q -o $reports/synth_stat.txt stat {*}$liberty_args -top $top
tee -q -o $reports/synth_stat.json stat -json {*}$liberty_args -top $top

# FLAT NETLIST
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
splitnets

# Flops take the names of the registers they hold. A net that already has such a name gives it
# up, since Verilog keeps instances and nets in one scope.
set renames {}
foreach line [split [tee -q -s result.string dump $top/a:register] \n] {
  regexp {^\s*attribute \\register "(.*)"$} $line -> register
  if {[regexp {^\s*cell \S+ \\?(\S+)$} $line -> cell] && $cell ne $register} {
    dict set renames $cell $register
  }
}
set nets {}
foreach line [split [string trim [tee -q -s result.string select -list $top/w:*]] \n] {
  dict set nets [string range $line [string length $top/] end] 1
}
set ports [lmap line [split [string trim [tee -q -s result.string select -list $top/x:*]] \n] {
  string range $line [string length $top/] end
}]
yosys cd $top
dict for {cell register} $renames {
  if {$register in $ports} {
    error "$cell holds the register $register, which is also a port"
  }
  if {[dict exists $nets $register]} {
    yosys rename $register $register\$q
  }
  yosys rename $cell $register
}
yosys cd ..

check -assert -mapped
tee -q -o $reports/synth_flat_stat.json stat -json {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $flow_dir/synth.v
