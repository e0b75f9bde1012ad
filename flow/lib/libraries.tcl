# ============================================================================
# libraries.tcl : Liberty and LEF file lists of the platform copy
# ============================================================================

proc stdcell_libs {corner flavors {groups {AO INVBUF OA SIMPLE SEQ}}} {
  set tag [dict get $::corner_tag $corner]
  set files {}
  foreach flavor $flavors {
    foreach group $groups {
      set found [glob -nocomplain [file join $::platform_dir lib NLDM \
        asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_*.lib*]]
      if {[llength $found] == 0} {
        error "no $group library for ${flavor}VT at $tag in $::platform_dir"
      }
      # The SIMPLE group ships a second RVT release at FF: take the older one,
      # the same release as the other corners.
      lappend files [lindex [lsort $found] 0]
    }
  }
  return $files
}

proc macro_libs {} {
  lmap macro $::macro_masters {file join $::platform_dir lib NLDM $macro.lib}
}

proc macro_lefs {} {
  lmap macro $::macro_masters {file join $::platform_dir lef $macro.lef}
}

proc stdcell_lefs {flavors} {
  set files [list [file join $::platform_dir lef asap7_tech_1x_201209.lef]]
  foreach flavor $flavors {
    lappend files [file join $::platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
  }
  return $files
}
