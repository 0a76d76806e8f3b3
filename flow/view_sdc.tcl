foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# The mode's SDC counts the port delays from the port registers' mean clock arrival, which it
# can only find on the built tree. The written file holds them as numbers against a reference pin.
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 6 $::env(VIEW_SDC)
