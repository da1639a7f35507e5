{
  "top": "npb_port",
  "files": [
    "rtl/npb_pkg.sv",
    "rtl/npb_clk_gate.sv",
    "rtl/npb_sync.sv",
    "rtl/npb_reset_sync.sv",
    "rtl/npb_clk_div2.sv",
    "rtl/npb_req_queue.sv",
    "rtl/npb_splitter.sv",
    "rtl/npb_tag_pool.sv",
    "rtl/npb_hdr_build.sv",
    "rtl/npb_cpl_rx.sv",
    "rtl/npb_realign.sv",
    "rtl/npb_order.sv",
    "rtl/npb_credit.sv",
    "rtl/npb_link_reset.sv",
    "rtl/npb_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lnk_hold",
      "active": "high"
    },
    {
      "port": "rst_lnk_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "npb_tb",
    "files": [
      "rtl/npb_clk_mux.sv",
      "rtl/npb_sram_256x256.sv",
      "rtl/npb_sram_256x64.sv",
      "rtl/npb_clk_div4.sv",
      "rtl/npb_reset_ctl.sv",
      "rtl/npb_cmd_ingress.sv",
      "rtl/npb_steer.sv",
      "rtl/npb_slot_store.sv",
      "rtl/npb_return.sv",
      "rtl/npb_ring_node.sv",
      "rtl/npb_top.sv",
      "model/npb_ref_model.sv",
      "tb/npb_bench_pkg.sv",
      "tb/npb_tb_command.sv",
      "tb/npb_tb_link.sv",
      "tb/npb_tb_return.sv",
      "tb/npb_tb_ring.sv",
      "tb/npb_tb.sv"
    ],
    "inc": [],
    "data": null,
    "timescale": "1ns/1ps",
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=single_stream +seed=2",
      "+test=random +seed=3",
      "+test=ordering +seed=4",
      "+test=credits +seed=5",
      "+test=errors +seed=6",
      "+test=unaligned +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_req +seed=9",
      "+test=reset_lnk +seed=10",
      "+test=reset_ring +seed=11",
      "+test=config +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/npb_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/npb_port/config.mk",
    "sdc": [
      "constraints/npb_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
