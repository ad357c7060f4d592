# dce_top, functional mode

set sdc_mode func
set core_period 1176
set fabric_period 2000
set jtag_period 20000

source [file join [file dirname [info script]] dce_top.common.sdc]
