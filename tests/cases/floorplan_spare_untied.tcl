# Spare NAND of cluster 1 with one input open

[[$block findInst spare_c001_nand2_0] findITerm A] disconnect
