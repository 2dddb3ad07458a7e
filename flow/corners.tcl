# Timing corners

# Read the other corners' libraries beside the slow ones of the set-up
set corner_tags {slow SS typical TT fast FF}
set slow_libraries {}
foreach library [get_libs *] { lappend slow_libraries [get_name $library] }
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  if {$tag ne "SS"} {
    foreach vt {LVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]
      }
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib
  }
}

# Give a mode one scene at each corner, named after the corner behind a prefix
# Every scene takes the macros' typical views, which are the only ones they have.
proc define_corner_scenes {mode prefix} {
  foreach corner $::corners {
    set tag [dict get $::corner_tags $corner]
    if {$tag eq "SS"} {
      set libraries $::slow_libraries
    } else {
      set libraries {fakeram_256x128 fakeram_256x64}
      foreach library [get_libs *_${tag}_*] { lappend libraries [get_name $library] }
    }
    define_scene $prefix$corner -mode $mode -liberty $libraries
  }
}
define_corner_scenes [get_name [lindex [get_modes] 0]] ""

# Apply the timer settings that keep the flow's timing in line with sign-off's
source tools/timing.tcl
puts "corners: [join $corners {, }]"
