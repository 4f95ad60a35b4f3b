# Cluster 07 with a NOR2 in place of one of its two NAND2 spares
s/^\(\s*- spare_07_nand2_0 \)NAND2x1_ASAP7_75t_R /\1NOR2x1_ASAP7_75t_R /
