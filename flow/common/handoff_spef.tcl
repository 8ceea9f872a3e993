# Parasitics of a level's final layout, one SPEF file a corner

read_db $::env(RESULTS_DIR)/6_final.odb
set views $::env(LEVEL_BUILD)/views
file mkdir $views

# Each corner takes its model of the platform's extraction rules. The ASAP7 rules
# hold a single model, so the slow and fast files come out equal.
foreach {corner model} $::env(HANDOFF_RC_MODELS) {
  define_process_corner -ext_model_index $model X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/$::env(DESIGN_NAME)_$corner.spef
}
