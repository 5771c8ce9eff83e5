{
  "top": "cxlsa",
  "files": [
    "rtl/cxlsa_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/rst_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_root.sv",
    "rtl/clk_dft_mux.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_128x64.sv",
    "rtl/crc16.sv",
    "rtl/cfg_regs.sv",
    "rtl/emu_m2s.sv",
    "rtl/emu_s2m.sv",
    "rtl/hdr_queue.sv",
    "rtl/hdr_stage.sv",
    "rtl/ll_ctrl.sv",
    "rtl/lnk_rx.sv",
    "rtl/m2s_stage.sv",
    "rtl/q_flush.sv",
    "rtl/rdata_buf.sv",
    "rtl/retry_buf.sv",
    "rtl/rx_unpack.sv",
    "rtl/tx_pack.sv",
    "rtl/tx_sched.sv",
    "rtl/wdata_buf.sv",
    "rtl/xfifo.sv",
    "rtl/cxlsa.sv",
    "tb/macros/fakeram_256x128.sv",
    "tb/macros/fakeram7_64x256.sv",
    "tb/macros/fakeregfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk32",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lclk16",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "eclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "rclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "sclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_lnk_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_emu_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cxlsa_tb",
    "files": [
      "tb/tb_flit_pkg.sv",
      "tb/tb_scoreboard.sv",
      "tb/tb_link_partner.sv",
      "tb/tb_tx_monitor.sv",
      "tb/tb_emulator.sv",
      "tb/cxlsa_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=retry_replay,retry_answer_race",
      "+test=retry_timer_send,retry_lost",
      "+test=ack_latency,retry_number_wrap",
      "+test=rate_change",
      "+test=emu_stall,window_room",
      "+test=ctrl_short_reset,ctrl_write_in_reset,reset_link",
      "+test=reset_emu,viral_after_emu_reset,emu_read_in_reset",
      "+test=reset_cfg +then=test_mode",
      "+test=poison_viral,idle_viral",
      "+test=random +seed=1",
      "+test=random2 +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/refmodel.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func32.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_flits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Compute Express Link Optimization for Low Latency (master's thesis, ITESO, 2024)",
      "PCIe / UCIe / CXL / CCIX in-depth comparison: physical state machines, software configuration flow and protocol core"
    ]
  }
}
