{
  "top": "kohuhu_ref",
  "files": [
    "rtl/kohuhu_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/swath_buffer.sv",
    "rtl/write_unit.sv",
    "rtl/read_unit.sv",
    "rtl/mask_unit.sv",
    "rtl/lane.sv",
    "rtl/result_unit.sv",
    "rtl/tile_sequencer.sv",
    "rtl/version_tie.sv",
    "rtl/register_file.sv",
    "rtl/kohuhu_ref.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "axil_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kohuhu_ref_tb",
    "files": [
      "tb/kohuhu_ref_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=three_pass +axil_phase=1",
      "+test=stalls +cases=recipes,wide +seed=1",
      "+test=stalls +cases=edges,mask_words +seed=2 +axil_phase=1 +no_clip_half=1",
      "+test=framing",
      "+test=registers",
      "+test=interrupts +axil_phase=0",
      "+test=interrupts +axil_phase=1",
      "+test=core_reset",
      "+test=register_reset +axil_phase=1",
      "+test=register_reset_sweep",
      "+test=core_reset_sweep +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kohuhu_model.c",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/kohuhu_ref.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles_2pass",
    "claimed": 1024
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
