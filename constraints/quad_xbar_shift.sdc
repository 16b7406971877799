set core_period 10000
set apb_period 10000
set test_pins 1
