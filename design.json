{
 "top": "lds_top",
 "files": [
  "rtl/lds_top.v",
  "rtl/lds_reset_sync.v",
  "rtl/lds_req_buffer.v",
  "rtl/lds_scheduler.v",
  "rtl/lds_issue.v",
  "rtl/lds_return_merge.v",
  "rtl/lds_result_queue.v",
  "rtl/lds_queue_ram.v",
  "rtl/lds_ring_head.v",
  "rtl/lds_queue_bist.v",
  "rtl/lds_bist_control.v",
  "rtl/lds_partition.v",
  "rtl/lds_lane_regs.v",
  "rtl/lds_bank.v",
  "rtl/lds_bank_ram.v",
  "rtl/lds_atomic_pair.v",
  "rtl/lds_atomic_unit.v",
  "rtl/lds_return_xbar.v",
  "rtl/lds_bank_bist.v",
  "rtl/lds_ring_segment.v",
  "rtl/lds_sync.v",
  "rtl/lds_clock_gate.v"
 ],
 "inc": [
  "rtl"
 ],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "spec": "doc/interface.rst",
 "model": "model/lds_ref.py",
 "platform": "asap7",
 "lineage": {
  "kind": "own",
  "documents": [
   "Malchin-LDS requirements",
   "Malchin-LDS architecture",
   "Malchin-LDS design review"
  ]
 },
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "lds_tb",
  "files": [
   "tb/lds_tb.sv"
  ],
  "inc": [
   "tb",
   "rtl"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=basic",
   "+test=conflict",
   "+test=atomics",
   "+test=queues",
   "+test=watermark",
   "+test=resets",
   "+test=ring",
   "+test=bist",
   "+test=bist_fault +stuck_scope=u_partition2 +stuck_ram=u_bank5 +stuck_bit=17",
   "+test=bist_fault +stuck_scope=u_queue_b +stuck_ram=u_ram3 +stuck_mask_bit=17",
   "+test=bist_fault +stuck_scope=u_queue_a +stuck_ram=u_ram6 +coupling_bit=9",
   "+test=workload"
  ],
  "timescale": "1ns/1ps"
 },
 "macros": [
  "fakeregfile_64x64",
  "fakeram7_256x32",
  "lds_partition"
 ],
 "flow": {
  "config": "flow/top/config.mk",
  "sdc": [
   "constraints/lds_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_read_dwords_per_cycle",
  "claimed": 16.0
 }
}
