# Hand-off views

Generated files, written by `make handoff` (rps) and `make eco-handoff` (rps_eco) from the routed database of each: the abstract LEF and the Liberty timing models by `flow/scripts/views.tcl`, one corner a session, and the SDC of each mode by `flow/scripts/handoff_sdc.tcl`, resolved at SS so that it needs no procedure of the sign-off command. `make check-handoff-sdc` times each SDC against its sources. Sign-off compares these files with the views of the build it judges (`[[rebuilt]]`). Do not edit them by hand.
