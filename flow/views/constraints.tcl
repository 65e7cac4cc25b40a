# Constraints of one mode, resolved on the routed level

source [file join [file dirname [info script]] load.tcl]

# The SDC's port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
source $::env(VIEWS_SDC)

write_sdc -no_timestamp -digits 4 $::env(VIEWS_OUT)
