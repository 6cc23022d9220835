# SUPPLY FEED POINTS
# The derivative is fed where its straps meet the outer edges of the L: met4 at the
# south and north edges, met5 at the west and east edges. The lists are
# generated from the final layout by flow/power_sources.tcl (make VARIANT=w64 power-sources).
[power]
sources.VDD = [
  ["met4", 13.80, 0.80], ["met4", 69.00, 0.80], ["met4", 124.20, 0.80], ["met4", 179.40, 0.80],
  ["met4", 234.60, 0.80], ["met4", 289.80, 0.80], ["met4", 345.00, 0.80], ["met4", 400.20, 0.80],
  ["met4", 455.40, 0.80], ["met4", 510.60, 0.80], ["met4", 565.80, 0.80], ["met4", 621.00, 0.80],
  ["met4", 676.20, 0.80], ["met4", 731.40, 0.80], ["met4", 786.60, 0.80], ["met4", 841.80, 0.80],
  ["met4", 897.00, 0.80], ["met4", 952.20, 0.80], ["met4", 1007.40, 0.80], ["met4", 1062.60, 0.80],
  ["met4", 1117.80, 0.80], ["met4", 1173.00, 0.80], ["met4", 1228.20, 0.80], ["met4", 1283.40, 0.80],
  ["met4", 1338.60, 0.80], ["met4", 1393.80, 0.80], ["met4", 1449.00, 0.80], ["met4", 1504.20, 0.80],
  ["met4", 1559.40, 0.80], ["met4", 1614.60, 0.80], ["met4", 1669.80, 0.80], ["met4", 1725.00, 0.80],
  ["met4", 1780.20, 0.80], ["met4", 1835.40, 0.80], ["met4", 1890.60, 0.80], ["met4", 1945.80, 0.80],
  ["met4", 2001.00, 0.80], ["met4", 2056.20, 0.80], ["met4", 2111.40, 0.80], ["met4", 2166.60, 0.80],
  ["met4", 2221.80, 0.80], ["met4", 2277.00, 0.80], ["met4", 2332.20, 0.80], ["met4", 2387.40, 0.80],
  ["met4", 2442.60, 0.80], ["met4", 2497.80, 0.80], ["met4", 2553.00, 0.80], ["met4", 2608.20, 0.80],
  ["met4", 2663.40, 0.80], ["met4", 2718.60, 0.80], ["met5", 0.80, 13.60], ["met5", 2750.92, 13.60],
  ["met5", 0.80, 68.00], ["met5", 2750.92, 68.00], ["met5", 0.80, 122.40], ["met5", 2750.92, 122.40],
  ["met5", 0.80, 176.80], ["met5", 2750.92, 176.80], ["met5", 0.80, 231.20], ["met5", 2750.92, 231.20],
  ["met5", 0.80, 285.60], ["met5", 2750.92, 285.60], ["met5", 0.80, 340.00], ["met5", 2750.92, 340.00],
  ["met5", 0.80, 394.40], ["met5", 2750.92, 394.40], ["met5", 0.80, 448.80], ["met5", 2750.92, 448.80],
  ["met5", 0.80, 503.20], ["met5", 2750.92, 503.20], ["met5", 0.80, 557.60], ["met5", 2750.92, 557.60],
  ["met5", 0.80, 612.00], ["met5", 2750.92, 612.00], ["met5", 0.80, 666.40], ["met5", 2750.92, 666.40],
  ["met5", 0.80, 720.80], ["met5", 2750.92, 720.80], ["met5", 0.80, 775.20], ["met5", 2750.92, 775.20],
  ["met5", 0.80, 829.60], ["met5", 2750.92, 829.60], ["met5", 0.80, 884.00], ["met5", 2750.92, 884.00],
  ["met5", 0.80, 938.40], ["met5", 2750.92, 938.40], ["met5", 0.80, 992.80], ["met5", 2750.92, 992.80],
  ["met5", 0.80, 1047.20], ["met5", 2750.92, 1047.20], ["met5", 0.80, 1101.60], ["met5", 2750.92, 1101.60],
  ["met5", 0.80, 1156.00], ["met5", 2750.92, 1156.00], ["met5", 0.80, 1210.40], ["met5", 2750.92, 1210.40],
  ["met5", 0.80, 1264.80], ["met5", 2750.92, 1264.80], ["met5", 0.80, 1319.20], ["met5", 2750.92, 1319.20],
  ["met5", 0.80, 1373.60], ["met5", 2750.92, 1373.60], ["met5", 0.80, 1428.00], ["met5", 2750.92, 1428.00],
  ["met5", 0.80, 1482.40], ["met5", 0.80, 1536.80], ["met5", 0.80, 1591.20], ["met5", 0.80, 1645.60],
  ["met5", 0.80, 1700.00], ["met5", 0.80, 1754.40], ["met5", 0.80, 1808.80], ["met5", 0.80, 1863.20],
  ["met5", 0.80, 1917.60], ["met5", 0.80, 1972.00], ["met5", 0.80, 2026.40], ["met5", 0.80, 2080.80],
  ["met5", 0.80, 2135.20], ["met5", 0.80, 2189.60], ["met5", 0.80, 2244.00], ["met5", 0.80, 2298.40],
  ["met5", 0.80, 2352.80], ["met5", 0.80, 2407.20], ["met5", 0.80, 2461.60], ["met5", 0.80, 2516.00],
  ["met5", 0.80, 2570.40], ["met5", 0.80, 2624.80], ["met5", 0.80, 2679.20], ["met5", 0.80, 2733.60],
  ["met5", 0.80, 2788.00], ["met5", 0.80, 2842.40], ["met5", 0.80, 2896.80], ["met4", 13.80, 2950.40],
  ["met4", 69.00, 2950.40], ["met4", 124.20, 2950.40], ["met4", 179.40, 2950.40], ["met4", 234.60, 2950.40],
  ["met4", 289.80, 2950.40], ["met4", 345.00, 2950.40], ["met4", 400.20, 2950.40], ["met4", 455.40, 2950.40],
  ["met4", 510.60, 2950.40], ["met4", 565.80, 2950.40], ["met4", 621.00, 2950.40], ["met4", 676.20, 2950.40],
  ["met4", 731.40, 2950.40], ["met4", 786.60, 2950.40], ["met4", 841.80, 2950.40], ["met4", 897.00, 2950.40],
  ["met4", 952.20, 2950.40], ["met4", 1007.40, 2950.40], ["met4", 1062.60, 2950.40], ["met4", 1117.80, 2950.40],
  ["met4", 1173.00, 2950.40], ["met4", 1228.20, 2950.40], ["met4", 1283.40, 2950.40], ["met4", 1338.60, 2950.40],
]
sources.VSS = [
  ["met4", 41.40, 0.80], ["met4", 96.60, 0.80], ["met4", 151.80, 0.80], ["met4", 207.00, 0.80],
  ["met4", 262.20, 0.80], ["met4", 317.40, 0.80], ["met4", 372.60, 0.80], ["met4", 427.80, 0.80],
  ["met4", 483.00, 0.80], ["met4", 538.20, 0.80], ["met4", 593.40, 0.80], ["met4", 648.60, 0.80],
  ["met4", 703.80, 0.80], ["met4", 759.00, 0.80], ["met4", 814.20, 0.80], ["met4", 869.40, 0.80],
  ["met4", 924.60, 0.80], ["met4", 979.80, 0.80], ["met4", 1035.00, 0.80], ["met4", 1090.20, 0.80],
  ["met4", 1145.40, 0.80], ["met4", 1200.60, 0.80], ["met4", 1255.80, 0.80], ["met4", 1311.00, 0.80],
  ["met4", 1366.20, 0.80], ["met4", 1421.40, 0.80], ["met4", 1476.60, 0.80], ["met4", 1531.80, 0.80],
  ["met4", 1587.00, 0.80], ["met4", 1642.20, 0.80], ["met4", 1697.40, 0.80], ["met4", 1752.60, 0.80],
  ["met4", 1807.80, 0.80], ["met4", 1863.00, 0.80], ["met4", 1918.20, 0.80], ["met4", 1973.40, 0.80],
  ["met4", 2028.60, 0.80], ["met4", 2083.80, 0.80], ["met4", 2139.00, 0.80], ["met4", 2194.20, 0.80],
  ["met4", 2249.40, 0.80], ["met4", 2304.60, 0.80], ["met4", 2359.80, 0.80], ["met4", 2415.00, 0.80],
  ["met4", 2470.20, 0.80], ["met4", 2525.40, 0.80], ["met4", 2580.60, 0.80], ["met4", 2635.80, 0.80],
  ["met4", 2691.00, 0.80], ["met4", 2746.20, 0.80], ["met5", 0.80, 40.80], ["met5", 2750.92, 40.80],
  ["met5", 0.80, 95.20], ["met5", 2750.92, 95.20], ["met5", 0.80, 149.60], ["met5", 2750.92, 149.60],
  ["met5", 0.80, 204.00], ["met5", 2750.92, 204.00], ["met5", 0.80, 258.40], ["met5", 2750.92, 258.40],
  ["met5", 0.80, 312.80], ["met5", 2750.92, 312.80], ["met5", 0.80, 367.20], ["met5", 2750.92, 367.20],
  ["met5", 0.80, 421.60], ["met5", 2750.92, 421.60], ["met5", 0.80, 476.00], ["met5", 2750.92, 476.00],
  ["met5", 0.80, 530.40], ["met5", 2750.92, 530.40], ["met5", 0.80, 584.80], ["met5", 2750.92, 584.80],
  ["met5", 0.80, 639.20], ["met5", 2750.92, 639.20], ["met5", 0.80, 693.60], ["met5", 2750.92, 693.60],
  ["met5", 0.80, 748.00], ["met5", 2750.92, 748.00], ["met5", 0.80, 802.40], ["met5", 2750.92, 802.40],
  ["met5", 0.80, 856.80], ["met5", 2750.92, 856.80], ["met5", 0.80, 911.20], ["met5", 2750.92, 911.20],
  ["met5", 0.80, 965.60], ["met5", 2750.92, 965.60], ["met5", 0.80, 1020.00], ["met5", 2750.92, 1020.00],
  ["met5", 0.80, 1074.40], ["met5", 2750.92, 1074.40], ["met5", 0.80, 1128.80], ["met5", 2750.92, 1128.80],
  ["met5", 0.80, 1183.20], ["met5", 2750.92, 1183.20], ["met5", 0.80, 1237.60], ["met5", 2750.92, 1237.60],
  ["met5", 0.80, 1292.00], ["met5", 2750.92, 1292.00], ["met5", 0.80, 1346.40], ["met5", 2750.92, 1346.40],
  ["met5", 0.80, 1400.80], ["met5", 2750.92, 1400.80], ["met5", 0.80, 1455.20], ["met5", 2750.92, 1455.20],
  ["met5", 0.80, 1509.60], ["met5", 0.80, 1564.00], ["met5", 0.80, 1618.40], ["met5", 0.80, 1672.80],
  ["met5", 0.80, 1727.20], ["met5", 0.80, 1781.60], ["met5", 0.80, 1836.00], ["met5", 0.80, 1890.40],
  ["met5", 0.80, 1944.80], ["met5", 0.80, 1999.20], ["met5", 0.80, 2053.60], ["met5", 0.80, 2108.00],
  ["met5", 0.80, 2162.40], ["met5", 0.80, 2216.80], ["met5", 0.80, 2271.20], ["met5", 0.80, 2325.60],
  ["met5", 0.80, 2380.00], ["met5", 0.80, 2434.40], ["met5", 0.80, 2488.80], ["met5", 0.80, 2543.20],
  ["met5", 0.80, 2597.60], ["met5", 0.80, 2652.00], ["met5", 0.80, 2706.40], ["met5", 0.80, 2760.80],
  ["met5", 0.80, 2815.20], ["met5", 0.80, 2869.60], ["met5", 0.80, 2924.00], ["met4", 41.40, 2950.40],
  ["met4", 96.60, 2950.40], ["met4", 151.80, 2950.40], ["met4", 207.00, 2950.40], ["met4", 262.20, 2950.40],
  ["met4", 317.40, 2950.40], ["met4", 372.60, 2950.40], ["met4", 427.80, 2950.40], ["met4", 483.00, 2950.40],
  ["met4", 538.20, 2950.40], ["met4", 593.40, 2950.40], ["met4", 648.60, 2950.40], ["met4", 703.80, 2950.40],
  ["met4", 759.00, 2950.40], ["met4", 814.20, 2950.40], ["met4", 869.40, 2950.40], ["met4", 924.60, 2950.40],
  ["met4", 979.80, 2950.40], ["met4", 1035.00, 2950.40], ["met4", 1090.20, 2950.40], ["met4", 1145.40, 2950.40],
  ["met4", 1200.60, 2950.40], ["met4", 1255.80, 2950.40], ["met4", 1311.00, 2950.40], ["met4", 1366.20, 2950.40],
]
