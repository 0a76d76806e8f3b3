# One corner's libraries are read in each session, so the model's clock-to-output is that
# corner's own and not the slow one.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# The model's SDC has no set_driving_cell lines. A driver on the clock port would otherwise be
# counted into every arc of the model.
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)
