{
  "top": "pseq",
  "files": ["rtl/clock_gate.sv",
            "rtl/env_channel.sv",
            "rtl/env_port.sv",
            "rtl/frame_rf.sv",
            "rtl/phase_update.sv",
            "rtl/pseq.sv",
            "rtl/pulse_issue.sv",
            "rtl/reg_bus.sv",
            "rtl/res_router.sv",
            "rtl/ring_bridge.sv",
            "rtl/ring_node.sv",
            "rtl/ro_lane.sv",
            "rtl/ro_window.sv",
            "rtl/rst_copy.sv",
            "rtl/seq_channel.sv",
            "rtl/seq_fetch.sv",
            "rtl/seq_timer.sv",
            "rtl/sram_256x128.sv",
            "rtl/sram_256x64.sv",
            "rtl/sync_2ff.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "pseq_tb", "files": ["tb/pseq_tb_pkg.sv", "tb/pseq_tb.sv"], "inc": ["tb"], "data": ["tests/cases/model_vectors.hex"], "seconds": 40,
            "plusargs": ["+test=workload",
                          "+test=reset_core",
                          "+test=reset_ring",
                          "+test=frames",
                          "+test=feedback",
                          "+test=ring_atomic",
                          "+test=stores",
                          "+test=timer",
                          "+test=phase_wait",
                          "+test=acquire",
                          "+test=model_vectors"]},
  "spec": "doc/spec.rst",
  "model": "model/pseq_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/pseq_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["RISC-Q: A Generator for Real-Time Quantum Control System-on-Chips Compatible with RISC-V"]}
}
