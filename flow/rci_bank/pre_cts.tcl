# The SRAM clock pins leave the clock net before the tree is built, so that
# the tree balances the flip-flops alone. cts.tcl hangs them on a branch of
# their own from the root.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set count 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  $iterm disconnect
  puts "sram clock: [$inst getName]/[[$iterm getMTerm] getName] taken off the clock net"
  incr count
}
if {$count != $::env(RCI_SRAM_CLOCK_PINS)} {
  error "sram clock: $count SRAM clock pins on the clock net, expected $::env(RCI_SRAM_CLOCK_PINS)"
}
