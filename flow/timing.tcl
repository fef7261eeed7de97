# Timing setup for the layout steps

read_sdc $::sdc_dir/func.sdc

# Free the test controls, so that shift paths and the scan enable tree are
# repaired too; sign-off holds them by case analysis in each mode
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Wire values of the kit, with clocks on M5
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Keep the platform's congested cells and the unscanned flop out of repairs
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG*}
