# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_root [file normalize [file dirname [info script]]/../build/flow]
set lib_dir $build_root/lib
set threads 4
set site asap7sc7p5t

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# LIBERTY
# Unzipped copies of the platform's libraries sit in build/flow/lib. LVT comes
# first, so that it names the flip-flops, ties and clock buffers.
set vt_names {LVT RVT SLVT}

proc stdcell_libs {corner} {
  global lib_dir vt_names
  set libs {}
  foreach vt $vt_names {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123} {
      lappend libs $lib_dir/asap7sc7p5t_[format $group $vt $corner].lib
    }
  }
  return $libs
}

# The fakeregfile Liberty has one typical view, used at every corner.
set macro_names {fakeregfile_128x64 fakeregfile_64x64}
set macro_libs {}
set macro_lefs {}
foreach macro $macro_names {
  lappend macro_libs $platform_dir/lib/NLDM/$macro.lib
  lappend macro_lefs $platform_dir/lef/$macro.lef
}

# CELL CHOICE
# DFFHQx4 has no scan twin, so flip-flops map to DFFHQNx1 and are swapped to SDFHx1 later.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set scan_flop_prefix SDFHx1_ASAP7_75t_
set lockup_cell DLLx1_ASAP7_75t_L
set clock_gate_cell ICGx1_ASAP7_75t_R
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_L
set slvt_share_limit 0.25

# HIERARCHY
# The channel between the bank columns is shared by the top's plan and the
# fold strip's width. It sits on the 0.432 um grid common to sites and tracks.
set partitions {}
set channel_x 11.664
set partition_chain_order {}
set macro_orientations {}
set max_channel_width 12.0
