read_db $::env(VIEWS_ODB)
set views $::env(VIEWS_DIR)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/sylph_ce.lef

# NETLISTS
# Taps, decaps and fill have no signal pins. They stay in the netlist with supplies, which is the
# one for LVS.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set types [lmap mterm [$master getMTerms] {$mterm getSigType}]
    if {[lsearch -not -regexp $types {POWER|GROUND}] < 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/sylph_ce.v
write_verilog -include_pwr_gnd $views/sylph_ce_pg.v
