# Bad case: every RVT cell of the slice becomes its SLVT twin
s/_ASAP7_75t_R /_ASAP7_75t_SL /
