rtl/srg_pkg.sv
macros/fakeram7_128x64.sv
macros/fakeram7_64x256.sv
macros/fakeram_256x64.sv
rtl/sram_128x64.sv
rtl/sram_256x64.sv
rtl/sram_64x256.sv
rtl/srg.sv
rtl/srg_build.sv
rtl/srg_build_admit.sv
rtl/srg_build_buffer.sv
rtl/srg_build_classify.sv
rtl/srg_build_entries.sv
rtl/srg_build_fit.sv
rtl/srg_build_format.sv
rtl/srg_build_join.sv
rtl/srg_build_merge.sv
rtl/srg_build_out_queue.sv
rtl/srg_build_queue.sv
rtl/srg_build_rows.sv
rtl/srg_cascade.sv
rtl/srg_cascade_chunk.sv
rtl/srg_clock_gate.sv
rtl/srg_clock_mux.sv
rtl/srg_passthru.sv
rtl/srg_regs_core.sv
rtl/srg_regs_fabric.sv
rtl/srg_test_mux.sv
rtl/srg_reset_sync.sv
rtl/srg_slice.sv
rtl/srg_slice_arrival.sv
rtl/srg_slice_first_one.sv
rtl/srg_slice_init.sv
rtl/srg_slice_lap_parity.sv
rtl/srg_slice_normalize.sv
rtl/srg_slice_port.sv
rtl/srg_slice_record.sv
rtl/srg_slice_scan.sv
rtl/srg_slice_segment.sv
rtl/srg_slice_thermometer.sv
rtl/srg_sync.sv
rtl/srg_scan_stage.sv
rtl/srg_window.sv
rtl/srg_window_bank.sv
rtl/srg_window_grant.sv
rtl/srg_window_update.sv
tb/srg_ref_model_pkg.sv
tb/srg_tb.sv
