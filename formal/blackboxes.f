--blackboxed-module dit_pe_array
--blackboxed-module dit_operand_steer
--blackboxed-module dit_packer
--blackboxed-module dit_grad_out
--blackboxed-module dit_bank_pair
--blackboxed-module dit_regs
--blackboxed-module dit_counters
--blackboxed-module dit_reset_sync
--blackboxed-module dit_clock_mux
--blackboxed-module dit_clock_gate
--blackboxed-module dit_sram_64x256
--blackboxed-module dit_stream_skid
