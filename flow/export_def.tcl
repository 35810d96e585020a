# DEF of a checkpoint, for the open tools and early sign-off

read_db $::env(STAGE_INPUT)
write_def $::env(DEF_FILE)
