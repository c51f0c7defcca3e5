# Scan shift mode, 1,067 MHz grade

source flow/constraints/budgets.sdc
source flow/constraints/scan_shift.sdc
