{
  "top": "ipc",
  "files": [
    "build/ipc_16k/src/rtl/ipc_pkg.sv",
    "build/ipc_16k/src/rtl/ipc_clock_gate.sv",
    "build/ipc_16k/src/rtl/ipc_sync.sv",
    "build/ipc_16k/src/rtl/ipc_reset_sync.sv",
    "build/ipc_16k/src/rtl/ipc_sram_256x64.sv",
    "build/ipc_16k/src/rtl/ipc_sram_256x32.sv",
    "build/ipc_16k/src/rtl/ipc_sram_128x64.sv",
    "build/ipc_16k/src/rtl/ipc_tap.sv",
    "build/ipc_16k/src/rtl/ipc_mbist.sv",
    "build/ipc_16k/src/rtl/ipc_apb_regs.sv",
    "build/ipc_16k/src/rtl/ipc_intake.sv",
    "build/ipc_16k/src/rtl/ipc_queue_writer.sv",
    "build/ipc_16k/src/rtl/ipc_mem_port.sv",
    "build/ipc_16k/src/rtl/ipc_match.sv",
    "build/ipc_16k/src/rtl/ipc_thread_rings.sv",
    "build/ipc_16k/src/rtl/ipc_ring_array.sv",
    "build/ipc_16k/src/rtl/ipc_tm_port.sv",
    "build/ipc_16k/src/rtl/ipc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ipc_tb",
    "files": [
      "build/ipc_16k/src/tb/ipc_sram_fault_pkg.sv",
      "build/ipc_16k/src/tb/ipc_tb_pkg.sv",
      "build/ipc_16k/src/tb/ipc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=ring",
      "+test=miss",
      "+test=escalate",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_tap",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/ipc_16k/src/tb/ipc_tb_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ipc_16k/ipc_16k_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_notify_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
