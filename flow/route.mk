# Jaconet-EQ routing and final-report settings, read by flow/config.mk

# Global route
# Size up the drivers that repair_design leaves over the slew limit
export PRE_GLOBAL_ROUTE_TCL = flow/pre_global_route.tcl

# Routing and final report
export PRE_FINAL_REPORT_TCL = flow/pre_final_report.tcl
