# DEF of a saved database (DB_FILE) for the pictures and early checks (DEF_FILE)
read_db $::env(DB_FILE)
write_def $::env(DEF_FILE)
