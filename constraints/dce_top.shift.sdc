# dce_top, scan shift

set sdc_mode shift
set core_period 10000
set fabric_period 10000
set jtag_period 20000

source [file join [file dirname [info script]] dce_top.common.sdc]
