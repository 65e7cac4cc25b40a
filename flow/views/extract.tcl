# Parasitics of a routed level, for a level without a sign-off run

read_db $::env(VIEWS_DB)

# The platform's rules hold one process corner, so one extraction serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $::env(VIEWS_OUT)
