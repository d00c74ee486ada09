{
  "top": "baltrum_chip",
  "files": [
    "rtl/access_correlator.sv",
    "rtl/bist_collar.sv",
    "rtl/bit_unit.sv",
    "rtl/channel_quality.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/context_manager.sv",
    "rtl/fec_decoder.sv",
    "rtl/freq_loop.sv",
    "rtl/host_regs.sv",
    "rtl/lane.sv",
    "rtl/lane_demod.sv",
    "rtl/mbist.sv",
    "rtl/nco_derotator.sv",
    "rtl/phase_extract.sv",
    "rtl/radio_ctrl.sv",
    "rtl/rx_capture.sv",
    "rtl/scan_tail.sv",
    "rtl/slot_scheduler.sv",
    "rtl/spi_target.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/symbol_decide.sv",
    "rtl/sync_2ff.sv",
    "rtl/timing_loop.sv",
    "rtl/baltrum_core.sv",
    "rtl/baltrum_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "spi_sck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "baltrum_tb",
    "files": [
      "tb/baltrum_bench_pkg.sv",
      "tb/spi_bus.sv",
      "tb/bench_pins.sv",
      "tb/spi_host.sv",
      "tb/air_packet.sv",
      "tb/baltrum_reference.sv",
      "tb/baltrum_modulator.sv",
      "tb/baltrum_scoreboard.sv",
      "tb/baltrum_env.sv",
      "tb/baltrum_runs.sv",
      "tb/baltrum_corner_runs.sv",
      "tb/radio_model.sv",
      "tb/rctl_monitor.sv",
      "tb/core_frame_checker.sv",
      "tb/baltrum_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=modulations",
      "+test=errors",
      "+test=packet_types",
      "+test=holds",
      "+test=whitening",
      "+test=hopmaps",
      "+test=contexts",
      "+test=spi_resets",
      "+test=bist +sram_fault0=pbuf0:shared:64:0:320:925:973 +sram_fault1=hopmap:stuck0:63:63:0:978:1039 +sram_fault2=context:coupling:30:50:62:1044:1092 +sram_fault3=pbuf1:norise:511:31:0:1097:1158 +sram_fault4=stats:stuck1:300:45:0:1163:1211 +sram_fault5=pbuf2:alias:272:0:16:1216:1277 +sram_fault6=pbuf3:nofall:0:0:0:1282:1330",
      "+test=patterns",
      "+test=boundary_syncs"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/baltrum_reference.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
