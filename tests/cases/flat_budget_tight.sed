# The configuration entry held to 1.0 ns, under every instance figure
s/^\(budget\t[a-z]*\t[a-z]*\tcfg_bus\tin\t\)3\.8\t/\11.0\t/
