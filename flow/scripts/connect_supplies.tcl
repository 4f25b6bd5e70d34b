# The Vt stage's database with every cell on the supplies, as the final stage
# connects them, so that sign-off can read the first closed database's power
# and IR drop

source [file join [file dirname [info script]] common.tcl]

load_stage 5_4_vt
global_connect
check_supplies
save_stage 5_4_vt_connected
