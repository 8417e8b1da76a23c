[INFO ORD-0030] Using 4 thread(s).
4 setup endpoints written to eco_slacks.tsv
