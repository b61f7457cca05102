{
  "top": "assembler",
  "files": [
    "rtl/common/harderwijk_pkg.sv",
    "rtl/common/crc32_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_synchronizer.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_256x34.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/synchronizer.sv",
    "rtl/assembler/crc_generator.sv",
    "rtl/assembler/ais_filler.sv",
    "rtl/assembler/frame_position.sv",
    "rtl/assembler/frame_phase_table.sv",
    "rtl/assembler/counter_pipeline.sv",
    "rtl/assembler/flow_counters.sv",
    "rtl/assembler/egress_stream.sv",
    "rtl/assembler/assembler_registers.sv",
    "rtl/assembler/assembler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_sensor",
      "period_ns": 19.852,
      "target_ns": 19.852
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "harderwijk_tb",
    "files": [
      "rtl/slice/request_arbiter.sv",
      "rtl/slice/lane_receiver.sv",
      "rtl/slice/loss_merge.sv",
      "rtl/slice/write_scheduler.sv",
      "rtl/slice/cell_buffer.sv",
      "rtl/slice/slot_allocator.sv",
      "rtl/slice/descriptor_queue.sv",
      "rtl/slice/late_store.sv",
      "rtl/slice/flow_state.sv",
      "rtl/slice/duplicate_filter.sv",
      "rtl/slice/release_engine.sv",
      "rtl/slice/slice_registers.sv",
      "rtl/slice/merge_slice.sv",
      "rtl/top/config_router.sv",
      "rtl/top/egress_output_register.sv",
      "rtl/top/register_port.sv",
      "rtl/top/sensor_clock_divider.sv",
      "rtl/top/sensor_controller.sv",
      "rtl/top/time_base.sv",
      "rtl/top/top_registers.sv",
      "rtl/top/harderwijk.sv",
      "tb/harderwijk_tb_pkg.sv",
      "tb/slice_model_pkg.sv",
      "tb/lane_fabric.sv",
      "tb/egress_sink.sv",
      "tb/register_host.sv",
      "tb/harderwijk_scoreboard.sv",
      "tb/harderwijk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=review_merge +seed=3",
      "+test=review_window +seed=4",
      "+test=review_reset +seed=5",
      "+test=review_state +seed=6",
      "+test=resets +seed=7",
      "+test=registers +seed=8",
      "+test=replays +seed=9",
      "+test=stalls +seed=10",
      "+test=fills +seed=11",
      "+test=limits +seed=21"
    ],
    "instance": "dut.u_assembler",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/harderwijk_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_256x32",
    "thermal_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/assembler_func.sdc"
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
