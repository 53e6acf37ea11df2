# Written by scripts/bump_sources.py from the routed top DEF: supply bumps on the
# TopMetal2 straps, 200 um apart for each net, interleaved.
[power.sources]
VDD = [["TopMetal2", 110.08, 36.34], ["TopMetal2", 310.08, 36.34], ["TopMetal2", 510.08, 36.34], ["TopMetal2", 710.08, 36.34], ["TopMetal2", 910.08, 36.34], ["TopMetal2", 1110.08, 36.34], ["TopMetal2", 1310.08, 36.34], ["TopMetal2", 1510.08, 36.34], ["TopMetal2", 1710.08, 36.34], ["TopMetal2", 1910.08, 36.34], ["TopMetal2", 2110.08, 36.34], ["TopMetal2", 2310.08, 36.34], ["TopMetal2", 2510.08, 36.34], ["TopMetal2", 2710.08, 36.34], ["TopMetal2", 2910.08, 36.34], ["TopMetal2", 3110.08, 36.34], ["TopMetal2", 3310.08, 36.34], ["TopMetal2", 3510.08, 36.34], ["TopMetal2", 110.08, 236.34], ["TopMetal2", 310.08, 236.34], ["TopMetal2", 510.08, 236.34], ["TopMetal2", 710.08, 236.34], ["TopMetal2", 910.08, 236.34], ["TopMetal2", 1110.08, 236.34], ["TopMetal2", 1310.08, 236.34], ["TopMetal2", 1510.08, 236.34], ["TopMetal2", 1710.08, 236.34], ["TopMetal2", 1910.08, 236.34], ["TopMetal2", 2110.08, 236.34], ["TopMetal2", 2310.08, 236.34], ["TopMetal2", 2510.08, 236.34], ["TopMetal2", 2710.08, 236.34], ["TopMetal2", 2910.08, 236.34], ["TopMetal2", 3110.08, 236.34], ["TopMetal2", 3310.08, 236.34], ["TopMetal2", 3510.08, 236.34], ["TopMetal2", 110.08, 436.34], ["TopMetal2", 310.08, 436.34], ["TopMetal2", 510.08, 436.34], ["TopMetal2", 710.08, 436.34], ["TopMetal2", 910.08, 436.34], ["TopMetal2", 1110.08, 436.34], ["TopMetal2", 1310.08, 436.34], ["TopMetal2", 1510.08, 436.34], ["TopMetal2", 1710.08, 436.34], ["TopMetal2", 1910.08, 436.34], ["TopMetal2", 2110.08, 436.34], ["TopMetal2", 2310.08, 436.34], ["TopMetal2", 2510.08, 436.34], ["TopMetal2", 2710.08, 436.34], ["TopMetal2", 2910.08, 436.34], ["TopMetal2", 3110.08, 436.34], ["TopMetal2", 3310.08, 436.34], ["TopMetal2", 3510.08, 436.34], ["TopMetal2", 110.08, 636.34], ["TopMetal2", 310.08, 636.34], ["TopMetal2", 510.08, 636.34], ["TopMetal2", 710.08, 636.34], ["TopMetal2", 910.08, 636.34], ["TopMetal2", 1110.08, 636.34], ["TopMetal2", 1310.08, 636.34], ["TopMetal2", 1510.08, 636.34], ["TopMetal2", 1710.08, 636.34], ["TopMetal2", 1910.08, 636.34], ["TopMetal2", 2110.08, 636.34], ["TopMetal2", 2310.08, 636.34], ["TopMetal2", 2510.08, 636.34], ["TopMetal2", 2710.08, 636.34], ["TopMetal2", 2910.08, 636.34], ["TopMetal2", 3110.08, 636.34], ["TopMetal2", 3310.08, 636.34], ["TopMetal2", 3510.08, 636.34], ["TopMetal2", 110.08, 836.34], ["TopMetal2", 310.08, 836.34], ["TopMetal2", 510.08, 836.34], ["TopMetal2", 710.08, 836.34], ["TopMetal2", 910.08, 836.34], ["TopMetal2", 1110.08, 836.34], ["TopMetal2", 1310.08, 836.34], ["TopMetal2", 1510.08, 836.34], ["TopMetal2", 1710.08, 836.34], ["TopMetal2", 1910.08, 836.34], ["TopMetal2", 2110.08, 836.34], ["TopMetal2", 2310.08, 836.34], ["TopMetal2", 2510.08, 836.34], ["TopMetal2", 2710.08, 836.34], ["TopMetal2", 2910.08, 836.34], ["TopMetal2", 3110.08, 836.34], ["TopMetal2", 3310.08, 836.34], ["TopMetal2", 3510.08, 836.34], ["TopMetal2", 110.08, 1036.34], ["TopMetal2", 310.08, 1036.34], ["TopMetal2", 510.08, 1036.34], ["TopMetal2", 710.08, 1036.34], ["TopMetal2", 910.08, 1036.34], ["TopMetal2", 1110.08, 1036.34], ["TopMetal2", 1310.08, 1036.34], ["TopMetal2", 1510.08, 1036.34], ["TopMetal2", 1710.08, 1036.34], ["TopMetal2", 1910.08, 1036.34], ["TopMetal2", 2110.08, 1036.34], ["TopMetal2", 2310.08, 1036.34], ["TopMetal2", 2510.08, 1036.34], ["TopMetal2", 2710.08, 1036.34], ["TopMetal2", 2910.08, 1036.34], ["TopMetal2", 3110.08, 1036.34], ["TopMetal2", 3310.08, 1036.34], ["TopMetal2", 3510.08, 1036.34], ["TopMetal2", 110.08, 1236.34], ["TopMetal2", 310.08, 1236.34], ["TopMetal2", 510.08, 1236.34], ["TopMetal2", 710.08, 1236.34], ["TopMetal2", 910.08, 1236.34], ["TopMetal2", 1110.08, 1236.34], ["TopMetal2", 1310.08, 1236.34], ["TopMetal2", 1510.08, 1236.34], ["TopMetal2", 1710.08, 1236.34], ["TopMetal2", 1910.08, 1236.34], ["TopMetal2", 2110.08, 1236.34], ["TopMetal2", 2310.08, 1236.34], ["TopMetal2", 2510.08, 1236.34], ["TopMetal2", 2710.08, 1236.34], ["TopMetal2", 2910.08, 1236.34], ["TopMetal2", 3110.08, 1236.34], ["TopMetal2", 3310.08, 1236.34], ["TopMetal2", 3510.08, 1236.34], ["TopMetal2", 110.08, 1436.34], ["TopMetal2", 310.08, 1436.34], ["TopMetal2", 510.08, 1436.34], ["TopMetal2", 710.08, 1436.34], ["TopMetal2", 910.08, 1436.34], ["TopMetal2", 1110.08, 1436.34], ["TopMetal2", 1310.08, 1436.34], ["TopMetal2", 1510.08, 1436.34], ["TopMetal2", 1710.08, 1436.34], ["TopMetal2", 1910.08, 1436.34], ["TopMetal2", 2110.08, 1436.34], ["TopMetal2", 2310.08, 1436.34], ["TopMetal2", 2510.08, 1436.34], ["TopMetal2", 2710.08, 1436.34], ["TopMetal2", 2910.08, 1436.34], ["TopMetal2", 3110.08, 1436.34], ["TopMetal2", 3310.08, 1436.34], ["TopMetal2", 3510.08, 1436.34], ["TopMetal2", 110.08, 1636.34], ["TopMetal2", 310.08, 1636.34], ["TopMetal2", 510.08, 1636.34], ["TopMetal2", 710.08, 1636.34], ["TopMetal2", 910.08, 1636.34], ["TopMetal2", 1110.08, 1636.34], ["TopMetal2", 1310.08, 1636.34], ["TopMetal2", 1510.08, 1636.34], ["TopMetal2", 1710.08, 1636.34], ["TopMetal2", 1910.08, 1636.34], ["TopMetal2", 2110.08, 1636.34], ["TopMetal2", 2310.08, 1636.34], ["TopMetal2", 2510.08, 1636.34], ["TopMetal2", 2710.08, 1636.34], ["TopMetal2", 2910.08, 1636.34], ["TopMetal2", 3110.08, 1636.34], ["TopMetal2", 3310.08, 1636.34], ["TopMetal2", 3510.08, 1636.34], ["TopMetal2", 110.08, 1836.34], ["TopMetal2", 310.08, 1836.34], ["TopMetal2", 510.08, 1836.34], ["TopMetal2", 710.08, 1836.34], ["TopMetal2", 910.08, 1836.34], ["TopMetal2", 1110.08, 1836.34], ["TopMetal2", 1310.08, 1836.34], ["TopMetal2", 1510.08, 1836.34], ["TopMetal2", 1710.08, 1836.34], ["TopMetal2", 1910.08, 1836.34], ["TopMetal2", 2110.08, 1836.34], ["TopMetal2", 2310.08, 1836.34], ["TopMetal2", 2510.08, 1836.34], ["TopMetal2", 2710.08, 1836.34], ["TopMetal2", 2910.08, 1836.34], ["TopMetal2", 3110.08, 1836.34], ["TopMetal2", 3310.08, 1836.34], ["TopMetal2", 3510.08, 1836.34], ["TopMetal2", 110.08, 2036.34], ["TopMetal2", 310.08, 2036.34], ["TopMetal2", 510.08, 2036.34], ["TopMetal2", 710.08, 2036.34], ["TopMetal2", 910.08, 2036.34], ["TopMetal2", 1110.08, 2036.34], ["TopMetal2", 1310.08, 2036.34], ["TopMetal2", 1510.08, 2036.34], ["TopMetal2", 1710.08, 2036.34], ["TopMetal2", 1910.08, 2036.34], ["TopMetal2", 2110.08, 2036.34], ["TopMetal2", 2310.08, 2036.34], ["TopMetal2", 2510.08, 2036.34], ["TopMetal2", 2710.08, 2036.34], ["TopMetal2", 2910.08, 2036.34], ["TopMetal2", 3110.08, 2036.34], ["TopMetal2", 3310.08, 2036.34], ["TopMetal2", 3510.08, 2036.34], ["TopMetal2", 110.08, 2236.34], ["TopMetal2", 310.08, 2236.34], ["TopMetal2", 510.08, 2236.34], ["TopMetal2", 710.08, 2236.34], ["TopMetal2", 910.08, 2236.34], ["TopMetal2", 1110.08, 2236.34], ["TopMetal2", 1310.08, 2236.34], ["TopMetal2", 1510.08, 2236.34], ["TopMetal2", 1710.08, 2236.34], ["TopMetal2", 1910.08, 2236.34], ["TopMetal2", 2110.08, 2236.34], ["TopMetal2", 2310.08, 2236.34], ["TopMetal2", 2510.08, 2236.34], ["TopMetal2", 2710.08, 2236.34], ["TopMetal2", 2910.08, 2236.34], ["TopMetal2", 3110.08, 2236.34], ["TopMetal2", 3310.08, 2236.34], ["TopMetal2", 3510.08, 2236.34]]
VSS = [["TopMetal2", 210.08, 86.34], ["TopMetal2", 410.08, 86.34], ["TopMetal2", 610.08, 86.34], ["TopMetal2", 810.08, 86.34], ["TopMetal2", 1010.08, 86.34], ["TopMetal2", 1210.08, 86.34], ["TopMetal2", 1410.08, 86.34], ["TopMetal2", 1610.08, 86.34], ["TopMetal2", 1810.08, 86.34], ["TopMetal2", 2010.08, 86.34], ["TopMetal2", 2210.08, 86.34], ["TopMetal2", 2410.08, 86.34], ["TopMetal2", 2610.08, 86.34], ["TopMetal2", 2810.08, 86.34], ["TopMetal2", 3010.08, 86.34], ["TopMetal2", 3210.08, 86.34], ["TopMetal2", 3410.08, 86.34], ["TopMetal2", 3610.08, 86.34], ["TopMetal2", 210.08, 286.34], ["TopMetal2", 410.08, 286.34], ["TopMetal2", 610.08, 286.34], ["TopMetal2", 810.08, 286.34], ["TopMetal2", 1010.08, 286.34], ["TopMetal2", 1210.08, 286.34], ["TopMetal2", 1410.08, 286.34], ["TopMetal2", 1610.08, 286.34], ["TopMetal2", 1810.08, 286.34], ["TopMetal2", 2010.08, 286.34], ["TopMetal2", 2210.08, 286.34], ["TopMetal2", 2410.08, 286.34], ["TopMetal2", 2610.08, 286.34], ["TopMetal2", 2810.08, 286.34], ["TopMetal2", 3010.08, 286.34], ["TopMetal2", 3210.08, 286.34], ["TopMetal2", 3410.08, 286.34], ["TopMetal2", 3610.08, 286.34], ["TopMetal2", 210.08, 486.34], ["TopMetal2", 410.08, 486.34], ["TopMetal2", 610.08, 486.34], ["TopMetal2", 810.08, 486.34], ["TopMetal2", 1010.08, 486.34], ["TopMetal2", 1210.08, 486.34], ["TopMetal2", 1410.08, 486.34], ["TopMetal2", 1610.08, 486.34], ["TopMetal2", 1810.08, 486.34], ["TopMetal2", 2010.08, 486.34], ["TopMetal2", 2210.08, 486.34], ["TopMetal2", 2410.08, 486.34], ["TopMetal2", 2610.08, 486.34], ["TopMetal2", 2810.08, 486.34], ["TopMetal2", 3010.08, 486.34], ["TopMetal2", 3210.08, 486.34], ["TopMetal2", 3410.08, 486.34], ["TopMetal2", 3610.08, 486.34], ["TopMetal2", 210.08, 686.34], ["TopMetal2", 410.08, 686.34], ["TopMetal2", 610.08, 686.34], ["TopMetal2", 810.08, 686.34], ["TopMetal2", 1010.08, 686.34], ["TopMetal2", 1210.08, 686.34], ["TopMetal2", 1410.08, 686.34], ["TopMetal2", 1610.08, 686.34], ["TopMetal2", 1810.08, 686.34], ["TopMetal2", 2010.08, 686.34], ["TopMetal2", 2210.08, 686.34], ["TopMetal2", 2410.08, 686.34], ["TopMetal2", 2610.08, 686.34], ["TopMetal2", 2810.08, 686.34], ["TopMetal2", 3010.08, 686.34], ["TopMetal2", 3210.08, 686.34], ["TopMetal2", 3410.08, 686.34], ["TopMetal2", 3610.08, 686.34], ["TopMetal2", 210.08, 886.34], ["TopMetal2", 410.08, 886.34], ["TopMetal2", 610.08, 886.34], ["TopMetal2", 810.08, 886.34], ["TopMetal2", 1010.08, 886.34], ["TopMetal2", 1210.08, 886.34], ["TopMetal2", 1410.08, 886.34], ["TopMetal2", 1610.08, 886.34], ["TopMetal2", 1810.08, 886.34], ["TopMetal2", 2010.08, 886.34], ["TopMetal2", 2210.08, 886.34], ["TopMetal2", 2410.08, 886.34], ["TopMetal2", 2610.08, 886.34], ["TopMetal2", 2810.08, 886.34], ["TopMetal2", 3010.08, 886.34], ["TopMetal2", 3210.08, 886.34], ["TopMetal2", 3410.08, 886.34], ["TopMetal2", 3610.08, 886.34], ["TopMetal2", 210.08, 1086.34], ["TopMetal2", 410.08, 1086.34], ["TopMetal2", 610.08, 1086.34], ["TopMetal2", 810.08, 1086.34], ["TopMetal2", 1010.08, 1086.34], ["TopMetal2", 1210.08, 1086.34], ["TopMetal2", 1410.08, 1086.34], ["TopMetal2", 1610.08, 1086.34], ["TopMetal2", 1810.08, 1086.34], ["TopMetal2", 2010.08, 1086.34], ["TopMetal2", 2210.08, 1086.34], ["TopMetal2", 2410.08, 1086.34], ["TopMetal2", 2610.08, 1086.34], ["TopMetal2", 2810.08, 1086.34], ["TopMetal2", 3010.08, 1086.34], ["TopMetal2", 3210.08, 1086.34], ["TopMetal2", 3410.08, 1086.34], ["TopMetal2", 3610.08, 1086.34], ["TopMetal2", 210.08, 1286.34], ["TopMetal2", 410.08, 1286.34], ["TopMetal2", 610.08, 1286.34], ["TopMetal2", 810.08, 1286.34], ["TopMetal2", 1010.08, 1286.34], ["TopMetal2", 1210.08, 1286.34], ["TopMetal2", 1410.08, 1286.34], ["TopMetal2", 1610.08, 1286.34], ["TopMetal2", 1810.08, 1286.34], ["TopMetal2", 2010.08, 1286.34], ["TopMetal2", 2210.08, 1286.34], ["TopMetal2", 2410.08, 1286.34], ["TopMetal2", 2610.08, 1286.34], ["TopMetal2", 2810.08, 1286.34], ["TopMetal2", 3010.08, 1286.34], ["TopMetal2", 3210.08, 1286.34], ["TopMetal2", 3410.08, 1286.34], ["TopMetal2", 3610.08, 1286.34], ["TopMetal2", 210.08, 1486.34], ["TopMetal2", 410.08, 1486.34], ["TopMetal2", 610.08, 1486.34], ["TopMetal2", 810.08, 1486.34], ["TopMetal2", 1010.08, 1486.34], ["TopMetal2", 1210.08, 1486.34], ["TopMetal2", 1410.08, 1486.34], ["TopMetal2", 1610.08, 1486.34], ["TopMetal2", 1810.08, 1486.34], ["TopMetal2", 2010.08, 1486.34], ["TopMetal2", 2210.08, 1486.34], ["TopMetal2", 2410.08, 1486.34], ["TopMetal2", 2610.08, 1486.34], ["TopMetal2", 2810.08, 1486.34], ["TopMetal2", 3010.08, 1486.34], ["TopMetal2", 3210.08, 1486.34], ["TopMetal2", 3410.08, 1486.34], ["TopMetal2", 3610.08, 1486.34], ["TopMetal2", 210.08, 1686.34], ["TopMetal2", 410.08, 1686.34], ["TopMetal2", 610.08, 1686.34], ["TopMetal2", 810.08, 1686.34], ["TopMetal2", 1010.08, 1686.34], ["TopMetal2", 1210.08, 1686.34], ["TopMetal2", 1410.08, 1686.34], ["TopMetal2", 1610.08, 1686.34], ["TopMetal2", 1810.08, 1686.34], ["TopMetal2", 2010.08, 1686.34], ["TopMetal2", 2210.08, 1686.34], ["TopMetal2", 2410.08, 1686.34], ["TopMetal2", 2610.08, 1686.34], ["TopMetal2", 2810.08, 1686.34], ["TopMetal2", 3010.08, 1686.34], ["TopMetal2", 3210.08, 1686.34], ["TopMetal2", 3410.08, 1686.34], ["TopMetal2", 3610.08, 1686.34], ["TopMetal2", 210.08, 1886.34], ["TopMetal2", 410.08, 1886.34], ["TopMetal2", 610.08, 1886.34], ["TopMetal2", 810.08, 1886.34], ["TopMetal2", 1010.08, 1886.34], ["TopMetal2", 1210.08, 1886.34], ["TopMetal2", 1410.08, 1886.34], ["TopMetal2", 1610.08, 1886.34], ["TopMetal2", 1810.08, 1886.34], ["TopMetal2", 2010.08, 1886.34], ["TopMetal2", 2210.08, 1886.34], ["TopMetal2", 2410.08, 1886.34], ["TopMetal2", 2610.08, 1886.34], ["TopMetal2", 2810.08, 1886.34], ["TopMetal2", 3010.08, 1886.34], ["TopMetal2", 3210.08, 1886.34], ["TopMetal2", 3410.08, 1886.34], ["TopMetal2", 3610.08, 1886.34], ["TopMetal2", 210.08, 2086.34], ["TopMetal2", 410.08, 2086.34], ["TopMetal2", 610.08, 2086.34], ["TopMetal2", 810.08, 2086.34], ["TopMetal2", 1010.08, 2086.34], ["TopMetal2", 1210.08, 2086.34], ["TopMetal2", 1410.08, 2086.34], ["TopMetal2", 1610.08, 2086.34], ["TopMetal2", 1810.08, 2086.34], ["TopMetal2", 2010.08, 2086.34], ["TopMetal2", 2210.08, 2086.34], ["TopMetal2", 2410.08, 2086.34], ["TopMetal2", 2610.08, 2086.34], ["TopMetal2", 2810.08, 2086.34], ["TopMetal2", 3010.08, 2086.34], ["TopMetal2", 3210.08, 2086.34], ["TopMetal2", 3410.08, 2086.34], ["TopMetal2", 3610.08, 2086.34], ["TopMetal2", 210.08, 2286.34], ["TopMetal2", 410.08, 2286.34], ["TopMetal2", 610.08, 2286.34], ["TopMetal2", 810.08, 2286.34], ["TopMetal2", 1010.08, 2286.34], ["TopMetal2", 1210.08, 2286.34], ["TopMetal2", 1410.08, 2286.34], ["TopMetal2", 1610.08, 2286.34], ["TopMetal2", 1810.08, 2286.34], ["TopMetal2", 2010.08, 2286.34], ["TopMetal2", 2210.08, 2286.34], ["TopMetal2", 2410.08, 2286.34], ["TopMetal2", 2610.08, 2286.34], ["TopMetal2", 2810.08, 2286.34], ["TopMetal2", 3010.08, 2286.34], ["TopMetal2", 3210.08, 2286.34], ["TopMetal2", 3410.08, 2286.34], ["TopMetal2", 3610.08, 2286.34]]
