# Detailed routing, fill and the final database
read_db $::env(FLOW_BUILD)/global_route.odb
set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# A marker report after every pass shows where the late passes spend
# their time (route_drc.rpt-N.rpt); the reports do not change the route.
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -output_maze $reports/route_maze.log \
  -drc_report_iter_step 1 \
  -droute_end_iter 64 \
  -verbose 1

# Keep the routed database before fill, so that a fill failure costs no routing
write_db $::env(FLOW_BUILD)/route.odb

# Fill without decaps, which could break spacing to the finished wires. Rows
# that hold SLVT cells take the SLVT fillers (DPL-0050 without them).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
report_design_area

write_db $::env(FLOW_BUILD)/final.odb
write_def $::env(FLOW_BUILD)/final.def
