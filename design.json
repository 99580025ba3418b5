{
  "top": "rmsc",
  "files": [
    "rtl/rmsc_pkg.sv",
    "rtl/rmsc_sync.sv",
    "rtl/rmsc_reset_sync.sv",
    "rtl/rmsc_clock_gate.sv",
    "rtl/rmsc_line_sram.sv",
    "rtl/rmsc_dir_sram.sv",
    "rtl/rmsc_apb_regs.sv",
    "rtl/rmsc_cdc.sv",
    "rtl/rmsc_axis_in.sv",
    "rtl/rmsc_line_ctrl.sv",
    "rtl/rmsc_line_bank.sv",
    "rtl/rmsc_window.sv",
    "rtl/rmsc_pd_corrector.sv",
    "rtl/rmsc_gradient.sv",
    "rtl/rmsc_direction.sv",
    "rtl/rmsc_interp.sv",
    "rtl/rmsc_axis_out.sv",
    "rtl/rmsc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "rmsc_tb",
    "files": ["tb/rmsc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=gaps +seed=2",
      "+test=framing +seed=3",
      "+test=pdsites +seed=4",
      "+test=borders +seed=5",
      "+test=start_stripes +seed=6",
      "+test=config +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_apb +seed=9",
      "+test=reset_both,reset_sweep +seed=10",
      "+test=narrow +seed=11",
      "+test=reset_both,reset_sweep_part1,reset_sweep_part2,reset_sweep_part3,reset_core,reset_apb,config,framing +pclk_ns=13 +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rmsc_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
