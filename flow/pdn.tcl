source $::env(FLOW_DIR)/setup.tcl

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid. it has no block pins, so the ten core supply pads are its only
# sources, through the ring. the strap pitch holds the static drop at 0.1 W
# to 1.6% of 1.08 V: at 100 um, 17.5 mV on VSS beside the keep-out, where the
# cells and the south-west macros are fed from one side; at 60 um, 9.7 mV.
set strap_width $::env(FLOW_STRAP_WIDTH)
set strap_pitch $::env(FLOW_STRAP_PITCH)
set strap_spacing [expr {$strap_pitch / 2.0 - $strap_width}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths $::env(FLOW_RING_WIDTH) -spacings $::env(FLOW_RING_SPACING) \
  -core_offsets $::env(FLOW_RING_OFFSET)
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -spacing $strap_spacing -offset [expr {$strap_pitch / 4.0}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -spacing $strap_spacing -offset [expr {$strap_pitch / 4.0}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid. Metal5 straps cross the Metal4 supply pins (VDD!, VDDARRAY!,
# VSS!) and meet the TopMetal1 straps of the core grid.
set sram_masters [lsort -unique [lmap inst [chip_macros] {[$inst getMaster] getName}]]
set sram_pitch $::env(FLOW_SRAM_STRAP_PITCH)
set sram_width $::env(FLOW_SRAM_STRAP_WIDTH)
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_width -pitch $sram_pitch \
  -spacing [expr {$sram_pitch / 2.0 - $sram_width}] -offset [expr {$sram_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
