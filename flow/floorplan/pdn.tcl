# SUPPLY NETS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# CORE GRID
# M1 to M6 are the kit's grid. M7 straps take the widest width of the M7 width table. M8 and M9
# carry no signals and feed the bumps, so their straps are 1.6 um wide on an 8.64 um pitch.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {1.632} -pitch {10.8} -offset {2.0} \
  -snap_to_grid
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {2.72} -pitch {8.64} -offset {1.0} \
  -snap_to_grid
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing {2.72} -pitch {8.64} -offset {1.0} \
  -snap_to_grid

# Default via arrays break the deck's V6 and V8 spacing, so these two get their cut pitch.
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114}

# SRAM GRID
# M5 straps across the SRAMs' M4 supply stripes, joined to the core grid's M6.
# The halo is where the core grid's straps stop around each SRAM. Across the ends (left and right)
# it is the 2.0 um of the cut rows. Above and below it is 1.5 um, so that the core's M5 straps
# reach the first rail of the rows above an SRAM, which starts 2.0 um from its edge: with 2.0 um
# the straps stopped 0.06 um short of that rail, which was then fed only where a full-height strap
# crossed it, and a row end beside an SRAM corner read the block's worst static drop (3.08% on
# VDD in run J, at the west end of the first row above a coefficient bank).
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [lsearch -exact $srams [$master getName]] < 0 } {
    lappend srams [$master getName]
  }
}
define_pdn_grid -name {sram} -macro -cells $srams -voltage_domains {CORE} -halo {2.0 1.5 2.0 1.5} \
  -grid_over_boundary
add_pdn_stripe -grid {sram} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.16} -offset {0.6}
add_pdn_connect -grid {sram} -layers {M4 M5}
add_pdn_connect -grid {sram} -layers {M5 M6}
