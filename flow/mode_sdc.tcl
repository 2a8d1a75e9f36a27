source $::env(FLOW_DIR)/open.tcl

# The mode's constraints with the tree built and the final parasitics, written out with
# every port budget resolved, so that the file stands alone.
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_DIR)/$::env(DESIGN_TOP)_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp -digits 4 $::env(OUTPUT_SDC)
