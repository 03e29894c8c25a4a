# ----------------------------------------------------------------------------
# synth.tcl : flat Yosys synthesis to ASAP7 at the SS corner
# ----------------------------------------------------------------------------
yosys -import

set top       $::env(DESIGN)
set build     $::env(BUILD_DIR)
set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM
set period_ps 1250
set window_depth [expr {[info exists ::env(WINDOW_DEPTH)] ? $::env(WINDOW_DEPTH) : 4}]

# ============================================================================
# Libraries
# ============================================================================
# LVT gives the flops and the bulk of the logic. The RVT views only resolve
# the cells that the clock wrappers instantiate, and the macros are black
# boxes read from their single Liberty view.
set cell_libs [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set wrapper_libs [list \
  $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
set macro_libs [list \
  $lib_dir/fakeregfile_64x64.lib \
  $lib_dir/fakeram_256x64.lib]

# Flops without a scan twin are barred, so that every register maps to a
# DFFHQN that the scan swap can replace with an SDFH.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}

foreach lib [concat $cell_libs $wrapper_libs $macro_libs] {
  read_liberty -lib $lib
}

# ============================================================================
# Elaboration
# ============================================================================
# The ordering window depth is the one parameter that the plan leaves open.
# make passes it, and the RTL default stands otherwise.
set parameters {}
if {[info exists ::env(WINDOW_DEPTH)] && $::env(WINDOW_DEPTH) ne ""} {
  lappend parameters -G WINDOW_DEPTH=$::env(WINDOW_DEPTH)
}
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$parameters {*}$::env(RTL_FILES)
hierarchy -check -top $top

# ============================================================================
# Generic synthesis
# ============================================================================
synth -top $top -flatten -run :fine
synth -top $top -flatten -run fine: -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Register cells take the name of the bit that they drive, so that the
# equivalence check can pair them with the RTL registers.
splitnets
yosys rename -wire t:*DFF*

# ============================================================================
# Mapping
# ============================================================================
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt

setundef -zero

set ::env(TMPDIR) /tmp
abc -D $period_ps -script $::env(FLOW_DIR)/abc_delay.script {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# ============================================================================
# Netlist and reports
# ============================================================================
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
set stat_args $liberty_args
foreach lib [concat $wrapper_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o $build/reports/synth_stat.txt stat {*}$stat_args

# Cell count by kind. Logic excludes buffers, ties, flops, clock gates and
# macros, so that it can be set against the plan's size.
set counts [dict create total 0 macros 0 flops 0 clock_gates 0 buffers 0 ties 0 logic 0]
set stat [open $build/reports/synth_stat.txt]
foreach line [split [read $stat] \n] {
  if {![regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> count cell]} {
    continue
  }
  if {![regexp {_ASAP7_75t_|^fake} $cell]} {
    continue
  }
  switch -regexp -- $cell {
    {^fake}          { set kind macros }
    {^(DFF|SDF)}     { set kind flops }
    {^ICG}           { set kind clock_gates }
    {^(BUF|HB)}      { set kind buffers }
    {^TIE}           { set kind ties }
    default          { set kind logic }
  }
  dict incr counts $kind $count
  dict incr counts total $count
}
close $stat
set report [open $build/reports/synth_cells.txt w]
dict for {kind count} $counts {
  puts $report [format "%-12s %8d" $kind $count]
}
close $report
