# placed timing at the slow corner
# Clocks are still ideal here; the uncertainty and the 5% derates come from
# the constraints, and the scan and clock-gate cells are in the netlist.
set report $::env(REPORTS_DIR)/3_place_slow.rpt
report_wns > $report
report_tns >> $report
report_checks -path_delay max -scenes slow -group_path_count 40 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $report
