{
  "top": "ulsc_top",
  "files": [
    "rtl/tile/engine_pkg.sv",
    "rtl/tile/bfp_packer.sv",
    "rtl/tile/butterfly.sv",
    "rtl/tile/complex_multiplier.sv",
    "rtl/tile/descriptor_store.sv",
    "rtl/tile/drain_address.sv",
    "rtl/tile/drain_reader.sv",
    "rtl/tile/engine_address.sv",
    "rtl/tile/fft_engine.sv",
    "rtl/tile/job_controller.sv",
    "rtl/tile/message_decoder.sv",
    "rtl/tile/section_sorter.sv",
    "rtl/tile/tile_buffers.sv",
    "rtl/tile/tile_ingress.sv",
    "rtl/tile/tile_mbist.sv",
    "rtl/tile/tile_ring_node.sv",
    "rtl/tile/twiddle_gen.sv",
    "rtl/tile/twiddle_phase.sv",
    "rtl/tile/ulsc_tile.sv",
    "rtl/tile/weight_store.sv",
    "rtl/tile/write_queue.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/spine/ctl_parser.sv",
    "rtl/spine/egress_merge.sv",
    "rtl/spine/ingress_dist.sv",
    "rtl/spine/ingress_port.sv",
    "rtl/spine/mbist_ctrl.sv",
    "rtl/spine/merge_station.sv",
    "rtl/spine/reset_dist.sv",
    "rtl/spine/reset_sync.sv",
    "rtl/spine/ring_bridge.sv",
    "rtl/spine/ring_master.sv",
    "rtl/spine/ring_station.sv",
    "rtl/spine/skid_buffer.sv",
    "rtl/spine/split_station.sv",
    "rtl/spine/ulsc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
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
    "top": "ulsc_tb",
    "files": [
      "tb/ulsc_tb_pkg.sv",
      "tb/ulsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=errors",
      "+test=swap",
      "+test=weights_one",
      "+test=backpressure +seed=1",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=mbist",
      "+test=ring",
      "+test=short_sections +seed=1",
      "+test=held_messages"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ulsc.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "ulsc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ulsc_top/config.mk",
    "sdc": [
      "constraints/ulsc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Efficient Architecture Mapping of FFT/IFFT for Cognitive Radio Networks (Wang et al.), sections 2 and 3.2"
    ]
  }
}
