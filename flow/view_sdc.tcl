# ------------------------------------------------------------------
# view_sdc.tcl
# Constraints of one mode on the final database
# ------------------------------------------------------------------

source [file join $::env(FLOW_DIR) setup.tcl]
set ::clock_tree_built 1
read_db [file join $build_dir 7_final.odb]
foreach corner $corners {
  read_spef -corner $corner [file join $build_dir views $design_name.spef]
}

# The mode's SDC places the port budgets against the mean clock arrival
# of this layout, so it is read after the parasitics. Written back, the
# view holds the resolved reference pins and sources no other file.
read_sdc $::env(SDC_FILE)
write_sdc [file join $build_dir views $design_name.$::env(VIEW_MODE).sdc]
