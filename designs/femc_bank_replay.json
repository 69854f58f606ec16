{
 "top": "femc_bank",
 "files": [
  "build/eco/source/rtl/common/femc_secded_pkg.sv",
  "build/eco/source/rtl/common/femc_clock_gate.sv",
  "build/eco/source/rtl/common/femc_ram_128x64.sv",
  "build/eco/source/rtl/common/femc_ram_64x64.sv",
  "build/eco/source/rtl/common/femc_reset_sync.sv",
  "build/eco/source/rtl/common/femc_secded_decode.sv",
  "build/eco/source/rtl/common/femc_secded_encode.sv",
  "build/eco/source/rtl/common/femc_sync.sv",
  "build/eco/source/rtl/bank/femc_bank_pkg.sv",
  "build/eco/source/rtl/bank/femc_bank.sv",
  "build/eco/source/rtl/bank/femc_bank_decide.sv",
  "build/eco/source/rtl/bank/femc_bank_dram.sv",
  "build/eco/source/rtl/bank/femc_bank_entry.sv",
  "build/eco/source/rtl/bank/femc_bank_fetch_add.sv",
  "build/eco/source/rtl/bank/femc_bank_fifo.sv",
  "build/eco/source/rtl/bank/femc_bank_find_first.sv",
  "build/eco/source/rtl/bank/femc_bank_response.sv",
  "build/eco/source/rtl/bank/femc_bank_store_data.sv",
  "build/eco/source/rtl/bank/femc_bank_tag.sv",
  "build/eco/source/rtl/bank/femc_bank_tracker.sv",
  "build/eco/source/rtl/bank/femc_bank_wait_table.sv",
  "build/eco/source/rtl/bank/femc_bank_waiter.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.833,
   "target_ns": 0.833
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [],
 "bench": {
  "top": "femc_tb",
  "files": [
   "build/eco/source/rtl/port/femc_port.sv",
   "build/eco/source/rtl/port/femc_port_allocator.sv",
   "build/eco/source/rtl/port/femc_port_credit_counter.sv",
   "build/eco/source/rtl/port/femc_port_request_crossbar.sv",
   "build/eco/source/rtl/port/femc_port_request_input.sv",
   "build/eco/source/rtl/port/femc_port_response_buffer.sv",
   "build/eco/source/rtl/port/femc_port_response_crossbar.sv",
   "build/eco/source/rtl/port/femc_port_response_input.sv",
   "build/eco/source/rtl/port/femc_port_round_robin.sv",
   "build/eco/source/rtl/port/femc_port_voq_buffer.sv",
   "build/eco/source/rtl/top/femc_register_pkg.sv",
   "build/eco/source/rtl/top/femc.sv",
   "build/eco/source/rtl/top/femc_ahb_slave.sv",
   "build/eco/source/rtl/top/femc_bridge_core.sv",
   "build/eco/source/rtl/top/femc_counters.sv",
   "build/eco/source/rtl/top/femc_error_capture.sv",
   "build/eco/source/rtl/top/femc_reset_retime.sv",
   "build/eco/source/rtl/top/femc_retime.sv",
   "build/eco/source/tb/femc_tb_pkg.sv",
   "build/eco/source/tb/femc_tb_router.sv",
   "build/eco/source/tb/femc_tb_dram.sv",
   "build/eco/source/tb/femc_tb_ahb.sv",
   "build/eco/source/tb/femc_tb.sv"
  ],
  "inc": [
   "build/eco/source/tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=opcodes",
   "+test=sync",
   "+test=fetch_add",
   "+test=hazards",
   "+test=nack",
   "+test=ecc",
   "+test=credits",
   "+test=core_reset",
   "+test=replay",
   "+test=workload",
   "+test=random",
   "+test=barrier_hotspot"
  ],
  "instance": "dut.u_bank0"
 },
 "spec": "doc/specification.rst",
 "model": "model/femc_ref.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/femc_bank.sdc"
  ]
 },
 "goal": {
  "figure": "bench_requests_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
