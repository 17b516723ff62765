{
 "top": "cma",
 "files": [
  "rtl/cma_pkg.sv",
  "rtl/cma_clock_gate.sv",
  "rtl/cma_sync.sv",
  "rtl/cma_reset_sync.sv",
  "rtl/cma_register_port.sv",
  "rtl/cma_register_file.sv",
  "rtl/cma_register_block.sv",
  "rtl/cma_ingest.sv",
  "rtl/cma_pair_generator.sv",
  "rtl/cma_crossbar.sv",
  "rtl/cma_bank_ram.sv",
  "rtl/cma_counter_step.sv",
  "rtl/cma_bank_slice.sv",
  "rtl/cma_singles_ram.sv",
  "rtl/cma_singles_slice.sv",
  "rtl/cma_readout_sequencer.sv",
  "rtl/cma_output_fifo.sv",
  "rtl/cma_readout.sv",
  "rtl/cma.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 12.5,
   "target_ns": 12.5
  },
  {
   "port": "reg_clk",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "cma_tb",
  "files": [
   "tb/cma_model.sv",
   "tb/cma_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=frame_edges +seed=1",
   "+test=saturation +seed=1",
   "+test=readout_traffic +seed=1",
   "+test=bank_queues +seed=1",
   "+test=region_window +seed=1",
   "+test=core_reset +seed=1",
   "+test=register_reset +seed=1",
   "+test=workload +seed=1",
   "+test=register_map +seed=1"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "tb/cma_model.sv",
 "macros": [
  "sky130_sram_2kbyte_1rw1r_32x512_8",
  "sky130_sram_1kbyte_1rw1r_32x256_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/cma_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_updates_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "A 100-fps, Time-Correlated Single-Photon-Counting-Based Fluorescence-Lifetime Imager in 130-nm CMOS"
  ]
 }
}