# DEF of a saved stage

read_db $::env(RESULTS_DIR)/$::env(DEF_DATABASE)
write_def $::env(DEF_FILE)
