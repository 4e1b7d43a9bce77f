# The flow repairs against functional timing with scan_en and test_mode left free. With
# either held at 1, OpenSTA passes no clock edge through the ICGs, and shift paths would
# get no hold repair.
set sdc_mode func
set test_pins_free 1
source $::env(BLOCK_SDC_FILE)
