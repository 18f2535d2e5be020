# A clone of the imag adder's bit-0 gate that takes one of its loads, as timing repair makes them
set block [ord::get_db_block]
set net [$block findNet {core.internal_0.imag_adder.sum\[0\]}]
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
  }
}
set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone]
$clone setLocation {*}[$gate getLocation]
$clone setPlacementStatus PLACED
set clone_net [odb::dbNet_create $block [$net getName]_clone]
foreach iterm [$gate getITerms] {
  if {[$iterm isInputSignal]} {
    [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  } elseif {[$iterm isOutputSignal]} {
    [$clone findITerm [[$iterm getMTerm] getName]] connect $clone_net
  }
}
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $clone_net
    break
  }
}
