# A fast timing model written with both corners loaded, a bad input that the Liberty check must refuse

define_corners slow fast
foreach lib $::env(VIEWS_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(VIEWS_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(VIEWS_ODB)
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)
write_timing_model -corner fast -library_name $::env(VIEWS_NAME)_ff -cell_name rmsc $::env(VIEWS_MIXED_LIB)
