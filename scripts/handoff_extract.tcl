# parasitics of a routed level with the platform's extraction rules, which serve every corner of the kit

read_db $::env(IN)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)
