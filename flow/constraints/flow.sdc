# The flow repairs against functional timing with scan_en and test_mode left free. With
# either held at 1, OpenSTA passes no clock edge through the ICGs, and shift paths would
# get no hold repair.
set sdc_mode func
set test_pins_free 1
source $::env(BLOCK_SDC_FILE)

# Setup from the test inputs is left to the sign-off modes: func holds them at 0 by case
# analysis, and shift times them against 10 ns clocks. Timed at 833 ps here, the scan_en
# tree to 6,900 SE pins became the worst path of placement (-706 ps) and steered it.
# Hold from them stays in, so that shift paths are still repaired.
set_false_path -setup -from [get_ports {scan_en test_mode}]
