# Bad case: the first NAND2 of the netlist becomes an AND2, so its output is inverted
0,/NAND2x1_ASAP7_75t_R /s//AND2x2_ASAP7_75t_R /
