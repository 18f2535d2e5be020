yosys -import

set name $::env(MODULE)
set work $::env(WORK)
set depth $::env(DEPTH)

read_verilog -sv -lib $::env(KIT_MODELS)
read_rtlil $work/gold.il
read_rtlil $work/gate.il
delete t:\$scopeinfo

# P = 2 SIGNALS
# An input that only the new side has must be unread there. The freeze side is given the
# same input, so that the proof holds for every value of it.
set new_inputs {
  abf_cordic_rotate {angle_carry 16}
}
set tied_signals {
  abf {tracker.angle_carry 16'h0000 tracker.rotator.angle_carry 16'h0000}
}

if {[dict exists $new_inputs $name]} {
  foreach {port width} [dict get $new_inputs $name] {
    select -assert-count 1 gate/i:$port
    select -assert-none gold/w:$port
    select -assert-none gate/w:$port %co1 gate/c:* %i
    add -input $port $width gold
  }
}

# Signals that P = 1 ties off on the new side must be constant there
if {[dict exists $tied_signals $name]} {
  design -save loaded
  clk2fflogic gate
  yosys cd gate
  foreach {signal value} [dict get $tied_signals $name] {
    select -assert-count 1 w:$signal
    sat -ignore-unknown-cells -seq 1 -prove $signal $value -verify
  }
  yosys cd ..
  design -load loaded
}

# MATCHING
# Cells that are identical on both sides are merged, before clk2fflogic turns every flop into
# a loop that would keep them apart. An undefined value becomes a free one, the same on both
# sides only where they share the logic. Each side is optimized first, keeping its don't-care
# behaviour, and its flops are split into single bits, so that the bits that a narrower
# register keeps are merged with the frozen side's although the two registers differ in name
# or width.
opt -keepdc
simplemap t:$*ff*
equiv_make gold gate equiv
hierarchy -top equiv
opt_merge
setundef -anyseq

# Clock gates and flops become logic on one global clock, so that the enable of a clock
# gate takes part in the proof like any other signal.
clk2fflogic

# The SRAM macros have no model, so each must be one cell that both sides share, with its
# inputs proven equal. No other cell may be left without a model.
select -assert-none t:* t:\$* %d t:RM_IHPSG13_* %d
select -assert-none t:RM_IHPSG13_* n:*_gold n:*_gate %u %i

# PROOF
# Induction runs first, because equiv_simple alone took 20 minutes on the array row.
equiv_induct -ignore-unknown-cells -seq $depth
equiv_simple -ignore-unknown-cells -seq $depth
equiv_induct -ignore-unknown-cells -seq $depth
equiv_status
equiv_status -assert
