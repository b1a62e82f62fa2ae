# power at typical of a placed or clock-tree database before routing, wires estimated from placement, with the
# pin activity of a sign-off activity run on that database (its power check stops there, since it needs routed
# wires); an estimate for judging a measure, not a sign-off figure; env ODB ACTIVITY PORTS MACRO_LIBS OUT
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# no SDC, as in sign-off's power run: clock pins take the activity that the simulation counted behind the gates
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PORTS)

# the activity file fills ::so::activity and sets each pin from it
namespace eval ::so {}
source $::env(ACTIVITY)
report_power

set table [open $::env(OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
}
close $table
