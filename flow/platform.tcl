set pdk_cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set kit_dir $::env(KIT_DIR)

# LIBRARIES
set corner_libs(ss_100C_1v60) $pdk_cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set corner_libs(tt_025C_1v80) $pdk_cells/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set corner_libs(ff_n40C_1v95) $pdk_cells/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set slow_corner ss_100C_1v60
set typical_corner tt_025C_1v80
set fast_corner ff_n40C_1v95
set corners [list $slow_corner $typical_corner $fast_corner]

# EXTRACTION
# The kit's rule decks by corner, with the cut resistances that sign-off sets on them.
set rc_rules(ss_100C_1v60) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_rules(tt_025C_1v80) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set rc_rules(ff_n40C_1v95) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# SRAM views are typical only, so every corner reads the same Liberty and the SDC derates them.
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set sram_libs {}
set sram_lefs {}
foreach master $sram_masters {
  lappend sram_libs $kit_dir/${master}_TT_1p8V_25C.lib
  lappend sram_lefs $kit_dir/$master.lef
}

set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef

# CELLS
set tie_cell sky130_fd_sc_hd__conb_1
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set site unithd

# Enable and dual-output flops are kept out so that every register has a plain scan twin.
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sedfxtp_* sky130_fd_sc_hd__sedfxbp_*
  sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfbbp_*
  sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__sdfxbp_* sky130_fd_sc_hd__sdfrbp_* sky130_fd_sc_hd__sdfsbp_*
  sky130_fd_sc_hd__sdfbbp_* sky130_fd_sc_hd__sdfbbn_* sky130_fd_sc_hd__dlxbn_* sky130_fd_sc_hd__dlxbp_*
}
