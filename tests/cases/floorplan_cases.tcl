read_db $::env(LPM_DB)
source $::env(LPM_CASE)
