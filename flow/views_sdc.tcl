set ::clock_tree_built 1
source flow/platform.tcl
set mode $::env(VIEW_MODE)

read_db $out/final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $out/final.spef
}

# The budgets are written against the register that the mode SDC picks at
# the mean clock arrival, so the copy needs no other script to be read.
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $::env(VIEWS_DIR)/$::env(DESIGN_TOP)_$mode.sdc
