include = ["signoff/rps.limits.toml", "signoff/rps_common.toml"]
name = "rps_eco"
design = "design.json"

# -D odb=PATH judges another database at the updated capacitance, the frozen
# block's for the figures before the ECO
[vars]
flow = "build/eco"
odb = "$flow/rps.odb"

[files]
synth = "build/flow/1_synth.v"
odb = "$odb"
gds = "$flow/final.gds"

# Extraction at the kit update's wire capacitance (make eco-rc)
[[corner]]
name = "SS"
rcx = "build/eco/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/eco/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/eco/rcx_patterns.rules"

# Netlist and logic change by design: AOI221x1 becomes AO22x1 into NOR2x1,
# and the repair resizes and adds buffers. Equivalence with the synthesized
# netlist stands for the logic. Every other cell of the frozen block keeps its
# place, the macros among them. The three AOI221x1 cells are removed, and two
# inverters that the repair takes from x1 to x2 move one site in legalization.
[frozen]
start = "build/flow/rps.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_85657_", "_86806_", "_88842_", "_59971_", "_60153_"]
reason = "the ECO decomposes banned cells and repairs timing, so netlist and logic change; equivalence with the synthesized netlist proves the function, and the cells excepted from placement are the three decomposed AOI221x1 and the two inverters that move when resized"

# Hand-off views as make eco-handoff commits them, against the ones just built
[[rebuilt]]
committed = "handoff/rps_eco/rps.lef"
built = "$flow/views/rps.lef"

[[rebuilt]]
committed = "handoff/rps_eco/rps_*.lib"
built = "$flow/views/rps_*.lib"

[[rebuilt]]
committed = "handoff/rps_eco/rps_*.sdc"
built = "$flow/views/rps_*.sdc"
