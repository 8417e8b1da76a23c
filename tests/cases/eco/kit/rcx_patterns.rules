# Written by tests/cases/eco/make_eco_cases.py
Extraction Rules for OpenRCX

LayerCount 8

Metal 1 RESOVER
WIDTH Table 1 entries:  0.018

Metal 1 RESOVER 0
DIST count 1 width 0.018
0 0.018 0 0.03
END DIST

Metal 1 OVER
WIDTH Table 1 entries:  0.018

Metal 1 OVER 0
DIST count 2 width 0.018
0.018 1.1e-04 2e-05 0.015
0.036 5e-05 0 0.015
END DIST

Metal 2 RESOVER
WIDTH Table 1 entries:  0.018

Metal 2 RESOVER 0
DIST count 1 width 0.018
0 0.018 0 0.03
END DIST

Metal 2 OVER
WIDTH Table 1 entries:  0.018

Metal 2 OVER 0
DIST count 2 width 0.018
0.018 1.2e-04 2e-05 0.015
0.036 5e-05 0 0.015
END DIST

Metal 3 RESOVER
WIDTH Table 1 entries:  0.018

Metal 3 RESOVER 0
DIST count 1 width 0.018
0 0.018 0 0.03
END DIST

Metal 3 OVER
WIDTH Table 1 entries:  0.018

Metal 3 OVER 0
DIST count 2 width 0.018
0.018 1.3e-04 2e-05 0.015
0.036 5e-05 0 0.015
END DIST

Metal 4 RESOVER
WIDTH Table 1 entries:  0.018

Metal 4 RESOVER 0
DIST count 1 width 0.018
0 0.018 0 0.03
END DIST

Metal 4 OVER
WIDTH Table 1 entries:  0.018

Metal 4 OVER 0
DIST count 2 width 0.018
0.018 1.4e-04 2e-05 0.015
0.036 5e-05 0 0.015
END DIST

Metal 5 RESOVER
WIDTH Table 1 entries:  0.018

Metal 5 RESOVER 0
DIST count 1 width 0.018
0 0.018 0 0.03
END DIST

Metal 5 OVER
WIDTH Table 1 entries:  0.018

Metal 5 OVER 0
DIST count 2 width 0.018
0.018 1.5e-04 2e-05 0.015
0.036 5e-05 0 0.015
END DIST

Metal 6 RESOVER
WIDTH Table 1 entries:  0.018

Metal 6 RESOVER 0
DIST count 1 width 0.018
0 0.018 0 0.03
END DIST

Metal 6 OVER
WIDTH Table 1 entries:  0.018

Metal 6 OVER 0
DIST count 2 width 0.018
0.018 1.6e-04 2e-05 0.015
0.036 5e-05 0 0.015
END DIST

Metal 7 RESOVER
WIDTH Table 1 entries:  0.018

Metal 7 RESOVER 0
DIST count 1 width 0.018
0 0.018 0 0.03
END DIST

Metal 7 OVER
WIDTH Table 1 entries:  0.018

Metal 7 OVER 0
DIST count 2 width 0.018
0.018 1.7e-04 2e-05 0.015
0.036 5e-05 0 0.015
END DIST

Metal 8 RESOVER
WIDTH Table 1 entries:  0.018

Metal 8 RESOVER 0
DIST count 1 width 0.018
0 0.018 0 0.03
END DIST

Metal 8 OVER
WIDTH Table 1 entries:  0.018

Metal 8 OVER 0
DIST count 2 width 0.018
0.018 1.8e-04 2e-05 0.015
0.036 5e-05 0 0.015
END DIST

