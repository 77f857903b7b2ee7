# ASAP7 views used by every stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Flops and clock buffers come from the first flavour.
set flavours {RVT LVT SLVT}
set flavour_suffix {RVT R LVT L SLVT SL}

# Corners by role
set corner_tags {slow SS typical TT fast FF}

# Cell Liberty of one corner, all flavours
# SIMPLE_RVT_FF lies in the kit twice, as 211120 and as 250407, and a glob
# reads it twice. Each part is read once, in the issue that sign-off reads.
set lib_issues {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
proc cell_libs {corner} {
  global lib_dir flavours corner_tags lib_issues
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach flavour $flavours {
    dict for {part issue} $lib_issues {
      lappend files $lib_dir/asap7sc7p5t_${part}_${flavour}_${tag}_nldm_$issue
    }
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

# Clock tree cells, and the buffer that delays a memory's clock
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set memory_clock_buffer BUFx4_ASAP7_75t_R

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

# Design repair
# Extracted slews ran up to 20% over the global-route estimate on wide
# fanouts, and one placement buffer with 106 loads reached routing 3% over
# the fast corner's slew limit (R4), so repair keeps a margin and a fanout
# limit at every stage.
set repair_margin 20
set max_fanout 24

# Global routing options of the level, which a level may extend
set global_route_args {}
