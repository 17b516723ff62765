rtl/cma_pkg.sv
rtl/cma_clock_gate.sv
rtl/cma_sync.sv
rtl/cma_reset_sync.sv
rtl/cma_register_port.sv
rtl/cma_register_file.sv
rtl/cma_register_block.sv
rtl/cma_ingest.sv
rtl/cma_pair_generator.sv
rtl/cma_crossbar.sv
rtl/cma_bank_ram.sv
rtl/cma_counter_step.sv
rtl/cma_bank_slice.sv
rtl/cma_singles_ram.sv
rtl/cma_singles_slice.sv
rtl/cma_readout_sequencer.sv
rtl/cma_output_fifo.sv
rtl/cma_readout.sv
rtl/cma.sv
