{
  "top": "lopperblade",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/delay_line.sv",
    "rtl/booth_multiplier.sv",
    "rtl/bit_swap.sv",
    "rtl/delay_swap.sv",
    "rtl/eighth_rotator.sv",
    "rtl/twiddle_rom.sv",
    "rtl/complex_multiplier.sv",
    "rtl/twiddle_rotator.sv",
    "rtl/complex_product.sv",
    "rtl/fft_stage.sv",
    "rtl/fft64.sv",
    "rtl/peak_search.sv",
    "rtl/subpixel_fit.sv",
    "rtl/reference_queue.sv",
    "rtl/registration.sv",
    "rtl/ingest.sv",
    "rtl/resampler.sv",
    "rtl/readout_stage.sv",
    "rtl/history.sv",
    "rtl/lag_channel.sv",
    "rtl/config_parser.sv",
    "rtl/register_file.sv",
    "rtl/run_control.sv",
    "rtl/status_counters.sv",
    "rtl/readout_sequencer.sv",
    "rtl/packet_former.sv",
    "rtl/pointer_clear.sv",
    "rtl/result_fifo.sv",
    "rtl/output_stream.sv",
    "rtl/packet_unit.sv",
    "rtl/reset_tree.sv",
    "rtl/lopperblade.sv"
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
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram7_256x256.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/lopperblade_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/lopperblade_model.py",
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
