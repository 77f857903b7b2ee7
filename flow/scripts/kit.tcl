# ASAP7 views used by every stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Flops and clock buffers come from the first flavour.
set flavours {RVT LVT SLVT}
set flavour_suffix {RVT R LVT L SLVT SL}

# Corners by role
set corner_tags {slow SS typical TT fast FF}

# Cell Liberty of one corner, all flavours
proc cell_libs {corner} {
  global lib_dir flavours corner_tags
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach flavour $flavours {
    lappend files {*}[lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavour}_${tag}_nldm_*]]
  }
  return $files
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $flavour_suffix $flavour]_1x_220121a.lef
}

# Cells kept out of mapping and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DLL* DHL*}

set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set buffer_cell BUFx2_ASAP7_75t_R
set tap_cell TAPCELL_ASAP7_75t_R
set site asap7sc7p5t

# Largest share of SLVT cells, in percent
set slvt_limit 28

# Longest scan chain
set scan_chain_limit 3000

# Scan flop pair
set plain_flop DFFHQNx1_ASAP7_75t_R
set scan_flop SDFHx1_ASAP7_75t_R
