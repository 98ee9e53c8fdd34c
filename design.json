{
  "top": "rosefinch",
  "files": [
    "rtl/alu.v",
    "rtl/bist_read_register.v",
    "rtl/bus_interface.v",
    "rtl/capture_copies.v",
    "rtl/capture_registers.v",
    "rtl/clock_gate.v",
    "rtl/decode_stage.v",
    "rtl/decoder.v",
    "rtl/execute_stage.v",
    "rtl/fetch_stage.v",
    "rtl/io_registers.v",
    "rtl/memory_stage.v",
    "rtl/port_stage.v",
    "rtl/register_file.v",
    "rtl/sram_1024x32.v",
    "rtl/sram_512x32.v",
    "rtl/trap_unit.v",
    "rtl/writeback_stage.v",
    "rtl/spare_flop.v",
    "rtl/replica.v",
    "rtl/bist_controller.v",
    "rtl/bist_lane.v",
    "rtl/clock_mux.v",
    "rtl/clock_reset_unit.v",
    "rtl/reset_mux.v",
    "rtl/reset_sync_cell.v",
    "rtl/mismatch_monitor.v",
    "rtl/pad_bidir.v",
    "rtl/pad_core_vdd.v",
    "rtl/pad_core_vss.v",
    "rtl/pad_input.v",
    "rtl/pad_io_vdd.v",
    "rtl/pad_io_vss.v",
    "rtl/pad_output.v",
    "rtl/recovery_sequencer.v",
    "rtl/rotation_vote.v",
    "rtl/spi_port.v",
    "rtl/spi_registers.v",
    "rtl/sync_cell.v",
    "rtl/test_control.v",
    "rtl/voter.v",
    "rtl/scrub_timer.v",
    "rtl/metal_revision.v",
    "rtl/error_register.v",
    "rtl/rosefinch.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sck",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rosefinch_tb",
    "files": [
      "tb/rv32_model.sv",
      "tb/bus_model.sv",
      "tb/spi_master.sv",
      "tb/rosefinch_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=isa",
      "+test=workload",
      "+test=bus",
      "+test=irq",
      "+test=march",
      "+test=resync_a +then=repair_cap_a",
      "+test=resync_b +then=repair_cap_b",
      "+test=resync_c +then=repair_cap_c",
      "+test=flag_phases",
      "+test=repair_unrecoverable +then=repair_cap_command",
      "+test=resets",
      "+test=spin"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/rv32_model.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "replica",
    "sg13g2_IOPadIn",
    "sg13g2_IOPadOut16mA",
    "sg13g2_IOPadInOut16mA",
    "sg13g2_IOPadVdd",
    "sg13g2_IOPadVss",
    "sg13g2_IOPadIOVdd",
    "sg13g2_IOPadIOVss",
    "bondpad_70x70"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rosefinch.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ipc_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
