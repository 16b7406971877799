set core_period 943
set test_pins 0
