# Scan shift mode, 1,200 MHz grade

source flow/constraints/g1200/budgets.sdc
source flow/constraints/scan_shift.sdc
