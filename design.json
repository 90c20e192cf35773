{
  "top": "rci_top",
  "files": [
    "rtl/rci_admission.v",
    "rtl/rci_admission_row.v",
    "rtl/rci_aging.v",
    "rtl/rci_bank.v",
    "rtl/rci_bank_bitmap_merge.v",
    "rtl/rci_bank_entry.v",
    "rtl/rci_bank_forward.v",
    "rtl/rci_bank_heat_merge.v",
    "rtl/rci_bank_request.v",
    "rtl/rci_bank_response.v",
    "rtl/rci_bank_table.v",
    "rtl/rci_bank_tag_merge.v",
    "rtl/rci_bank_update.v",
    "rtl/rci_clock_gate.v",
    "rtl/rci_completion_ingress.v",
    "rtl/rci_crossbar.v",
    "rtl/rci_crossbar_bank.v",
    "rtl/rci_fifo.v",
    "rtl/rci_host_ingress.v",
    "rtl/rci_mix_round.v",
    "rtl/rci_promotion.v",
    "rtl/rci_regs.v",
    "rtl/rci_reset_sync.v",
    "rtl/rci_response_merge.v",
    "rtl/rci_sram_1p.v",
    "rtl/rci_sram_2p.v",
    "rtl/rci_unmix_round.v",
    "rtl/rci_write_ingress.v",
    "rtl/rci_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rci_tb",
    "files": [
      "tb/rci_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=functional",
      "+test=review",
      "+test=ordering",
      "+test=reset",
      "+test=powerup +verilator+rand+reset+2 +verilator+seed+4",
      "+test=powerup +verilator+rand+reset+2 +verilator+seed+5",
      "+test=cases",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rci_ref.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "rci_bank"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rci_top/config.mk",
    "sdc": [
      "constraints/rci_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}