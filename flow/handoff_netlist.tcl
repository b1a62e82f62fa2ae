# gate netlist of the routed block without fill, tap and other physical-only cells; reads HANDOFF_ODB and the kit's
# Liberty, which tells logic cells from physical-only ones, writes HANDOFF_NETLIST
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

# Antenna diodes stay in: they load their nets, and the delivered SPEF names them.
set removed {}
foreach name [find_physical_only_masters] {
  if {[[[ord::get_db] findMaster $name] getType] ne "CORE_ANTENNACELL"} {
    lappend removed $name
  }
}
write_verilog -remove_cells $removed $::env(HANDOFF_NETLIST)
