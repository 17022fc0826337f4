{
  "top": "baffin_doa",
  "files": [
    "rtl/baffin_pkg.sv",
    "rtl/common/buffer_memory.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/factor_memory.sv",
    "rtl/common/reset_synchronizer.sv",
    "rtl/tile/cordic_stage.sv",
    "rtl/tile/cordic_unit.sv",
    "rtl/tile/gain_compensation.sv",
    "rtl/tile/input_register.sv",
    "rtl/tile/operand_stage.sv",
    "rtl/tile/pipeline_delay.sv",
    "rtl/tile/prerotation_stage.sv",
    "rtl/tile/rot_tile.sv",
    "rtl/tile/tile_sequencer.sv",
    "rtl/tile/unit_clock.sv",
    "rtl/tile/write_back.sv",
    "rtl/top/baffin_doa.sv",
    "rtl/top/cell_scheduler.sv",
    "rtl/top/input_queue.sv",
    "rtl/top/readout_collector.sv",
    "rtl/top/result_port.sv",
    "rtl/top/snapshot_feed.sv",
    "rtl/top/snapshot_receiver.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "baffin_doa_tb",
    "files": [
      "tb/baffin_doa_port_checker.sv",
      "tb/baffin_doa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle +counter=1",
      "+test=spacing",
      "+test=readouts",
      "+test=cells",
      "+test=errors +seed=1 +counter=2",
      "+test=arithmetic",
      "+test=reset",
      "+test=reset +verilator+rand+reset+2 +seed=3",
      "+test=backpressure +seed=2 +counter=3",
      "+test=first_after_reset +counter=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/baffin_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "rot_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/baffin_doa/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_update",
    "claimed": 10.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
