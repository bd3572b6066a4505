# ============================================================================
# hram.pads.f
# Sources of the HyperRAM pad harness
# ============================================================================
rtl/common/figurehead_pkg.sv
rtl/common/sync_bits.sv
rtl/common/io_cells.sv
rtl/common/reset_sync.sv
rtl/common/gray_time_sync.sv
rtl/top/clock_monitor.sv
rtl/top/clock_reset.sv
rtl/hyperram/hyperram_io.sv
rtl/hyperram/hyperram_bus.sv
rtl/hyperram/capture_writer.sv
rtl/hyperram/hyperram_controller.sv
flow/ooc/hram.pads.sv
