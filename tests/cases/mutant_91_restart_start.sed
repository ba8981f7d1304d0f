# Mutant 91 of the second draw: word_restart stuck at 0 in the start condition of extraction
/^ *assign start *=/s/!word_restart/!1'b0/
