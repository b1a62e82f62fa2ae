# parasitics of the routed database for the repair that follows, in a session of its own because the extractor
# rewrites the wires' encoding, which the detailed router then reads as diagonal segments (DRT-1010); reads
# EXTRACT_ODB with EXTRACT_SDC (5_1_grt.sdc when unset), writes EXTRACT_STEM_slow.spef and EXTRACT_STEM_fast.spef
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_ODB) [expr {[info exists ::env(EXTRACT_SDC)] ? $::env(EXTRACT_SDC) : "5_1_grt.sdc"}]

# The cut resistances are the technology LEF's; the platform's estimate settings must not reach the extraction.
# The extraction rules are nominal, so the slow corner takes 1.12 times their capacitance and the fast corner 0.88;
# adjust_rc scales the extracted values, not the last adjustment.
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_STEM)_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_STEM)_fast.spef
