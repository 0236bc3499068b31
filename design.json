{
  "top": "lemgo_daq",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/delay_line.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_ctrl.sv",
    "rtl/ts_counter.sv",
    "rtl/chan_asm.sv",
    "rtl/buf_mgr.sv",
    "rtl/sram_bank.sv",
    "rtl/packetizer.sv",
    "rtl/out_port.sv",
    "rtl/spi_regs.sv",
    "rtl/dp_ctrl.sv",
    "rtl/jtag_tap.sv",
    "rtl/pad_ring.sv",
    "rtl/lemgo_daq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "lane_clk",
      "period_ns": 25,
      "target_ns": 25
    },
    {
      "port": "tck",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lemgo_daq_tb",
    "files": [
      "tb/lemgo_daq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=eye +corner=fast +seed=2",
      "+test=eye +corner=slow +seed=11",
      "+test=late +corner=slow +cell_ps=625 +clean_lanes=aaaa +seed=12",
      "+test=drift +corner=slow +end_c=-29 +seed=3",
      "+test=modes +seed=4",
      "+test=overflow +seed=5",
      "+test=ready +seed=6",
      "+test=resets +seed=7",
      "+test=flush +seed=8",
      "+test=spi +seed=9",
      "+test=tap +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lemgo_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
