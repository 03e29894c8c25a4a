# ----------------------------------------------------------------------------
# setup.tcl : ASAP7 views, corners and cell choices
# ----------------------------------------------------------------------------
set top      $::env(DESIGN)
set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# The kit's Liberty has timing groups on output pins, and the macros' view is
# read once for each corner under the same library name.
suppress_message STA 1212
suppress_message STA 1140

# ============================================================================
# Liberty by corner
# ============================================================================
# SS serves setup and FF hold. Mapping stays in LVT. RVT is read only for the
# cells that the clock wrappers instantiate and for the port driver that the
# constraints name, and SLVT only for the shared mc_clk path. The macros have one typical view, which serves both
# corners and is derated in the constraints.
define_corners ss ff

foreach corner {ss ff} tag {SS FF} {
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_LVT_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_LVT_${tag}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_LVT_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_LVT_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_RVT_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_SLVT_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_SLVT_${tag}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

# ============================================================================
# LEF
# ============================================================================
set lef_files [list \
  $lef_dir/asap7_tech_1x_201209.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/fakeregfile_64x64.lef \
  $lef_dir/fakeram_256x64.lef]

# ============================================================================
# Cell choices
# ============================================================================
# The weakest drives are barred against congestion, as in the platform.
# Scan flops come only from the scan swap, no RVT cell is added, and SLVT
# cells come only from the clock stage's own swap.
set dont_use_patterns {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *_ASAP7_75t_R *_ASAP7_75t_SL
}

# Called once the design is loaded, because set_dont_use needs a network.
proc apply_dont_use {} {
  foreach pattern $::dont_use_patterns {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}
