include = "signoff/rci_bank.limits.toml"
design = "designs/rci_bank.json"
patience = 2

# the level as the ECO step leaves it. The ECO step reads sign-off's
# extraction of the routed level (-D final=6_routed).
[vars]
final = "6_final"

[files]
synth = "build/rci_bank/1_synth.v"
odb = "build/rci_bank/$final.odb"
gds = "build/rci_bank/$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rci_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rci_bank.shift.sdc"]

# partition port budgets (doc/budgets.rst)
[[timing.port]]
name = ["req_init_heat*"]
modes = ["func"]
input_ns = [-0.2, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [-0.2, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.1, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_en", "scan_mode"]
modes = ["func"]
input_ns = [0.1, 5.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.1, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.2, 22.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout"

[[allow]]
what = "constant_output"
names = ["rsp_status[3]"]
reason = "ERROR (code 8) answers a reserved opcode, which the top returns without a bank, so a bank's status never sets bit 3"

# committed hand-off views. The LEF begins with a comment line, so it is
# held to the copy with that line that make handoff writes. Liberty is
# compared by its figures, against the level's own views.
[[rebuilt]]
committed = "views/rci_bank.lef"
built = "build/handoff/rci_bank.lef"

[[rebuilt]]
committed = "views/rci_bank_*.lib"
built = "build/rci_bank/abstract/rci_bank_*.lib"
