# Written by tests/cases/eco/make_eco_cases.py
set_input_delay 100 [get_ports din]
