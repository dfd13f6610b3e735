# Nets whose wires the in-place route of the ECO removes before its first
# attempt, one a line. Each is the net of a pin that stopped an earlier
# in-place route of the same edited block with DRT-1231 ("Pin INST/PIN does
# not have access point"); route_access.py found it from that stop's log.
# The frozen design and the edit repeat exactly, so the same stop would come
# again, about 45 minutes into the route.
#
# No net of the present netlist has stopped the route.
