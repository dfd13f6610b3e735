# Modes, macros, crossings and goals of rps and of its kit-update ECO, rps_eco

# modes
[[mode]]
name = "func"
sdc = ["constraints/rps_func.sdc", "constraints/rps_func_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rps_shift.sdc"]

# SRAMs from the kit, with the project's simulation models
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["tb/models/fakeregfile_128x64.sv"]

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.mgmt_req"]
reason = "request level of the four-phase handshake, into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_ack"]
reason = "acknowledge level of the four-phase handshake, into clk_mgmt"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write", "u_reg_port.held_addr", "u_reg_port.held_wdata"]
reason = "held from the rise of the request until it drops, and read in the core only while the synchronized request is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt_reset_sync.q"]
to = ["u_reg_port.u_mgmt_rst_sync.first_stage"]
reason = "synchronized mgmt reset, into clk_core, where it clears the register port's kept write"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_rdata"]
reason = "held from the rise of the acknowledge, and taken by the mgmt side only on the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous pin into the two-flop core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_mgmt_n"]
modes = ["func"]
reason = "asynchronous pin into the two-flop mgmt reset synchronizer"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched after placement, and the RTL ties scan_out low and reads no scan_in"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are word aligned, so the two low bits of the byte address are ignored"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "DLLx1 lockup latch between the clk_mgmt head of one chain and its clk_core flops"

[power]
macro_mw = { fakeram7_64x256 = 3.0, fakeregfile_128x64 = 1.5 }

# Outline at 52% starting utilization, 462 rows (flow/scripts/floorplan.tcl)
[[goal]]
figure = "die_width_um"
min = 258.11
max = 258.13

[[goal]]
figure = "die_height_um"
min = 129.05
max = 129.07
