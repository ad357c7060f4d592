# dce_slice, scan shift

set sdc_mode shift
set core_period 10000

source [file join [file dirname [info script]] dce_slice.common.sdc]
