7ab3ad3b23c617f5d83939073b806755  build/sfa/final.odb
acdc447ac7f08b0783e63b09a69dd713  build/sfa_1g25/final.odb
