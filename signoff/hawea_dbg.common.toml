# shared by every release's configuration: modes, macros, scan, power, port drivers and crossings

# each configuration names its mclk grade in [vars]; the grade's figures come first
[[mode]]
name = "func"
sdc = ["constraints/mclk_$grade.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# every port is driven by a BUFx4 and loads 4 fF, as the integration notes give
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan ports in shift: the tester's budget, a shared 10 ns scan clock
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite HTRANS bit 0 only tells SEQ from NONSEQ and BUSY from IDLE; a single-beat slave takes every NONSEQ and SEQ alike and ignores IDLE and BUSY"

# crossings between mclk, cclk and fclk, and the reset inputs
[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_stall.stopped", "g_record_fifo[*].u_fifo.read_gray", "g_record_fifo[*].u_fifo.write_gray", "u_cluster_bridge.far_acknowledge", "u_cluster_bridge.near_request", "u_cluster_command.done_level", "u_cluster_command.skipped_level", "u_cluster_events.read_pointer", "u_cluster_events.write_pointer", "u_cluster_memory_guard.a_acknowledge", "u_cluster_memory_guard.a_request", "u_cluster_memory_guard.b_acknowledge", "u_cluster_memory_guard.b_request", "u_event_core.cluster_step_request", "u_event_core.fabric_step_request", "u_event_core.stop_cmd", "u_event_core.trace_stop_cmd", "u_fabric_cluster_guard.a_acknowledge", "u_fabric_cluster_guard.a_request", "u_fabric_cluster_guard.b_acknowledge", "u_fabric_cluster_guard.b_request", "u_fabric_command.done_level", "u_fabric_command.skipped_level", "u_fabric_events.read_pointer", "u_fabric_events.write_pointer", "u_fabric_memory_guard.a_acknowledge", "u_fabric_memory_guard.a_request", "u_fabric_memory_guard.b_acknowledge", "u_fabric_memory_guard.b_request", "u_memory_bridge.far_acknowledge", "u_memory_bridge.near_request"]
reason = "two-flop synchronizers: Gray FIFO pointers, the guards' request and acknowledge levels, the bridges' four-phase request and acknowledge, the command levels and the per-port stopped reports"

[[crossing]]
scheme = "reset"
from = ["mrst_n"]
to = ["u_memory_reset.first_stage", "u_memory_reset.reset"]
modes = ["func"]
reason = "asynchronous reset input, released through the mclk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["crst_n"]
to = ["u_cluster_reset.first_stage", "u_cluster_reset.reset"]
modes = ["func"]
reason = "asynchronous reset input, released through the cclk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["frst_n"]
to = ["u_fabric_reset.first_stage", "u_fabric_reset.reset"]
modes = ["func"]
reason = "asynchronous reset input, released through the fclk reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cluster_events.entries", "u_fabric_events.entries"]
to = ["u_cluster_events.read_match", "u_fabric_events.read_match"]
reason = "event FIFO entries, read in mclk only below the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_event_core.step_port"]
to = ["u_cluster_command.port_held", "u_fabric_command.port_held"]
reason = "step port number, held stable while the synchronized step request is high"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.write", "u_ahb_slave.write_data", "u_ahb_slave.address"]
to = ["u_cluster_bridge.reg_write", "u_memory_bridge.reg_write", "u_cluster_bridge.reg_wdata", "u_memory_bridge.reg_wdata", "u_cluster_bridge.reg_addr", "u_memory_bridge.reg_addr"]
reason = "bridge address, write and data, held in the fclk slave while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_cluster_bridge.far_error", "u_memory_bridge.far_error", "u_cluster_bridge.far_read_data", "u_memory_bridge.far_read_data"]
to = ["u_ahb_slave.ahb_hrdata", "u_ahb_slave.done", "u_ahb_slave.error_first"]
reason = "bridge read data and error, held in the far domain while the synchronized acknowledge is high"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan outputs carry chain data only in mode shift, where one scan clock drives every chain; in func nothing reads them"
