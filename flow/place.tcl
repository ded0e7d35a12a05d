source flow/common.tcl
load_stage 3_1_gpl.odb
read_constraints

# repair cells
# the hold buffers are freed from the kit's bar on weak cells, since they are the cheapest delay for macro hold
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_buffer_cells]
estimate_parasitics -placement

# electrical rules
repair_design -verbose

# legal placement
detailed_placement
check_placement -verbose

# timing at the slow and fast corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent -verbose
repair_timing -hold -hold_margin $hold_margin_ps -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
check_constraints 3_2_place_check_setup.rpt
report_timing_summary
report_design_area

write_stage 3_2_place.odb
