# Implementation constraints, 1,200 MHz grade

source flow/constraints/g1200/budgets.sdc
source flow/constraints/implementation.sdc
