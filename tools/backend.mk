# BACK END
# The clock tree's settings come from the tree script (flow/cts_setup.tcl), which sets the
# builder's arguments before the clock-tree step runs.
PNR_BACKEND_SETTINGS :=
