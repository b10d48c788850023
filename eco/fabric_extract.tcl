# ============================================================================
# fabric_extract.tcl: parasitics of the ECO's routed top
# ============================================================================

read_db $::env(RESULTS_DIR)/5_eco_splice.odb

# Via resistances of the platform's RC settings, which the technology LEF
# leaves at zero. Extraction rewrites every wire of the database it reads,
# without the router's patches, so this session writes parasitics only.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_splice.spef
