# The samples arrive 0.2 ns later than their budget allows.
s/^set_input_delay 2\.800000 /set_input_delay 3.000000 /
