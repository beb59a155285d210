# Written by scripts/power_sources.py from the final layout's DEF: both ends of each
# met5 strap that reaches the core's west or east edge
[power]
sources.VDD = [["met5", 10.920, 65.280], ["met5", 3474.960, 65.280], ["met5", 10.920, 92.480], ["met5", 3474.960, 92.480], ["met5", 10.920, 119.680], ["met5", 3474.960, 119.680], ["met5", 10.920, 146.880], ["met5", 3474.960, 146.880], ["met5", 10.920, 201.280], ["met5", 3474.960, 201.280], ["met5", 10.920, 228.480], ["met5", 3474.960, 228.480], ["met5", 10.920, 255.680], ["met5", 3474.960, 255.680], ["met5", 10.920, 282.880], ["met5", 3474.960, 282.880], ["met5", 10.920, 337.280], ["met5", 3474.960, 337.280], ["met5", 10.920, 364.480], ["met5", 3474.960, 364.480], ["met5", 10.920, 391.680], ["met5", 3474.960, 391.680], ["met5", 10.920, 418.880], ["met5", 3474.960, 418.880], ["met5", 10.920, 473.280], ["met5", 3474.960, 473.280], ["met5", 10.920, 500.480], ["met5", 3474.960, 500.480], ["met5", 10.920, 527.680], ["met5", 3474.960, 527.680], ["met5", 10.920, 554.880], ["met5", 3474.960, 554.880], ["met5", 10.920, 609.280], ["met5", 3474.960, 609.280], ["met5", 10.920, 636.480], ["met5", 3474.960, 636.480], ["met5", 10.920, 663.680], ["met5", 3474.960, 663.680], ["met5", 10.920, 690.880], ["met5", 3474.960, 690.880], ["met5", 10.920, 745.280], ["met5", 3474.960, 745.280], ["met5", 10.920, 772.480], ["met5", 3474.960, 772.480], ["met5", 10.920, 799.680], ["met5", 3474.960, 799.680], ["met5", 10.920, 826.880], ["met5", 3474.960, 826.880], ["met5", 10.920, 881.280], ["met5", 3474.960, 881.280], ["met5", 10.920, 908.480], ["met5", 3474.960, 908.480], ["met5", 10.920, 935.680], ["met5", 3474.960, 935.680], ["met5", 10.920, 962.880], ["met5", 3474.960, 962.880], ["met5", 10.920, 1017.280], ["met5", 3474.960, 1017.280], ["met5", 10.920, 1044.480], ["met5", 3474.960, 1044.480], ["met5", 10.920, 1180.480], ["met5", 3474.960, 1180.480], ["met5", 10.920, 1207.680], ["met5", 3474.960, 1207.680], ["met5", 10.920, 1234.880], ["met5", 3474.960, 1234.880], ["met5", 10.920, 1289.280], ["met5", 3474.960, 1289.280], ["met5", 10.920, 1316.480], ["met5", 3474.960, 1316.480], ["met5", 10.920, 1343.680], ["met5", 3474.960, 1343.680], ["met5", 10.920, 1370.880], ["met5", 3474.960, 1370.880], ["met5", 10.920, 1425.280], ["met5", 3474.960, 1425.280], ["met5", 10.920, 1452.480], ["met5", 3474.960, 1452.480], ["met5", 10.920, 1479.680], ["met5", 3474.960, 1479.680], ["met5", 10.920, 1506.880], ["met5", 3474.960, 1506.880], ["met5", 10.920, 1561.280], ["met5", 3474.960, 1561.280], ["met5", 10.920, 1588.480], ["met5", 3474.960, 1588.480], ["met5", 10.920, 1615.680], ["met5", 3474.960, 1615.680], ["met5", 10.920, 1642.880], ["met5", 3474.960, 1642.880], ["met5", 10.920, 1697.280], ["met5", 3474.960, 1697.280], ["met5", 10.920, 1724.480], ["met5", 3474.960, 1724.480], ["met5", 10.920, 1751.680], ["met5", 3474.960, 1751.680], ["met5", 10.920, 1778.880], ["met5", 3474.960, 1778.880], ["met5", 10.920, 1833.280], ["met5", 3474.960, 1833.280], ["met5", 10.920, 1860.480], ["met5", 3474.960, 1860.480], ["met5", 10.920, 1887.680], ["met5", 3474.960, 1887.680], ["met5", 10.920, 1914.880], ["met5", 3474.960, 1914.880], ["met5", 10.920, 1969.280], ["met5", 3474.960, 1969.280], ["met5", 10.920, 1996.480], ["met5", 3474.960, 1996.480], ["met5", 10.920, 2023.680], ["met5", 3474.960, 2023.680], ["met5", 10.920, 2050.880], ["met5", 3474.960, 2050.880], ["met5", 10.920, 2105.280], ["met5", 3474.960, 2105.280], ["met5", 10.920, 2132.480], ["met5", 3474.960, 2132.480], ["met5", 10.920, 2159.680], ["met5", 3474.960, 2159.680]]
sources.VSS = [["met5", 10.920, 51.680], ["met5", 3474.960, 51.680], ["met5", 10.920, 78.880], ["met5", 3474.960, 78.880], ["met5", 10.920, 106.080], ["met5", 3474.960, 106.080], ["met5", 10.920, 133.280], ["met5", 3474.960, 133.280], ["met5", 10.920, 187.680], ["met5", 3474.960, 187.680], ["met5", 10.920, 214.880], ["met5", 3474.960, 214.880], ["met5", 10.920, 242.080], ["met5", 3474.960, 242.080], ["met5", 10.920, 269.280], ["met5", 3474.960, 269.280], ["met5", 10.920, 323.680], ["met5", 3474.960, 323.680], ["met5", 10.920, 350.880], ["met5", 3474.960, 350.880], ["met5", 10.920, 378.080], ["met5", 3474.960, 378.080], ["met5", 10.920, 405.280], ["met5", 3474.960, 405.280], ["met5", 10.920, 459.680], ["met5", 3474.960, 459.680], ["met5", 10.920, 486.880], ["met5", 3474.960, 486.880], ["met5", 10.920, 514.080], ["met5", 3474.960, 514.080], ["met5", 10.920, 541.280], ["met5", 3474.960, 541.280], ["met5", 10.920, 595.680], ["met5", 3474.960, 595.680], ["met5", 10.920, 622.880], ["met5", 3474.960, 622.880], ["met5", 10.920, 650.080], ["met5", 3474.960, 650.080], ["met5", 10.920, 677.280], ["met5", 3474.960, 677.280], ["met5", 10.920, 731.680], ["met5", 3474.960, 731.680], ["met5", 10.920, 758.880], ["met5", 3474.960, 758.880], ["met5", 10.920, 786.080], ["met5", 3474.960, 786.080], ["met5", 10.920, 813.280], ["met5", 3474.960, 813.280], ["met5", 10.920, 867.680], ["met5", 3474.960, 867.680], ["met5", 10.920, 894.880], ["met5", 3474.960, 894.880], ["met5", 10.920, 922.080], ["met5", 3474.960, 922.080], ["met5", 10.920, 949.280], ["met5", 3474.960, 949.280], ["met5", 10.920, 1003.680], ["met5", 3474.960, 1003.680], ["met5", 10.920, 1030.880], ["met5", 3474.960, 1030.880], ["met5", 10.920, 1194.080], ["met5", 3474.960, 1194.080], ["met5", 10.920, 1221.280], ["met5", 3474.960, 1221.280], ["met5", 10.920, 1275.680], ["met5", 3474.960, 1275.680], ["met5", 10.920, 1302.880], ["met5", 3474.960, 1302.880], ["met5", 10.920, 1330.080], ["met5", 3474.960, 1330.080], ["met5", 10.920, 1357.280], ["met5", 3474.960, 1357.280], ["met5", 10.920, 1411.680], ["met5", 3474.960, 1411.680], ["met5", 10.920, 1438.880], ["met5", 3474.960, 1438.880], ["met5", 10.920, 1466.080], ["met5", 3474.960, 1466.080], ["met5", 10.920, 1493.280], ["met5", 3474.960, 1493.280], ["met5", 10.920, 1547.680], ["met5", 3474.960, 1547.680], ["met5", 10.920, 1574.880], ["met5", 3474.960, 1574.880], ["met5", 10.920, 1602.080], ["met5", 3474.960, 1602.080], ["met5", 10.920, 1629.280], ["met5", 3474.960, 1629.280], ["met5", 10.920, 1683.680], ["met5", 3474.960, 1683.680], ["met5", 10.920, 1710.880], ["met5", 3474.960, 1710.880], ["met5", 10.920, 1738.080], ["met5", 3474.960, 1738.080], ["met5", 10.920, 1765.280], ["met5", 3474.960, 1765.280], ["met5", 10.920, 1819.680], ["met5", 3474.960, 1819.680], ["met5", 10.920, 1846.880], ["met5", 3474.960, 1846.880], ["met5", 10.920, 1874.080], ["met5", 3474.960, 1874.080], ["met5", 10.920, 1901.280], ["met5", 3474.960, 1901.280], ["met5", 10.920, 1955.680], ["met5", 3474.960, 1955.680], ["met5", 10.920, 1982.880], ["met5", 3474.960, 1982.880], ["met5", 10.920, 2010.080], ["met5", 3474.960, 2010.080], ["met5", 10.920, 2037.280], ["met5", 3474.960, 2037.280], ["met5", 10.920, 2091.680], ["met5", 3474.960, 2091.680], ["met5", 10.920, 2118.880], ["met5", 3474.960, 2118.880], ["met5", 10.920, 2146.080], ["met5", 3474.960, 2146.080]]
