{
  "top": "parakou_rru",
  "files": [
    "rtl/adc_capture.sv",
    "rtl/classifier.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_monitor.sv",
    "rtl/clock_reset_control.sv",
    "rtl/domain_control.sv",
    "rtl/gray_counter.sv",
    "rtl/handshake_receiver.sv",
    "rtl/handshake_sender.sv",
    "rtl/nco_table.sv",
    "rtl/parakou_rru.sv",
    "rtl/pulse_channel.sv",
    "rtl/pulse_player.sv",
    "rtl/pulse_table.sv",
    "rtl/readout_controller.sv",
    "rtl/record_writer.sv",
    "rtl/register_crossing.sv",
    "rtl/register_port.sv",
    "rtl/reset_sequencer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/result_fifo.sv",
    "rtl/result_port.sv",
    "rtl/rx_bridge.sv",
    "rtl/rx_core.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sum_of_products.sv",
    "rtl/sync_2ff.sv",
    "rtl/tone_channel.sv",
    "rtl/tx_bridge.sv",
    "rtl/tx_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rx_clk",
      "period_ns": 8.888,
      "target_ns": 8.888
    },
    {
      "port": "tx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "parakou_rru_tb",
    "files": [
      "model/parakou_rru_ref_pkg.sv",
      "tb/parakou_rru_tb_pkg.sv",
      "tb/parakou_rru_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=readouts",
      "+test=active_reset",
      "+test=memories",
      "+test=backpressure",
      "+test=domain_resets",
      "+test=min_resets",
      "+test=rx_stop_window",
      "+test=late_verdict",
      "+test=frozen_monitors",
      "+test=stop_requests",
      "+test=workload",
      "+test=posted_write_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/parakou_rru_ref_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/parakou_rru_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_feedback_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
