# Functional mode, 800 MHz grade

set core_period 1250
source [file join [file dirname [info script]] func_common.sdc]
