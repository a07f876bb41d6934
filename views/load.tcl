# Libraries of one corner for the routed top

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# Corner names and conditions as in the flow's settings. The SRAMs' fast view is characterized at -55 C.
proc read_corner {corner} {
  set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
  set macros [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
  read_liberty $::kit/lib/sg13g2_stdcell_$cells.lib
  foreach sram $::srams {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$macros.lib
  }
  read_liberty $::env(ABSTRACT)/ubm_chan_$corner.lib
}
