# Implementation constraints, 1,067 MHz grade

source flow/constraints/budgets.sdc
source flow/constraints/implementation.sdc
