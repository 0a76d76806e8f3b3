{
  "top": "gfsk_demod",
  "files": [
    "rtl/gfsk_demod_pkg.sv",
    "rtl/gfsk_demod_tables_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sync_reset_synchronizer.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/sample_buffer.sv",
    "rtl/farrow_interpolator.sv",
    "rtl/cordic_vector.sv",
    "rtl/serial_divider.sv",
    "rtl/preamble_correlator.sv",
    "rtl/matched_filter_bank.sv",
    "rtl/sine_cosine_table.sv",
    "rtl/branch_rotator.sv",
    "rtl/survivor_phase_update.sv",
    "rtl/add_compare_select.sv",
    "rtl/best_state_search.sv",
    "rtl/trellis.sv",
    "rtl/output_fifo.sv",
    "rtl/survivor_memory.sv",
    "rtl/channel_control.sv",
    "rtl/demod_channel.sv",
    "rtl/coefficient_bank.sv",
    "rtl/coefficient_loader.sv",
    "rtl/core_registers.sv",
    "rtl/register_file.sv",
    "rtl/gfsk_demod.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 12.5, "target_ns": 12.5}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "gfsk_demod_tb",
    "files": ["tb/iq_source.sv", "tb/bit_sink.sv", "tb/axi_lite_master.sv", "tb/gfsk_demod_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=sets", "+test=gaps", "+test=coef", "+test=resets", "+test=disable", "+test=overflow", "+test=axi", "+test=fade", "+test=preamble",
                 "+test=noise", "+test=register_reset +verilator+rand+reset+1"]
  },
  "spec": "doc/specification.rst",
  "model": "model/demod.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/gfsk_demod_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
