yosys -import

set side $::env(SIDE)
set out $::env(OUT)

# WHOLE BLOCK
# The block is elaborated from its top, so that every instance of a changed module carries
# the parameters that the block gives it.
read_slang --top abf --keep-hierarchy --ignore-assertions --allow-use-before-declare \
  $::env(KIT_MODELS) {*}$::env(FILES)
hierarchy -check -top abf
design -save block

# INSTANCES OF THE CHANGED MODULES
set list [open $out/$side.instances w]
set instances {}
foreach name $::env(MODULES) {
  # The top is its own one instance
  if {$name eq "abf"} {
    set found {abf}
  } else {
    select -assert-min 1 "$name\$abf.*"
    set found [lsort [split [string trim [tee -q -s result.string select -list-mod "$name\$abf.*"]] \n]]
  }
  foreach instance $found {
    set path [expr {$instance eq "abf" ? "abf" : [string range $instance [string length "$name\$"] end]}]
    set work $out/[string map {[ _ ] _} $path]
    file mkdir $work
    puts $list "$name $path $work"
    lappend instances $instance $work
  }
}
close $list

# EACH INSTANCE FLATTENED
foreach {instance work} $instances {
  design -load block
  hierarchy -top $instance
  yosys proc
  flatten
  memory -nomap
  memory_map
  opt_clean
  yosys rename $instance $side
  select $side
  write_rtlil -selected $work/$side.il
  select -clear
}
