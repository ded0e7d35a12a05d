source flow/common.tcl
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)

# the constraints as sign-off reads them: one mode and corner a session, with the parasitics read first,
# since the port budgets take their reference register from the clock arrivals of this corner
load_final $corner

set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $sdc_file
write_sdc -no_timestamp $views_dir/devonport_aud_${mode}_[string tolower $corner].sdc
