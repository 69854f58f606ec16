{
 "top": "femc_bank",
 "files": [
  "rtl/common/femc_secded_pkg.sv",
  "rtl/common/femc_clock_gate.sv",
  "rtl/common/femc_ram_128x64.sv",
  "rtl/common/femc_ram_64x64.sv",
  "rtl/common/femc_reset_sync.sv",
  "rtl/common/femc_secded_decode.sv",
  "rtl/common/femc_secded_encode.sv",
  "rtl/common/femc_sync.sv",
  "rtl/bank/femc_bank_pkg.sv",
  "rtl/bank/femc_bank.sv",
  "rtl/bank/femc_bank_decide.sv",
  "rtl/bank/femc_bank_dram.sv",
  "rtl/bank/femc_bank_entry.sv",
  "rtl/bank/femc_bank_fetch_add.sv",
  "rtl/bank/femc_bank_fifo.sv",
  "rtl/bank/femc_bank_find_first.sv",
  "rtl/bank/femc_bank_response.sv",
  "rtl/bank/femc_bank_store_data.sv",
  "rtl/bank/femc_bank_tag.sv",
  "rtl/bank/femc_bank_tracker.sv",
  "rtl/bank/femc_bank_wait_table.sv",
  "rtl/bank/femc_bank_waiter.sv"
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
   "rtl/port/femc_port.sv",
   "rtl/port/femc_port_allocator.sv",
   "rtl/port/femc_port_credit_counter.sv",
   "rtl/port/femc_port_request_crossbar.sv",
   "rtl/port/femc_port_request_input.sv",
   "rtl/port/femc_port_response_buffer.sv",
   "rtl/port/femc_port_response_crossbar.sv",
   "rtl/port/femc_port_response_input.sv",
   "rtl/port/femc_port_round_robin.sv",
   "rtl/port/femc_port_voq_buffer.sv",
   "rtl/top/femc_register_pkg.sv",
   "rtl/top/femc.sv",
   "rtl/top/femc_ahb_slave.sv",
   "rtl/top/femc_bridge_core.sv",
   "rtl/top/femc_counters.sv",
   "rtl/top/femc_error_capture.sv",
   "rtl/top/femc_reset_retime.sv",
   "rtl/top/femc_retime.sv",
   "tb/femc_tb_pkg.sv",
   "tb/femc_tb_router.sv",
   "tb/femc_tb_dram.sv",
   "tb/femc_tb_ahb.sv",
   "tb/femc_tb.sv"
  ],
  "inc": [
   "tb"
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
   "+test=fabric_reset",
   "+test=replay",
   "+test=workload",
   "+test=random"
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
