{
  "top": "dunnart_cre",
  "files": [
    "rtl/cre_pkg.sv",
    "rtl/cre_age_matrix.sv",
    "rtl/cre_chi_link.sv",
    "rtl/cre_chi_port.sv",
    "rtl/cre_chi_rx_credit.sv",
    "rtl/cre_chi_tx_credit.sv",
    "rtl/cre_clock_gate.sv",
    "rtl/cre_clock_mux.sv",
    "rtl/cre_crc32.sv",
    "rtl/cre_decoder.sv",
    "rtl/cre_drain.sv",
    "rtl/cre_ingest.sv",
    "rtl/cre_occ.sv",
    "rtl/cre_reconstructor.sv",
    "rtl/cre_regs.sv",
    "rtl/cre_reset_sync.sv",
    "rtl/cre_scoreboard.sv",
    "rtl/cre_shadow.sv",
    "rtl/cre_sram_1p_256x64.sv",
    "rtl/cre_sram_1p_64x256.sv",
    "rtl/cre_sram_2p_32x46.sv",
    "rtl/cre_sram_2p_64x64.sv",
    "rtl/cre_sync.sv",
    "rtl/cre_wdb.sv",
    "rtl/dunnart_cre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mesh_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "trace_clk",
      "period_ns": 1.4286,
      "target_ns": 1.4286
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "mesh_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trace_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dunnart_cre_tb",
    "files": [
      "sim/fakeregfile_64x64.v",
      "sim/fakeregfile_32x46.v",
      "sim/fakeram7_64x256.v",
      "sim/fakeram_256x64.v",
      "tb/cre_tb_pkg.sv",
      "tb/cre_tb_mesh.sv",
      "tb/dunnart_cre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=race",
      "+test=writes",
      "+test=retry",
      "+test=errors",
      "+test=snoops",
      "+test=disarm",
      "+test=regs",
      "+test=reset_mesh",
      "+test=reset_trace",
      "+test=reset_apb_all"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cre_ref.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dunnart_cre_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
