{
  "top": "l2c_slice",
  "files": ["rtl/l2c_ecc_pkg.sv", "rtl/l2c_pkg.sv", "rtl/l2c_arbiter.sv", "rtl/l2c_bank.sv", "rtl/l2c_clock_gate.sv", "rtl/l2c_core_port.sv", "rtl/l2c_datapath.sv", "rtl/l2c_ecc_data_decode.sv", "rtl/l2c_ecc_data_encode.sv", "rtl/l2c_ecc_tag_decode.sv", "rtl/l2c_ecc_tag_encode.sv", "rtl/l2c_error_log.sv", "rtl/l2c_injector.sv", "rtl/l2c_maintenance.sv", "rtl/l2c_mem_port.sv", "rtl/l2c_refill.sv", "rtl/l2c_reset_sync.sv", "rtl/l2c_ring.sv", "rtl/l2c_ring_cross.sv", "rtl/l2c_ring_link.sv", "rtl/l2c_ring_regs.sv", "rtl/l2c_scrubber.sv", "rtl/l2c_selftest.sv", "rtl/l2c_slice.sv", "rtl/l2c_sweep.sv", "rtl/l2c_sync.sv", "rtl/l2c_tag_checker.sv", "rtl/l2c_tag_pipe.sv", "rtl/l2c_writeback.sv", "rtl/mem/l2c_ram_check.sv", "rtl/mem/l2c_ram_data.sv", "rtl/mem/l2c_ram_tag.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "l2c_slice_tb",
    "files": ["tb/l2c_memory_model.sv", "tb/l2c_core_driver.sv", "tb/l2c_ring_master.sv", "tb/l2c_scoreboard.sv",
              "tb/l2c_slice_tb.sv"],
    "inc": ["tb"],
    "seconds": 21, "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=collisions", "+test=write_edges", "+test=misses", "+test=errors", "+test=resets", "+test=ring",
                 "+test=lockstep", "+test=random +seed=1", "+test=random +seed=2",
                 "+test=retirement", "+test=hazards"]
  },
  "spec": "doc/plan.rst",
  "model": "model/l2c_model.py",
  "macros": ["fakeram7_256x256", "fakeram7_256x32", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/l2c_slice_func.sdc"]},
  "goal": {"figure": "bench_read_hit_bits_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
