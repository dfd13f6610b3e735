# Nets that the in-place route of the kit update unwired before its first
# attempt at commit a02cbda (release 1.1), where this list was
# eco/route_unwire.txt. They are numbered names of that netlist, so no make
# target reads this file.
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
