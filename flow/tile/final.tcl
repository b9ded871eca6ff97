set ::flow_sdc_later 1
source flow/open.tcl

# CHECKS
check_placement
report_design_area

save_stage final
