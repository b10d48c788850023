{
  "top": "rsc_slice",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/synchronizer.sv",
    "rtl/common/reset_synchronizer.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/common/regfile_128x64.sv",
    "rtl/slice/secded_decoder.sv",
    "rtl/slice/secded_classifier.sv",
    "rtl/slice/fetch_port.sv",
    "rtl/slice/response_port.sv",
    "rtl/slice/line_buffer.sv",
    "rtl/slice/line_tracker.sv",
    "rtl/slice/line_reader.sv",
    "rtl/slice/rsc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rsc_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/rsc_pkg.sv",
      "rtl/top/reset_control.sv",
      "rtl/top/register_port.sv",
      "rtl/top/request_table.sv",
      "rtl/top/credit_pool.sv",
      "rtl/top/request_splitter.sv",
      "rtl/top/order_scoreboard.sv",
      "rtl/top/completion_combiner.sv",
      "rtl/top/rsc_top.sv",
      "tb/bench_streams_32.sv",
      "tb/bench_pkg.sv",
      "tb/csr_driver.sv",
      "tb/fabric_model.sv",
      "tb/request_driver.sv",
      "tb/rsc_ref_model.sv",
      "tb/rsc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=collide +seed=3",
      "+test=stall +seed=4",
      "+test=reset +seed=6 +verilator+rand+reset+2",
      "+test=errors +seed=7",
      "+test=pressure +seed=8",
      "+test=backpressure +seed=9",
      "+test=limits +seed=10",
      "+test=model +seed=11",
      "+test=random +seed=12 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rsc_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsc_slice/config.mk",
    "sdc": [
      "constraints/rsc_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}