# Written by tests/cases/eco/make_eco_cases.py
buffer_5 setup
