# The clock pins of the banks and of the count-min SRAMs leave the clock net
# before the tree is built, so that the tree balances the top's flip-flops
# alone. cts.tcl hangs each of them on a tap of its own.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set count 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  $iterm disconnect
  puts "macro clock: [$inst getName]/[[$iterm getMTerm] getName] taken off the clock net"
  incr count
}
if {$count != $::env(RCI_MACRO_CLOCK_PINS)} {
  error "macro clock: $count macro clock pins on the clock net, expected $::env(RCI_MACRO_CLOCK_PINS)"
}
