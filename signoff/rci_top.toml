include = "signoff/rci_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rci_top/1_synth.v"
odb = "build/rci_top/6_final.odb"
gds = "build/rci_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rci_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rci_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "rci_bank"
lef = "build/rci_bank/abstract/rci_bank.lef"
gds = "build/rci_bank/6_final.gds"
lib = { slow = "build/rci_bank/abstract/rci_bank_slow.lib", typical = "build/rci_bank/abstract/rci_bank_typ.lib", fast = "build/rci_bank/abstract/rci_bank_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asserted asynchronously and released through the two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout"

[[allow]]
what = "latch"
names = ["scan_lockup_in_*"]
reason = "lockup latches where each scan chain enters a bank, so the bank's first flip-flop holds against the top segment's last"
