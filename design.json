{
  "top": "pdcch_top",
  "files": [
    "rtl/pdcch_pkg.sv",
    "rtl/common/cand_buf_ram.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/mbist_collar.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/surv_ram.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/part/acs_array.sv",
    "rtl/part/acs_unit.sv",
    "rtl/part/best_state.sv",
    "rtl/part/branch_metric.sv",
    "rtl/part/context_scheduler.sv",
    "rtl/part/crc_check.sv",
    "rtl/part/crossbar.sv",
    "rtl/part/dematch_engine.sv",
    "rtl/part/part_bist.sv",
    "rtl/part/pdcch_part.sv",
    "rtl/part/result_queue.sv",
    "rtl/part/traceback.sv",
    "rtl/part/viterbi_unit.sv",
    "rtl/top/apb_crossing.sv",
    "rtl/top/apb_slave.sv",
    "rtl/top/cand_expand.sv",
    "rtl/top/carrier_table.sv",
    "rtl/top/dci_queue.sv",
    "rtl/top/dispatcher.sv",
    "rtl/top/issue_ctrl.sv",
    "rtl/top/mbist_crossing.sv",
    "rtl/top/mbist_ctrl.sv",
    "rtl/top/pdcch_top.sv",
    "rtl/top/reg_bank.sv",
    "rtl/top/res_slice.sv",
    "rtl/top/res_skid.sv",
    "rtl/top/reset_ctrl.sv",
    "rtl/top/spine_pipe.sv",
    "rtl/top/tap_ctrl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pdcch_tb",
    "files": [
      "tb/pdcch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload +decode_cycles_max=18296",
      "+test=stream +case=basic +gaps=30 +seed=11",
      "+test=stream +case=nedge,malformed +gaps=10 +seed=12",
      "+test=stream +case=highsnr,punctured",
      "+test=stream +case=threshold +decode_cycles_max=30585",
      "+test=stalls +case=nedge,malformed +seed=21",
      "+test=resets +case=basic",
      "+test=apb +case=apb",
      "+test=mbist +case=basic",
      "+test=mbist_fault +ram_fault_window_ns=6500 +ram_fault=u_part0.g_buffer[0].,20,3,1,1;g_array[1].,100,60,0,2;u_part2.g_buffer[1].,37,5,1,3;u_part2.g_buffer[1].,12,9,1,3;u_part5.g_buffer[1].,50,40,0,4;u_part7.g_buffer[2].,3,63,1,5;u_part3.,100,7,1,6;u_part0.g_array[0].u_array.g_surv[1].,70,33,1,7 +fault_expect=0.0.20;0.6.100;2.1.37;5.1.50;7.2.3;3.4.100;0.5.70",
      "+test=mbist_refused",
      "+test=mbist_rst_n +ram_fault=u_part6.g_array[1].u_array.g_surv[0].,100,7,1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pdcch_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "pdcch_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pdcch_top/config.mk",
    "sdc": [
      "constraints/pdcch_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decode_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
