# The window-stall gate of the ECO named as the NAND2 of its cluster
s/^\(spare_[0-9]*\)_ao22_0,\(window_stalls\)/\1_nand2_0,\2/
