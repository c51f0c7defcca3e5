# Jaconet-EQ routing and final-report settings, read by flow/config.mk

# Routing and final report
export PRE_FINAL_REPORT_TCL = flow/pre_final_report.tcl
