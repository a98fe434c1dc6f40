# Scan insertion

source flow/common/stage_open.tcl
source flow/common/scan_swap.tcl
global_connect
source flow/common/stage_save.tcl
