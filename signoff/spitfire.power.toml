# Written by scripts/bump_sources.py from the routed top DEF: supply bumps on the
# TopMetal2 straps, 200 um apart for each net, interleaved.
[power.sources]
VDD = [["TopMetal2", 103.84, 36.34], ["TopMetal2", 303.84, 36.34], ["TopMetal2", 503.84, 36.34], ["TopMetal2", 703.84, 36.34], ["TopMetal2", 903.84, 36.34], ["TopMetal2", 1103.84, 36.34], ["TopMetal2", 1303.84, 36.34], ["TopMetal2", 1503.84, 36.34], ["TopMetal2", 1703.84, 36.34], ["TopMetal2", 1903.84, 36.34], ["TopMetal2", 2103.84, 36.34], ["TopMetal2", 2303.84, 36.34], ["TopMetal2", 2503.84, 36.34], ["TopMetal2", 2703.84, 36.34], ["TopMetal2", 2903.84, 36.34], ["TopMetal2", 3103.84, 36.34], ["TopMetal2", 3303.84, 36.34], ["TopMetal2", 3503.84, 36.34], ["TopMetal2", 103.84, 236.34], ["TopMetal2", 303.84, 236.34], ["TopMetal2", 503.84, 236.34], ["TopMetal2", 703.84, 236.34], ["TopMetal2", 903.84, 236.34], ["TopMetal2", 1103.84, 236.34], ["TopMetal2", 1303.84, 236.34], ["TopMetal2", 1503.84, 236.34], ["TopMetal2", 1703.84, 236.34], ["TopMetal2", 1903.84, 236.34], ["TopMetal2", 2103.84, 236.34], ["TopMetal2", 2303.84, 236.34], ["TopMetal2", 2503.84, 236.34], ["TopMetal2", 2703.84, 236.34], ["TopMetal2", 2903.84, 236.34], ["TopMetal2", 3103.84, 236.34], ["TopMetal2", 3303.84, 236.34], ["TopMetal2", 3503.84, 236.34], ["TopMetal2", 103.84, 436.34], ["TopMetal2", 303.84, 436.34], ["TopMetal2", 503.84, 436.34], ["TopMetal2", 703.84, 436.34], ["TopMetal2", 903.84, 436.34], ["TopMetal2", 1103.84, 436.34], ["TopMetal2", 1303.84, 436.34], ["TopMetal2", 1503.84, 436.34], ["TopMetal2", 1703.84, 436.34], ["TopMetal2", 1903.84, 436.34], ["TopMetal2", 2103.84, 436.34], ["TopMetal2", 2303.84, 436.34], ["TopMetal2", 2503.84, 436.34], ["TopMetal2", 2703.84, 436.34], ["TopMetal2", 2903.84, 436.34], ["TopMetal2", 3103.84, 436.34], ["TopMetal2", 3303.84, 436.34], ["TopMetal2", 3503.84, 436.34], ["TopMetal2", 103.84, 636.34], ["TopMetal2", 303.84, 636.34], ["TopMetal2", 503.84, 636.34], ["TopMetal2", 703.84, 636.34], ["TopMetal2", 903.84, 636.34], ["TopMetal2", 1103.84, 636.34], ["TopMetal2", 1303.84, 636.34], ["TopMetal2", 1503.84, 636.34], ["TopMetal2", 1703.84, 636.34], ["TopMetal2", 1903.84, 636.34], ["TopMetal2", 2103.84, 636.34], ["TopMetal2", 2303.84, 636.34], ["TopMetal2", 2503.84, 636.34], ["TopMetal2", 2703.84, 636.34], ["TopMetal2", 2903.84, 636.34], ["TopMetal2", 3103.84, 636.34], ["TopMetal2", 3303.84, 636.34], ["TopMetal2", 3503.84, 636.34], ["TopMetal2", 103.84, 836.34], ["TopMetal2", 303.84, 836.34], ["TopMetal2", 503.84, 836.34], ["TopMetal2", 703.84, 836.34], ["TopMetal2", 903.84, 836.34], ["TopMetal2", 1103.84, 836.34], ["TopMetal2", 1303.84, 836.34], ["TopMetal2", 1503.84, 836.34], ["TopMetal2", 1703.84, 836.34], ["TopMetal2", 1903.84, 836.34], ["TopMetal2", 2103.84, 836.34], ["TopMetal2", 2303.84, 836.34], ["TopMetal2", 2503.84, 836.34], ["TopMetal2", 2703.84, 836.34], ["TopMetal2", 2903.84, 836.34], ["TopMetal2", 3103.84, 836.34], ["TopMetal2", 3303.84, 836.34], ["TopMetal2", 3503.84, 836.34], ["TopMetal2", 103.84, 1036.34], ["TopMetal2", 303.84, 1036.34], ["TopMetal2", 503.84, 1036.34], ["TopMetal2", 703.84, 1036.34], ["TopMetal2", 903.84, 1036.34], ["TopMetal2", 1103.84, 1036.34], ["TopMetal2", 1303.84, 1036.34], ["TopMetal2", 1503.84, 1036.34], ["TopMetal2", 1703.84, 1036.34], ["TopMetal2", 1903.84, 1036.34], ["TopMetal2", 2103.84, 1036.34], ["TopMetal2", 2303.84, 1036.34], ["TopMetal2", 2503.84, 1036.34], ["TopMetal2", 2703.84, 1036.34], ["TopMetal2", 2903.84, 1036.34], ["TopMetal2", 3103.84, 1036.34], ["TopMetal2", 3303.84, 1036.34], ["TopMetal2", 3503.84, 1036.34], ["TopMetal2", 103.84, 1236.34], ["TopMetal2", 303.84, 1236.34], ["TopMetal2", 503.84, 1236.34], ["TopMetal2", 703.84, 1236.34], ["TopMetal2", 903.84, 1236.34], ["TopMetal2", 1103.84, 1236.34], ["TopMetal2", 1303.84, 1236.34], ["TopMetal2", 1503.84, 1236.34], ["TopMetal2", 1703.84, 1236.34], ["TopMetal2", 1903.84, 1236.34], ["TopMetal2", 2103.84, 1236.34], ["TopMetal2", 2303.84, 1236.34], ["TopMetal2", 2503.84, 1236.34], ["TopMetal2", 2703.84, 1236.34], ["TopMetal2", 2903.84, 1236.34], ["TopMetal2", 3103.84, 1236.34], ["TopMetal2", 3303.84, 1236.34], ["TopMetal2", 3503.84, 1236.34], ["TopMetal2", 103.84, 1436.34], ["TopMetal2", 303.84, 1436.34], ["TopMetal2", 503.84, 1436.34], ["TopMetal2", 703.84, 1436.34], ["TopMetal2", 903.84, 1436.34], ["TopMetal2", 1103.84, 1436.34], ["TopMetal2", 1303.84, 1436.34], ["TopMetal2", 1503.84, 1436.34], ["TopMetal2", 1703.84, 1436.34], ["TopMetal2", 1903.84, 1436.34], ["TopMetal2", 2103.84, 1436.34], ["TopMetal2", 2303.84, 1436.34], ["TopMetal2", 2503.84, 1436.34], ["TopMetal2", 2703.84, 1436.34], ["TopMetal2", 2903.84, 1436.34], ["TopMetal2", 3103.84, 1436.34], ["TopMetal2", 3303.84, 1436.34], ["TopMetal2", 3503.84, 1436.34], ["TopMetal2", 103.84, 1636.34], ["TopMetal2", 303.84, 1636.34], ["TopMetal2", 503.84, 1636.34], ["TopMetal2", 703.84, 1636.34], ["TopMetal2", 903.84, 1636.34], ["TopMetal2", 1103.84, 1636.34], ["TopMetal2", 1303.84, 1636.34], ["TopMetal2", 1503.84, 1636.34], ["TopMetal2", 1703.84, 1636.34], ["TopMetal2", 1903.84, 1636.34], ["TopMetal2", 2103.84, 1636.34], ["TopMetal2", 2303.84, 1636.34], ["TopMetal2", 2503.84, 1636.34], ["TopMetal2", 2703.84, 1636.34], ["TopMetal2", 2903.84, 1636.34], ["TopMetal2", 3103.84, 1636.34], ["TopMetal2", 3303.84, 1636.34], ["TopMetal2", 3503.84, 1636.34], ["TopMetal2", 103.84, 1836.34], ["TopMetal2", 303.84, 1836.34], ["TopMetal2", 503.84, 1836.34], ["TopMetal2", 703.84, 1836.34], ["TopMetal2", 903.84, 1836.34], ["TopMetal2", 1103.84, 1836.34], ["TopMetal2", 1303.84, 1836.34], ["TopMetal2", 1503.84, 1836.34], ["TopMetal2", 1703.84, 1836.34], ["TopMetal2", 1903.84, 1836.34], ["TopMetal2", 2103.84, 1836.34], ["TopMetal2", 2303.84, 1836.34], ["TopMetal2", 2503.84, 1836.34], ["TopMetal2", 2703.84, 1836.34], ["TopMetal2", 2903.84, 1836.34], ["TopMetal2", 3103.84, 1836.34], ["TopMetal2", 3303.84, 1836.34], ["TopMetal2", 3503.84, 1836.34], ["TopMetal2", 103.84, 2036.34], ["TopMetal2", 303.84, 2036.34], ["TopMetal2", 503.84, 2036.34], ["TopMetal2", 703.84, 2036.34], ["TopMetal2", 903.84, 2036.34], ["TopMetal2", 1103.84, 2036.34], ["TopMetal2", 1303.84, 2036.34], ["TopMetal2", 1503.84, 2036.34], ["TopMetal2", 1703.84, 2036.34], ["TopMetal2", 1903.84, 2036.34], ["TopMetal2", 2103.84, 2036.34], ["TopMetal2", 2303.84, 2036.34], ["TopMetal2", 2503.84, 2036.34], ["TopMetal2", 2703.84, 2036.34], ["TopMetal2", 2903.84, 2036.34], ["TopMetal2", 3103.84, 2036.34], ["TopMetal2", 3303.84, 2036.34], ["TopMetal2", 3503.84, 2036.34], ["TopMetal2", 103.84, 2236.34], ["TopMetal2", 303.84, 2236.34], ["TopMetal2", 503.84, 2236.34], ["TopMetal2", 703.84, 2236.34], ["TopMetal2", 903.84, 2236.34], ["TopMetal2", 1103.84, 2236.34], ["TopMetal2", 1303.84, 2236.34], ["TopMetal2", 1503.84, 2236.34], ["TopMetal2", 1703.84, 2236.34], ["TopMetal2", 1903.84, 2236.34], ["TopMetal2", 2103.84, 2236.34], ["TopMetal2", 2303.84, 2236.34], ["TopMetal2", 2503.84, 2236.34], ["TopMetal2", 2703.84, 2236.34], ["TopMetal2", 2903.84, 2236.34], ["TopMetal2", 3103.84, 2236.34], ["TopMetal2", 3303.84, 2236.34], ["TopMetal2", 3503.84, 2236.34]]
VSS = [["TopMetal2", 203.84, 86.34], ["TopMetal2", 403.84, 86.34], ["TopMetal2", 603.84, 86.34], ["TopMetal2", 803.84, 86.34], ["TopMetal2", 1003.84, 86.34], ["TopMetal2", 1203.84, 86.34], ["TopMetal2", 1403.84, 86.34], ["TopMetal2", 1603.84, 86.34], ["TopMetal2", 1803.84, 86.34], ["TopMetal2", 2003.84, 86.34], ["TopMetal2", 2203.84, 86.34], ["TopMetal2", 2403.84, 86.34], ["TopMetal2", 2603.84, 86.34], ["TopMetal2", 2803.84, 86.34], ["TopMetal2", 3003.84, 86.34], ["TopMetal2", 3203.84, 86.34], ["TopMetal2", 3403.84, 86.34], ["TopMetal2", 3603.84, 86.34], ["TopMetal2", 203.84, 286.34], ["TopMetal2", 403.84, 286.34], ["TopMetal2", 603.84, 286.34], ["TopMetal2", 803.84, 286.34], ["TopMetal2", 1003.84, 286.34], ["TopMetal2", 1203.84, 286.34], ["TopMetal2", 1403.84, 286.34], ["TopMetal2", 1603.84, 286.34], ["TopMetal2", 1803.84, 286.34], ["TopMetal2", 2003.84, 286.34], ["TopMetal2", 2203.84, 286.34], ["TopMetal2", 2403.84, 286.34], ["TopMetal2", 2603.84, 286.34], ["TopMetal2", 2803.84, 286.34], ["TopMetal2", 3003.84, 286.34], ["TopMetal2", 3203.84, 286.34], ["TopMetal2", 3403.84, 286.34], ["TopMetal2", 3603.84, 286.34], ["TopMetal2", 203.84, 486.34], ["TopMetal2", 403.84, 486.34], ["TopMetal2", 603.84, 486.34], ["TopMetal2", 803.84, 486.34], ["TopMetal2", 1003.84, 486.34], ["TopMetal2", 1203.84, 486.34], ["TopMetal2", 1403.84, 486.34], ["TopMetal2", 1603.84, 486.34], ["TopMetal2", 1803.84, 486.34], ["TopMetal2", 2003.84, 486.34], ["TopMetal2", 2203.84, 486.34], ["TopMetal2", 2403.84, 486.34], ["TopMetal2", 2603.84, 486.34], ["TopMetal2", 2803.84, 486.34], ["TopMetal2", 3003.84, 486.34], ["TopMetal2", 3203.84, 486.34], ["TopMetal2", 3403.84, 486.34], ["TopMetal2", 3603.84, 486.34], ["TopMetal2", 203.84, 686.34], ["TopMetal2", 403.84, 686.34], ["TopMetal2", 603.84, 686.34], ["TopMetal2", 803.84, 686.34], ["TopMetal2", 1003.84, 686.34], ["TopMetal2", 1203.84, 686.34], ["TopMetal2", 1403.84, 686.34], ["TopMetal2", 1603.84, 686.34], ["TopMetal2", 1803.84, 686.34], ["TopMetal2", 2003.84, 686.34], ["TopMetal2", 2203.84, 686.34], ["TopMetal2", 2403.84, 686.34], ["TopMetal2", 2603.84, 686.34], ["TopMetal2", 2803.84, 686.34], ["TopMetal2", 3003.84, 686.34], ["TopMetal2", 3203.84, 686.34], ["TopMetal2", 3403.84, 686.34], ["TopMetal2", 3603.84, 686.34], ["TopMetal2", 203.84, 886.34], ["TopMetal2", 403.84, 886.34], ["TopMetal2", 603.84, 886.34], ["TopMetal2", 803.84, 886.34], ["TopMetal2", 1003.84, 886.34], ["TopMetal2", 1203.84, 886.34], ["TopMetal2", 1403.84, 886.34], ["TopMetal2", 1603.84, 886.34], ["TopMetal2", 1803.84, 886.34], ["TopMetal2", 2003.84, 886.34], ["TopMetal2", 2203.84, 886.34], ["TopMetal2", 2403.84, 886.34], ["TopMetal2", 2603.84, 886.34], ["TopMetal2", 2803.84, 886.34], ["TopMetal2", 3003.84, 886.34], ["TopMetal2", 3203.84, 886.34], ["TopMetal2", 3403.84, 886.34], ["TopMetal2", 3603.84, 886.34], ["TopMetal2", 203.84, 1086.34], ["TopMetal2", 403.84, 1086.34], ["TopMetal2", 603.84, 1086.34], ["TopMetal2", 803.84, 1086.34], ["TopMetal2", 1003.84, 1086.34], ["TopMetal2", 1203.84, 1086.34], ["TopMetal2", 1403.84, 1086.34], ["TopMetal2", 1603.84, 1086.34], ["TopMetal2", 1803.84, 1086.34], ["TopMetal2", 2003.84, 1086.34], ["TopMetal2", 2203.84, 1086.34], ["TopMetal2", 2403.84, 1086.34], ["TopMetal2", 2603.84, 1086.34], ["TopMetal2", 2803.84, 1086.34], ["TopMetal2", 3003.84, 1086.34], ["TopMetal2", 3203.84, 1086.34], ["TopMetal2", 3403.84, 1086.34], ["TopMetal2", 3603.84, 1086.34], ["TopMetal2", 203.84, 1286.34], ["TopMetal2", 403.84, 1286.34], ["TopMetal2", 603.84, 1286.34], ["TopMetal2", 803.84, 1286.34], ["TopMetal2", 1003.84, 1286.34], ["TopMetal2", 1203.84, 1286.34], ["TopMetal2", 1403.84, 1286.34], ["TopMetal2", 1603.84, 1286.34], ["TopMetal2", 1803.84, 1286.34], ["TopMetal2", 2003.84, 1286.34], ["TopMetal2", 2203.84, 1286.34], ["TopMetal2", 2403.84, 1286.34], ["TopMetal2", 2603.84, 1286.34], ["TopMetal2", 2803.84, 1286.34], ["TopMetal2", 3003.84, 1286.34], ["TopMetal2", 3203.84, 1286.34], ["TopMetal2", 3403.84, 1286.34], ["TopMetal2", 3603.84, 1286.34], ["TopMetal2", 203.84, 1486.34], ["TopMetal2", 403.84, 1486.34], ["TopMetal2", 603.84, 1486.34], ["TopMetal2", 803.84, 1486.34], ["TopMetal2", 1003.84, 1486.34], ["TopMetal2", 1203.84, 1486.34], ["TopMetal2", 1403.84, 1486.34], ["TopMetal2", 1603.84, 1486.34], ["TopMetal2", 1803.84, 1486.34], ["TopMetal2", 2003.84, 1486.34], ["TopMetal2", 2203.84, 1486.34], ["TopMetal2", 2403.84, 1486.34], ["TopMetal2", 2603.84, 1486.34], ["TopMetal2", 2803.84, 1486.34], ["TopMetal2", 3003.84, 1486.34], ["TopMetal2", 3203.84, 1486.34], ["TopMetal2", 3403.84, 1486.34], ["TopMetal2", 3603.84, 1486.34], ["TopMetal2", 203.84, 1686.34], ["TopMetal2", 403.84, 1686.34], ["TopMetal2", 603.84, 1686.34], ["TopMetal2", 803.84, 1686.34], ["TopMetal2", 1003.84, 1686.34], ["TopMetal2", 1203.84, 1686.34], ["TopMetal2", 1403.84, 1686.34], ["TopMetal2", 1603.84, 1686.34], ["TopMetal2", 1803.84, 1686.34], ["TopMetal2", 2003.84, 1686.34], ["TopMetal2", 2203.84, 1686.34], ["TopMetal2", 2403.84, 1686.34], ["TopMetal2", 2603.84, 1686.34], ["TopMetal2", 2803.84, 1686.34], ["TopMetal2", 3003.84, 1686.34], ["TopMetal2", 3203.84, 1686.34], ["TopMetal2", 3403.84, 1686.34], ["TopMetal2", 3603.84, 1686.34], ["TopMetal2", 203.84, 1886.34], ["TopMetal2", 403.84, 1886.34], ["TopMetal2", 603.84, 1886.34], ["TopMetal2", 803.84, 1886.34], ["TopMetal2", 1003.84, 1886.34], ["TopMetal2", 1203.84, 1886.34], ["TopMetal2", 1403.84, 1886.34], ["TopMetal2", 1603.84, 1886.34], ["TopMetal2", 1803.84, 1886.34], ["TopMetal2", 2003.84, 1886.34], ["TopMetal2", 2203.84, 1886.34], ["TopMetal2", 2403.84, 1886.34], ["TopMetal2", 2603.84, 1886.34], ["TopMetal2", 2803.84, 1886.34], ["TopMetal2", 3003.84, 1886.34], ["TopMetal2", 3203.84, 1886.34], ["TopMetal2", 3403.84, 1886.34], ["TopMetal2", 3603.84, 1886.34], ["TopMetal2", 203.84, 2086.34], ["TopMetal2", 403.84, 2086.34], ["TopMetal2", 603.84, 2086.34], ["TopMetal2", 803.84, 2086.34], ["TopMetal2", 1003.84, 2086.34], ["TopMetal2", 1203.84, 2086.34], ["TopMetal2", 1403.84, 2086.34], ["TopMetal2", 1603.84, 2086.34], ["TopMetal2", 1803.84, 2086.34], ["TopMetal2", 2003.84, 2086.34], ["TopMetal2", 2203.84, 2086.34], ["TopMetal2", 2403.84, 2086.34], ["TopMetal2", 2603.84, 2086.34], ["TopMetal2", 2803.84, 2086.34], ["TopMetal2", 3003.84, 2086.34], ["TopMetal2", 3203.84, 2086.34], ["TopMetal2", 3403.84, 2086.34], ["TopMetal2", 3603.84, 2086.34], ["TopMetal2", 203.84, 2286.34], ["TopMetal2", 403.84, 2286.34], ["TopMetal2", 603.84, 2286.34], ["TopMetal2", 803.84, 2286.34], ["TopMetal2", 1003.84, 2286.34], ["TopMetal2", 1203.84, 2286.34], ["TopMetal2", 1403.84, 2286.34], ["TopMetal2", 1603.84, 2286.34], ["TopMetal2", 1803.84, 2286.34], ["TopMetal2", 2003.84, 2286.34], ["TopMetal2", 2203.84, 2286.34], ["TopMetal2", 2403.84, 2286.34], ["TopMetal2", 2603.84, 2286.34], ["TopMetal2", 2803.84, 2286.34], ["TopMetal2", 3003.84, 2286.34], ["TopMetal2", 3203.84, 2286.34], ["TopMetal2", 3403.84, 2286.34], ["TopMetal2", 3603.84, 2286.34]]
