# ============================================================================
# asap7_libraries.tcl
# Liberty files of the cells and memories at one corner
# ============================================================================

# The flow maps to LVT, RVT and SLVT cells. The memories have a typical
# view only, which is read at every corner and derated by the SDC.
proc asap7_libraries {lib_dir corner} {
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                              SEQ 220123.lib SIMPLE 211120.lib.gz} {
      lappend libraries $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$release
    }
  }
  foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeregfile_64x64 fakeregfile_128x64} {
    lappend libraries $lib_dir/$macro.lib
  }
  return $libraries
}
