# hazard_engine floorplan: four strips stacked north to south, margins, channels and pins

set stages [file dirname [info script]]
source $stages/physical.tcl
read_lef $::env(STRIP_LEF)
source $stages/load.tcl
foreach corner {slow fast} {
  read_liberty -corner $corner $::env(STRIP_LIB_[string toupper $corner])
}
set out $::env(STAGE_OUT)
file mkdir $out

read_verilog $::env(NETLIST)
link_design hazard_engine
read_sdc $::env(SDC)

# Outline
# The strips keep their own outline; the margins and 60 um channels hold the top's own cells, and a short
# south margin closes the stack. The west margin is 300 um, not 100: every strip's 334 settings inputs
# and its lane run north and south there from the decoder at mid-height, and with 100 um the first
# global route could not clear its overflow. The east margin is 250 um for the same reason: with 100 um
# the merge spilled into the channels' east ends, where its compare nets overflowed.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_master [$db findMaster hazard_strip]
set strip_width [expr {[$strip_master getWidth] / double($dbu)}]
set strip_height [expr {[$strip_master getHeight] / double($dbu)}]
set margin 100.8
set west_margin 300.48
set east_margin 250.56
set channel 60.48
set south_margin 40.32
set die_width [expr {$west_margin + $strip_width + $east_margin}]
set die_height [expr {$south_margin + 4 * $strip_height + 3 * $channel + $margin}]
set core_inset 10.08
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]
puts [format "outline: %.2f x %.2f um" $die_width $die_height]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Strips, strip 0 at the north
# Each position is snapped to the row grid so that the rows of the channels line up with the strips'.
set strip_boxes {}
for {set index 0} {$index < 4} {incr index} {
  set y [expr {$die_height - $margin - ($index + 1) * $strip_height - $index * $channel}]
  set y [expr {$core_inset + round(($y - $core_inset) / 3.78) * 3.78}]
  place_macro -macro_name u_strip$index -location [list $west_margin $y] -orientation R0
  [$block findInst u_strip$index] setPlacementStatus FIRM
  lappend strip_boxes [list $y [expr {$y + $strip_height}]]
}
cut_rows -halo_width_x 2 -halo_width_y 2

# Pins
# Lane k's sixteen data pins face strip k's band on the west edge; the stream controls sit at mid-height
# by the decoder, the score stream at mid-height of the east edge, test and clock ports on the north.
for {set index 0} {$index < 4} {incr index} {
  lassign [lindex $strip_boxes $index] bottom top
  set pins {}
  for {set bit [expr {16 * $index}]} {$bit < 16 * $index + 16} {incr bit} {
    lappend pins [get_ports "elev_tdata\[$bit\]"]
  }
  set_io_pin_constraint -pin_names $pins -region [format "left:%.2f-%.2f" [expr {$bottom + 250}] [expr {$top - 250}]]
}
set middle [expr {$die_height / 2.0}]
set_io_pin_constraint -pin_names [get_ports {elev_tvalid elev_tlast elev_tuser}] \
  -region [format "left:%.2f-%.2f" [expr {$middle - 20}] [expr {$middle + 20}]]
set_io_pin_constraint -pin_names [get_ports score_*] \
  -region [format "right:%.2f-%.2f" [expr {$middle - 80}] [expr {$middle + 80}]]
set_io_pin_constraint -pin_names [get_ports {rst_n scan_enable test_mode scan_in* scan_out* bist_*}] \
  -region [format "top:%.2f-%.2f" [expr {$west_margin + 700}] [expr {$west_margin + 900}]]
# The clock enters over the west margin, where its spine runs south (engine_clock.tcl).
set_io_pin_constraint -pin_names [get_ports clk] -region [format "top:%.2f-%.2f" 140.0 160.0]
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

# Ties
# Synthesis leaves one tie cell per constant, which can drive a thousand pins with no slew repair, so
# each load gets its own tie. The new ties sit beside their loads, some inside a macro's halo, so they
# are left for the placer.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

# Scan flip-flops before the grid
set scan_exclude {u_reset_synchronizer/*}
source $stages/scan_replace.tcl

report_design_area
write_db $out/1_floorplan.odb
