# dce_slice, functional mode

set sdc_mode func
set core_period 1176

source [file join [file dirname [info script]] dce_slice.common.sdc]
