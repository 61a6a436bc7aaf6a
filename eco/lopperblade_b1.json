{
  "top": "lopperblade",
  "files": [
    "build/b1/src/rtl/clock_gate.sv",
    "build/b1/src/rtl/sync_2ff.sv",
    "build/b1/src/rtl/reset_sync.sv",
    "build/b1/src/rtl/sram_256x32.sv",
    "build/b1/src/rtl/sram_128x64.sv",
    "build/b1/src/rtl/sram_256x128.sv",
    "build/b1/src/rtl/sram_256x256.sv",
    "build/b1/src/rtl/delay_line.sv",
    "build/b1/src/rtl/booth_multiplier.sv",
    "build/b1/src/rtl/bit_swap.sv",
    "build/b1/src/rtl/delay_swap.sv",
    "build/b1/src/rtl/eighth_rotator.sv",
    "build/b1/src/rtl/twiddle_rom.sv",
    "build/b1/src/rtl/complex_multiplier.sv",
    "build/b1/src/rtl/twiddle_rotator.sv",
    "build/b1/src/rtl/complex_product.sv",
    "build/b1/src/rtl/fft_stage.sv",
    "build/b1/src/rtl/fft64.sv",
    "build/b1/src/rtl/peak_search.sv",
    "build/b1/src/rtl/subpixel_fit.sv",
    "build/b1/src/rtl/reference_queue.sv",
    "build/b1/src/rtl/registration.sv",
    "build/b1/src/rtl/ingest.sv",
    "build/b1/src/rtl/resampler.sv",
    "build/b1/src/rtl/readout_stage.sv",
    "build/b1/src/rtl/history.sv",
    "build/b1/src/rtl/lag_channel.sv",
    "build/b1/src/rtl/config_parser.sv",
    "build/b1/src/rtl/register_file.sv",
    "build/b1/src/rtl/run_control.sv",
    "build/b1/src/rtl/status_counters.sv",
    "build/b1/src/rtl/readout_sequencer.sv",
    "build/b1/src/rtl/packet_former.sv",
    "build/b1/src/rtl/pointer_clear.sv",
    "build/b1/src/rtl/result_fifo.sv",
    "build/b1/src/rtl/output_stream.sv",
    "build/b1/src/rtl/packet_unit.sv",
    "build/b1/src/rtl/reset_tree.sv",
    "build/b1/src/rtl/lopperblade.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9765625,
      "target_ns": 0.9765625
    },
    {
      "port": "clk_fabric",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lopperblade_tb",
    "files": [
      "build/b1/src/tb/models/fakeram7_128x64.sv",
      "build/b1/src/tb/models/fakeram7_256x256.sv",
      "build/b1/src/tb/models/fakeram7_256x32.sv",
      "build/b1/src/tb/models/fakeram_256x128.sv",
      "build/b1/src/tb/lopperblade_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_b1"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=readout +then=run_decision",
      "+test=refswap",
      "+test=backpressure +seed=1 +slow_fabric_ns=32",
      "+test=malformed",
      "+test=limits",
      "+test=reset_core +then=ref_reset",
      "+test=reset_fabric",
      "+test=reset_sweep",
      "+test=reset_sweep +fabric_ns=1.9",
      "+test=reset_random +source=readout +seed=2 +verilator+rand+reset+2",
      "+test=reset_random +source=workload +seed=3 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/b1/src/model/lopperblade_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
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
