# lisboa_acq flow settings

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master fakeram_256x128
set macro_lef $lef_dir/$macro_master.lef
set macro_lib $lib_dir/$macro_master.lib

# Liberty files of one corner (SS, TT, FF) and threshold voltage (RVT, LVT, SLVT)
proc corner_libs {corner vt} {
  global lib_dir
  return [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

# Sessions. FLOW_THREADS pins another count for a run beside other jobs.
set flow_threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
# The detailed router runs alone, on 14 of the 15 cores
set route_threads 14

# Corners and threshold voltages
set slow_corner SS
set flow_vts {RVT LVT SLVT}
set slvt_max_fraction 0.32

# Cells kept out of the netlist. The x4 flops with Q have no scan twin, so flops map to the QN
# flops (DFFHQNx1, DFFLQNx1) that SDFH and SDFL replace one for one.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Synthesis
set synth_flop_vt RVT
set synth_logic_vt LVT
set synth_clock_period_ps 1000
set synth_driver_cell BUFx2_ASAP7_75t_R
set synth_load_ff 3.9
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_flops 4
set tie_high_cell {TIEHIx1_ASAP7_75t_R H}
set tie_low_cell {TIELOx1_ASAP7_75t_R L}

# Inputs asynchronous to clk, bounded by set_max_delay alone
set asynchronous_ports {ncr_ref rst_n}

# Registers that stay plain flops: synchronizers, the reset synchronizer and the reset pipeline
set unscanned_modules {acq_sync acq_reset_sync}
set unscanned_top_registers {reset_stage_a reset_stage_b}

# Floorplan
set core_utilization 0.53
set aspect_ratio 1.3
set core_margin 1.35
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# Core outline fixed at RTL freeze (specification, "RTL freeze"), in um: 695 rows, on which the
# SRAM pins fall on M4 tracks
set frozen_core_um {243.648 187.650}

# SRAM row: four facing pairs along the north edge, pins of both macros facing the channel
set sram_channel 14.0
set sram_pair_orients {R180 MX}
set macro_halo 2.0
set channel_blockage_density 30

# Wells and taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan
set scan_chains 16
set scan_swap {DFFHQNx SDFHx DFFLQNx SDFLx}

# Pins: edge, layer and order of each group, south to north and west to east. Each chain's
# scan_in and scan_out sit together, and clk takes the centre of the south edge.
set south_pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain == $scan_chains / 2} {
    lappend south_pins rst_n ncr_ref clk scan_en test_mode
  }
  lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set pin_groups [list \
  west  M4 {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid s_axis_tready} \
  east  M4 {m_axis_tdata* m_axis_tid* m_axis_tuser* m_axis_tlast m_axis_tvalid m_axis_tready} \
  south M5 $south_pins]
set centre_pin clk
set pin_length 0.2

# Routing layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# Power grid
set grid_rail_width 0.018
set grid_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 1.0}
set grid_m6 {width 0.288 spacing 0.096 pitch 4.32 offset 1.0}
set grid_m7 {width 0.288 spacing 0.096 pitch 4.32 offset 2.0}
# M8 and M9 keep 1 um between straps, because the kit's rules M8.S.8 and M9.S.8 ask for it beside
# any edge longer than 1 um, whatever the width; narrow straps at minimum spacing break them.
set grid_m8 {width 1.6 spacing 1.0 pitch 5.2 offset 0.3}
set grid_m9 {width 1.6 spacing 1.0 pitch 5.2 offset 0.3}
set grid_macro_m5 {width 0.12 spacing 0.072 pitch 1.08 offset 1.0 count 14}
set grid_dense_span {0.5 0.85}
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Bumps: alternating VDD and VSS on a square array, fed to the M9 straps under each pad
set bump_pitch 50.0
set bump_pad 16.0

# Placement
set place_density 0.60
set setup_margin_ps 0
set repair_iterations 300

# Settings of a test case, read over these
if {[info exists ::env(FLOW_CONFIG_OVERLAY)]} {
  source $::env(FLOW_CONFIG_OVERLAY)
}
