{
  "top": "osier_apg",
  "files": [
    "rtl/apg_pkg.sv",
    "rtl/apg_sync.sv",
    "rtl/apg_reset_sync.sv",
    "rtl/apg_clock_gate.sv",
    "rtl/apg_sram_1p256x64.sv",
    "rtl/apg_sram_1p256x32.sv",
    "rtl/apg_sram_2p256x32.sv",
    "rtl/apg_clock_control.sv",
    "rtl/apg_config.sv",
    "rtl/apg_sequencer.sv",
    "rtl/apg_addr_alu.sv",
    "rtl/apg_scramble.sv",
    "rtl/apg_background.sv",
    "rtl/apg_expect.sv",
    "rtl/apg_link.sv",
    "rtl/apg_refresh_timer.sv",
    "rtl/apg_ring_node.sv",
    "rtl/osier_apg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pg",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_ref",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_pg_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ref_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "osier_apg_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": []
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/osier_apg_func.sdc"
    ]
  },
  "goal": null,
  "lineage": null
}
