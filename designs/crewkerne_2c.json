{
 "top": "crewkerne_2c",
 "files": [
  "rtl/crew_pkg.sv",
  "rtl_1_4/crew_ahb_master.sv",
  "rtl/crew_alu.sv",
  "rtl_1_4/crew_axi_slave.sv",
  "rtl/crew_bus_error.sv",
  "rtl/crew_bus_port.sv",
  "rtl/crew_ckpt.sv",
  "rtl/crew_clk_div.sv",
  "rtl/crew_clk_gate.sv",
  "rtl/crew_clk_mux.sv",
  "rtl/crew_clocks.sv",
  "rtl/crew_commit.sv",
  "rtl_1_4/crew_control.sv",
  "rtl_1_4/crew_core.sv",
  "rtl/crew_csa_tree.sv",
  "rtl/crew_csr.sv",
  "rtl_1_4/crew_decode.sv",
  "rtl/crew_div.sv",
  "rtl/crew_event_counters.sv",
  "rtl_1_3/crew_exec.sv",
  "rtl_1_4/crew_fetch.sv",
  "rtl/crew_hazard.sv",
  "rtl/crew_irq.sv",
  "rtl_1_4/crew_load_port.sv",
  "rtl/crew_local_regs.sv",
  "rtl/crew_lsu.sv",
  "rtl/crew_mem_init.sv",
  "rtl/crew_monitor.sv",
  "rtl/crew_mul_csa.sv",
  "rtl/crew_mul_reduce.sv",
  "rtl/crew_regfile.sv",
  "rtl_1_4/crew_regs.sv",
  "rtl/crew_reset_seen.sv",
  "rtl/crew_reset_sync.sv",
  "rtl_1_4/crew_resets.sv",
  "rtl/crew_rr_arbiter.sv",
  "rtl/crew_secded_dec.sv",
  "rtl/crew_secded_enc.sv",
  "rtl_1_3/crew_sram_256x64.sv",
  "rtl_1_3/crew_sram_512x16.sv",
  "rtl_1_3/crew_sram_512x64.sv",
  "rtl/crew_stim.sv",
  "rtl/crew_sync.sv",
  "rtl/crew_wake.sv",
  "rtl_1_4/crew_wake_timer.sv",
  "rtl_1_4/crewkerne_2c.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 7.843,
   "target_ns": 7.843
  },
  {
   "port": "wake_clk",
   "period_ns": 30517.578,
   "target_ns": 30517.578
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ctl_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "wake_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "crewkerne_tb",
  "files": [
   "tb/crew_tb_pkg.sv",
   "tb/crew_tb_axi_master.sv",
   "tb/crew_tb_axi_checker.sv",
   "tb/crew_tb_ahb_memory.sv",
   "tb/crew_tb_stim_sink.sv",
   "tb/crew_tb_irq_driver.sv",
   "tb/crew_tb_monitor.sv",
   "tb/crewkerne_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "defines": [
   "CREW_TWO_CORES"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=isa",
   "+test=stores",
   "+test=workload",
   "+test=faults",
   "+test=rollback",
   "+test=fatal",
   "+test=bus",
   "+test=load",
   "+test=irq_wfi +starts=40,172",
   "+test=resets",
   "+test=reset_random +verilator+rand+reset+2",
   "+test=interval"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/crew_ref.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_512x16_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "crew_core"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/crewkerne_2c/config.mk",
  "sdc": [
   "flow/sdc/crewkerne_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_kernel_stall_cycles",
  "claimed": 0
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Vedic multipliers and multimode MAC blocks (reference paper on the four-sub-product multiplier, Section IV)"
  ]
 }
}
