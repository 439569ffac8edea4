{
  "top": "ldpc_tile",
  "files": [
    "rtl/ldpc_clock_gate.v",
    "rtl/ldpc_sync.v",
    "rtl/ldpc_reset_sync.v",
    "rtl/ldpc_sram_256x64.v",
    "rtl/ldpc_sram_64x256.v",
    "rtl/ldpc_cnu.v",
    "rtl/ldpc_lane.v",
    "rtl/ldpc_cn_pipe.v",
    "rtl/ldpc_edge_mem.v",
    "rtl/ldpc_loader.v",
    "rtl/ldpc_in_packer.v",
    "rtl/ldpc_meet_arb.v",
    "rtl/ldpc_out_unpack.v",
    "rtl/ldpc_ring_node.v",
    "rtl/ldpc_tile.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "ldpc_tile_tb",
    "files": [
      "tb/models/fakeram7_64x256.v",
      "tb/models/fakeram_256x64.v",
      "tb/ldpc_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sets",
      "+test=offset",
      "+test=frames",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=abort_load"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ldpc_tile/setup.tcl",
    "sdc": [
      "flow/constraints/ldpc_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
