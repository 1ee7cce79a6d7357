# Top placement hooks

source $::env(RTM_ROOT)/scripts/scan_stitch.tcl

# connect supplies of the placement buffers and lock-up latches
global_connect
