rtl/hawea_dbg_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/revision_bit.sv
rtl/crossing_guard.sv
rtl/field_comparator.sv
rtl/port_monitor.sv
rtl/stall_controller.sv
rtl/port_registers.sv
rtl/command_sync.sv
rtl/event_fifo.sv
rtl/trigger_sequencer.sv
rtl/event_core.sv
rtl/fifo_ram.sv
rtl/trace_bank.sv
rtl/trace_compressor.sv
rtl/record_fifo.sv
rtl/trace_merge.sv
rtl/register_decoder.sv
rtl/register_bridge.sv
rtl/ahb_slave.sv
rtl/hawea_dbg.sv
