# Nets whose wires the in-place route of the ECO removes before its first
# attempt, one a line. Each is the net of a pin that stopped an earlier
# in-place route of the same edited block with DRT-1231 ("Pin INST/PIN does
# not have access point"); route_access.py found it from that stop's log.
# The frozen design and the edit repeat exactly, so the same stop would come
# again, about 45 minutes into the route.
#
# u_dp_out.fifo_count\[2\]$_SDFF_PP0_/SI, in the third pass of the route of
# the release build's edited block (runs/eco.rst, "Route in the real
# database on the release build's block")
_00508_
#
# u_class_lists.g_next\[1\].pointer\[5\]$_DFF_P_/SI, in the third pass of the
# first attempt of the build from empty at f52241d (runs/eco.rst, "In-place
# route as the default")
_11899_
