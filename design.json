{
  "top": "sawatch_rnf",
  "files": [
    "rtl/rnf_sync.v",
    "rtl/rnf_hash.v",
    "rtl/rnf_ingress.v",
    "rtl/rnf_clkgate.v",
    "rtl/rnf_line_stage.v",
    "rtl/rnf_queue.v",
    "rtl/rnf_arbiter.v",
    "rtl/rnf_return_merge.v",
    "rtl/rnf_snoop_path.v",
    "rtl/rnf_link.v",
    "rtl/rnf_rx_demux.v",
    "rtl/rnf_txreq_merge.v",
    "rtl/rnf_txrsp_merge.v",
    "rtl/rnf_regs.v",
    "rtl/rnf_pcrd_pool.v",
    "rtl/rnf_cam.v",
    "rtl/rnf_snoop.v",
    "rtl/rnf_first_entry.v",
    "rtl/rnf_entry_arbiter.v",
    "rtl/rnf_entry.v",
    "rtl/rnf_rf32x46.v",
    "rtl/rnf_tracker.v",
    "rtl/rnf_issue.v",
    "rtl/rnf_retry.v",
    "rtl/rnf_rf128x64.v",
    "rtl/rnf_rdb.v",
    "rtl/rnf_slice.v",
    "rtl/sawatch_rnf.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb",
    "files": [
      "tb/rnf_tb_pkg.sv",
      "tb/rnf_fabric.sv",
      "tb/rnf_cluster.sv",
      "tb/rnf_ahb_master.sv",
      "tb/rnf_scoreboard.sv",
      "tb/tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/free_at_compare.hex",
      "tests/cases/pcrd_two_keys.hex",
      "tests/cases/snoop_during_return.hex",
      "tests/cases/snoop_with_first_beat.hex",
      "tests/cases/txnid_reuse.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=latency",
      "+test=random",
      "+test=snoop",
      "+test=retry",
      "+test=backpressure",
      "+test=reset",
      "+test=registers",
      "+test=ordering",
      "+test=stress +seed=1",
      "+test=stress +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_128x64",
    "rnf_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sawatch_rnf.func.sdc"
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
