# Takes one spare NAND2 out of the components of a routed DEF
/^    - spare_05_nand2_1 /d
