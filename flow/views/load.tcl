# Libraries of one corner, the routed database and its parasitics

foreach threshold $::env(VIEWS_THRESHOLDS) {
  foreach library [lsort [glob $::env(VIEWS_LIB_DIR)/asap7sc7p5t_*_${threshold}_$::env(VIEWS_CORNER)_nldm_2*.lib*]] {
    read_liberty $library
  }
}
foreach library $::env(VIEWS_MACRO_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)

# The hand-off SPEF names every object flat, with | as divider, since the names hold slashes.
sta::set_path_divider |
read_spef $::env(VIEWS_SPEF)
sta::set_path_divider /

# Drivers without loads (unread inputs, the tree's dummy loads) have no wire and stay
# unannotated. A driver with only part of its net annotated is taken as a sign that the SPEF
# is of another database, such as a sign-off run of an earlier round.
with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
  error "$::env(VIEWS_SPEF) does not match $::env(VIEWS_DB)"
}
