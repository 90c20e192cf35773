include = "signoff/rci_top.limits.toml"
design = "design.json"
patience = 4

# the level as the ECO step leaves it. The ECO step reads sign-off's
# extraction of the routed level (-D final=6_routed).
[vars]
final = "6_final"

[files]
synth = "build/rci_top/1_synth.v"
odb = "build/rci_top/$final.odb"
gds = "build/rci_top/$final.gds"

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
hold = { scan_en = 0, scan_mode = 0, "u_bank0/scan_in[0]" = 0, "u_bank0/scan_in[1]" = 0, "u_bank1/scan_in[0]" = 0, "u_bank1/scan_in[1]" = 0, "u_bank2/scan_in[0]" = 0, "u_bank2/scan_in[1]" = 0, "u_bank3/scan_in[0]" = 0, "u_bank3/scan_in[1]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout, and each bank's scan inputs are rewired through a lockup latch, so they are held with scan_en"

[[allow]]
what = "latch"
names = ["scan_lockup_in_*"]
reason = "lockup latches where each scan chain enters a bank, so the bank's first flip-flop holds against the top segment's last"

[[allow]]
what = "constant_output"
names = ["prom_cmd_data[62]", "prom_cmd_data[63]"]
reason = "reserved bits of a promotion command, driven 0 as the interface specification states"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
  "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]",
  "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]",
  "ahb_hwdata[30]", "ahb_hwdata[31]", "host_cmd_data[0]", "host_cmd_data[1]", "host_cmd_data[2]",
  "host_cmd_data[3]", "host_cmd_data[61]", "host_cmd_data[62]", "host_cmd_data[63]",
  "prom_cpl_data[10]", "prom_cpl_data[11]", "prom_cpl_data[12]", "prom_cpl_data[13]",
  "prom_cpl_data[14]", "prom_cpl_data[15]", "wr_evt_data[0]", "wr_evt_data[1]",
  "wr_evt_data[2]", "wr_evt_data[3]", "wr_evt_data[63]"]
reason = "reserved fields, LBA bits below the 64 KiB sub-block, register bits above the widest register (16), and htrans[0], since NONSEQ and SEQ are served alike"

[[crossing]]
scheme = "static"
from = ["u_bank*.rsp_status[3]"]
to = ["u_crossbar.g_bank[*].u_port.ret_status[3]"]
reason = "each bank ties rsp_status[3] low, and its timing view gives the pin as the constant 0"

# committed hand-off views. The LEF begins with a comment line, so it is
# held to the copy with that line that make handoff writes. Liberty is
# compared by its figures, against the level's own views.
[[rebuilt]]
committed = "views/rci_top.lef"
built = "build/handoff/rci_top.lef"

[[rebuilt]]
committed = "views/rci_top_*.lib"
built = "build/rci_top/abstract/rci_top_*.lib"
