set design $::env(DESIGN)
set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set_thread_count $::env(THREADS)

# technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach block $::env(BLOCKS) {
  read_lef $::env(BUILD)/$block/$block.lef
}

# timing corners
# Placement and the block views read one corner, the slow one unless CORNER names another. From the
# clock tree on, CORNERS may load slow and fast together, so that hold is repaired at the fast corner.
# Standard cells come first so that the session works in ps and fF. The kit's libraries warn about
# timing groups on output pins, which are harmless.
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set corners [list $corner]
if {[info exists ::env(CORNERS)] && ![info exists ::env(CORNER)]} {
  set corners $::env(CORNERS)
  define_corners {*}$corners
}
suppress_message STA 1212
foreach lib_corner $corners {
  set corner_flag {}
  if {[llength $corners] > 1} {
    set corner_flag [list -corner $lib_corner]
  }
  set tag [dict get {slow SS typical TT fast FF} $lib_corner]
  foreach vt {RVT LVT SLVT} {
    read_liberty {*}$corner_flag $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_flag $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty {*}$corner_flag $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_flag $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_flag $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro $::env(MACROS) {
    read_liberty {*}$corner_flag $lib_dir/$macro.lib
  }
  foreach block $::env(BLOCKS) {
    read_liberty {*}$corner_flag $::env(BUILD)/$block/${block}_$lib_corner.lib
  }
}
