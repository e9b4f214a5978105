read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# LIBERTY
# A stage that repairs hold names its corners in TIMING_CORNERS and gets one
# library set for each. The macros have a typical view only, so it serves
# every corner.
if {[info exists ::env(TIMING_CORNERS)] && [llength $::env(TIMING_CORNERS)] > 1} {
  define_corners {*}[string tolower $::env(TIMING_CORNERS)]
  foreach corner $::env(TIMING_CORNERS) {
    foreach lib [concat $::env(LIB_FILES_$corner) $::env(MACRO_LIBS)] {
      read_liberty -corner [string tolower $corner] $lib
    }
  }
} else {
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}
