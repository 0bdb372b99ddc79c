{
  "top": "vdec_cluster",
  "files": [
    "build/eco/src/rtl/vdec_pkg.sv",
    "build/eco/src/rtl/vdec_bank_writer.sv",
    "build/eco/src/rtl/vdec_boundary_finder.sv",
    "build/eco/src/rtl/vdec_clock_gate.sv",
    "build/eco/src/rtl/vdec_cluster.sv",
    "build/eco/src/rtl/vdec_compaction.sv",
    "build/eco/src/rtl/vdec_config_copy.sv",
    "build/eco/src/rtl/vdec_delta_unit.sv",
    "build/eco/src/rtl/vdec_desc_queue.sv",
    "build/eco/src/rtl/vdec_distributor.sv",
    "build/eco/src/rtl/vdec_drain_engine.sv",
    "build/eco/src/rtl/vdec_gearbox.sv",
    "build/eco/src/rtl/vdec_lane.sv",
    "build/eco/src/rtl/vdec_list_sequencer.sv",
    "build/eco/src/rtl/vdec_output_assembler.sv",
    "build/eco/src/rtl/vdec_regfile_128x64.sv",
    "build/eco/src/rtl/vdec_regfile_64x64.sv",
    "build/eco/src/rtl/vdec_reset_sync.sv",
    "build/eco/src/rtl/vdec_ring_node.sv",
    "build/eco/src/rtl/vdec_row_writer.sv",
    "build/eco/src/rtl/vdec_skid_buffer.sv",
    "build/eco/src/rtl/vdec_sram_256x128.sv",
    "build/eco/src/rtl/vdec_sram_256x64.sv",
    "build/eco/src/rtl/vdec_sync.sv",
    "build/eco/src/rtl/vdec_tensor_banks.sv",
    "build/eco/src/rtl/vdec_varint_decode.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vdec_tb",
    "files": [
      "build/eco/src/tb/vdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=one_lane",
      "+test=kinds",
      "+test=framing",
      "+test=malformed",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_config",
      "+test=mixed +seed=3",
      "+test=stalls"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/vdec_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "vdec_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/config.mk",
    "sdc": [
      "constraints/vdec_cluster.func.sdc",
      "constraints/vdec_cluster.scan_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_input_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
