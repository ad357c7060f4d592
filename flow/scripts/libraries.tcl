# Cell libraries

set platform $::env(PLATFORM_DIR)

# choose the corner
if {![info exists corner]} {
  set corner SS
}
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

set liberty_files {}
foreach vt {RVT LVT SLVT} {
  foreach {group date} $lib_dates {
    set name $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
    if {[file exists $name.gz]} {
      lappend liberty_files $name.gz
    } else {
      lappend liberty_files $name
    }
  }
}

# The macros ship one typical view, used at every corner
foreach macro $macro_masters {
  lappend liberty_files $platform/lib/NLDM/$macro.lib
}
if {[info exists ::env(SLICE_LIB)]} {
  lappend liberty_files $::env(SLICE_LIB)
}

foreach name $liberty_files {
  read_liberty $name
}
