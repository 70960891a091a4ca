// ----------------------------------------------------------------------------
// bench.f
// File list of the top-level testbench
// ----------------------------------------------------------------------------
--timescale 1ns/1ps
rtl/reset_synchronizer.v
rtl/clock_gate.v
rtl/line_memory.v
rtl/line_buffer_controller.v
rtl/vertical_resampler.v
rtl/horizontal_resampler.v
rtl/edge_demosaic.v
rtl/configuration_shadow.v
rtl/pixel_domain.v
rtl/register_bank.v
rtl/output_stage.v
rtl/binned_demosaic.v
sim/fakeram7_2048x39.v
sim/ICGx1_ASAP7_75t_L.v
model/binned_demosaic_model.sv
tb/binned_demosaic_tb.sv
