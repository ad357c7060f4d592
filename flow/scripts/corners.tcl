# Cell libraries of the slow and fast corners

set platform $::env(PLATFORM_DIR)

# define one timing corner a library set: slow for setup, fast for hold
define_corners slow fast
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set lib_corner_names {slow SS fast FF}

foreach {scene lib_corner} $lib_corner_names {
  set liberty_files {}
  foreach vt {RVT LVT SLVT} {
    foreach {group date} $lib_dates {
      set name $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_${date}.lib
      if {[file exists $name.gz]} {
        lappend liberty_files $name.gz
      } else {
        lappend liberty_files $name
      }
    }
  }

  # The macros ship one typical view, read into both corners; the SDC derates it.
  foreach macro $macro_masters {
    lappend liberty_files $platform/lib/NLDM/$macro.lib
  }

  # add the hardened slice's view of this corner
  set slice_view_variable SLICE_LIB_$lib_corner
  if {[info exists ::env($slice_view_variable)]} {
    lappend liberty_files $::env($slice_view_variable)
  }

  foreach name $liberty_files {
    read_liberty -corner $scene $name
  }
  puts "corners: read [llength $liberty_files] libraries into $scene ($lib_corner)"
}
