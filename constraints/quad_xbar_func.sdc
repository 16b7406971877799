set core_period 943
set apb_period 10000
set test_pins 0
