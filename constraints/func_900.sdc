# Functional mode, 900 MHz grade
#
# The core period is 1,111 ps. The port budgets keep their values in ps, and
# the bounds of the crossings and of rst_n follow the core period.

set core_period 1111
source [file join [file dirname [info script]] func_common.sdc]
