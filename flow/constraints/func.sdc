# Functional mode, 1,067 MHz grade

source flow/constraints/budgets.sdc
source flow/constraints/functional.sdc
