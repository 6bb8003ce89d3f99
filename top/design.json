{
  "top": "ccd_top",
  "files": [
    "build/r13/source/rtl/ccd.sv",
    "build/r13/source/rtl/ccd_align.sv",
    "build/r13/source/rtl/ccd_clock_gate.sv",
    "build/r13/source/rtl/ccd_code_rom.sv",
    "build/r13/source/rtl/ccd_comb.sv",
    "build/r13/source/rtl/ccd_dec.sv",
    "build/r13/source/rtl/ccd_dec_group.sv",
    "build/r13/source/rtl/ccd_dec_lane.sv",
    "build/r13/source/rtl/ccd_dec_load_chain.sv",
    "build/r13/source/rtl/ccd_dec_rotator.sv",
    "build/r13/source/rtl/ccd_dec_seq.sv",
    "build/r13/source/rtl/ccd_dec_store_chain.sv",
    "build/r13/source/rtl/ccd_fe.sv",
    "build/r13/source/rtl/ccd_out.sv",
    "build/r13/source/rtl/ccd_ram_128x64.sv",
    "build/r13/source/rtl/ccd_ram_64x64.sv",
    "build/r13/source/rtl/ccd_regs.sv",
    "build/r13/source/rtl/ccd_regs_dec.sv",
    "build/r13/source/rtl/ccd_resets.sv",
    "build/r13/source/rtl/ccd_sync.sv",
    "top/rtl/ccd_top.sv",
    "top/rtl/ccd_top_dem.sv",
    "top/rtl/ccd_top_pp.sv",
    "top/rtl/ccd_top_rc.sv",
    "top/rtl/ccd_top_sync.sv",
    "top/rtl/ccd_top_tc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dec_clk",
      "period_ns": 0.68966,
      "target_ns": 0.68966
    },
    {
      "port": "pkt_clk",
      "period_ns": 1.37931,
      "target_ns": 1.37931
    },
    {
      "port": "rxa_clk",
      "period_ns": 2.85714,
      "target_ns": 2.85714
    },
    {
      "port": "rxb_clk",
      "period_ns": 2.85714,
      "target_ns": 2.85714
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "dec_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pkt_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rxa_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rxb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ccd_tb",
    "files": [
      "build/top/source/tb/ccd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=12",
      "+test=reset_links +seed=2",
      "+test=reset_dec +seed=3",
      "+test=reset_pkt +seed=4",
      "+test=reset_cfg +seed=5",
      "+test=reset_all +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=timeout +seed=7",
      "+test=errors +seed=8",
      "+test=outage +seed=9",
      "+test=backpressure +seed=10",
      "+test=registers +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/r13/source/model/ccd_decoder.py",
  "macros": [
    "ccd",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ccd_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codeword_cycles",
    "claimed": 2048
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
