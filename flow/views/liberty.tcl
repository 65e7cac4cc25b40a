# Timing model of a routed level at one corner

source [file join [file dirname [info script]] load.tcl]
read_sdc $::env(VIEWS_MODEL_SDC)
write_timing_model $::env(VIEWS_OUT)
