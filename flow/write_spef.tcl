# Extracted parasitics of a routed level, for timing across the hierarchy

read_db $::env(STAGE_INPUT)

define_process_corner -ext_model_index 0 $::env(EXTRACTION_RULES)
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(SPEF_FILE)
