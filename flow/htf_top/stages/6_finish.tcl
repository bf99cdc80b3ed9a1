# Stage 6 of the top: the shared fill and final database, then the top's
# own reports on the extracted layout

source flow/stages/6_finish.tcl

source flow/htf_top/route.tcl
source flow/htf_top/reports.tcl
report_partition_clocks [file join $reports 6_finish.partitions.rpt]
report_channel_nets [file join $reports 6_finish.channels.rpt]
report_scan_enable [file join $reports 6_finish.scan_en.rpt]
