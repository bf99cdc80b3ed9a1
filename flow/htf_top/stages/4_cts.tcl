# Stage 4 of the top: clock trees, setup and hold repair at the slow and
# fast corners

foreach library [glob flow/lib/*.tcl] {
    source $library
}
source flow/htf_top/columns.tcl
source flow/htf_top/reports.tcl
source flow/htf_top/checks.tcl

flow::load_stage 3_place {slow fast}
source flow/htf_top/setup.tcl

# Estimates follow the extraction rules from the clock tree on. With the
# platform's average wire values the global routes put the clock 80 ps
# later than extraction did, and hold repair padded the hit inputs by up to
# 150 ps that setup then lacked.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
source flow/htf_top/clock.tcl

# Setup keeps some slack for the routes to come, hold a little for the
# partitions' final views and flat timing.
estimate_parasitics -placement
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 10
settle_strays
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
flow::report_built [file join [flow::results] reports 4_cts]
report_partition_clocks [file join [flow::results] reports 4_cts.partitions.rpt]
report_scan_enable [file join [flow::results] reports 4_cts.scan_en.rpt]

require_constrained_top
flow::require_legal_macros
flow::require_supplies
flow::save_stage 4_cts
