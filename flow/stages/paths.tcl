# Kit, approved library and macro names

set root [file normalize [file join [file dirname [info script]] .. ..]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set library [file join $root build library]
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
