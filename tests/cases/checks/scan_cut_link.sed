# Cut the first scan link in the netlist by tying that scan input low
0,/\.SI(/s/\.SI([^)]*)/.SI(1'b0)/
