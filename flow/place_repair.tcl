# Setup repair between global and detailed placement
# Each cell keeps its Vt, so that repair leaves the SLVT share where synthesis set it.

estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -skip_vt_swap -verbose
