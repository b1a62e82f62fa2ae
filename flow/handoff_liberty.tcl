# timing model of the block at the one corner in CORNERS; reads HANDOFF_ODB, that corner's HANDOFF_SPEF and
# HANDOFF_SDC, writes HANDOFF_LIBERTY
set model_corner $::env(CORNERS)
if {[llength $model_corner] != 1} {
  error "handoff_liberty: CORNERS names '$model_corner', not one corner"
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

read_spef -corner $model_corner $::env(HANDOFF_SPEF)
report_parasitic_annotation

# functional constraints without input drivers
# write_timing_model counts the clock port's driving cell into every arc, so set_driving_cell is skipped while
# the SDC is read. The SDC itself keeps it for sign-off.
set ::clock_tree_built 1
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

write_timing_model -scene $model_corner -library_name $::env(DESIGN_NAME)_$model_corner \
  -cell_name $::env(DESIGN_NAME) $::env(HANDOFF_LIBERTY)
