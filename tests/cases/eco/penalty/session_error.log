[ERROR STA-0164] eco_1_replace.spef line 12, syntax error
