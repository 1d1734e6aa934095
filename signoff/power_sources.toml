# written by flow/power_sources.py from build/pnr/final.def, do not edit
# feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps
[power]
sources.VDD = [
    ["TopMetal1", 71.560, 75.000],
    ["TopMetal1", 71.560, 225.000],
    ["TopMetal1", 71.560, 375.000],
    ["TopMetal1", 71.560, 525.000],
    ["TopMetal1", 71.560, 675.000],
    ["TopMetal1", 71.560, 825.000],
    ["TopMetal1", 71.560, 975.000],
    ["TopMetal1", 71.560, 1125.000],
    ["TopMetal1", 71.560, 1275.000],
    ["TopMetal1", 71.560, 1425.000],
    ["TopMetal1", 71.560, 1575.000],
    ["TopMetal1", 71.560, 1725.000],
    ["TopMetal1", 71.560, 1875.000],
    ["TopMetal1", 147.160, 75.000],
    ["TopMetal1", 147.160, 225.000],
    ["TopMetal1", 147.160, 375.000],
    ["TopMetal1", 147.160, 525.000],
    ["TopMetal1", 147.160, 675.000],
    ["TopMetal1", 147.160, 825.000],
    ["TopMetal1", 147.160, 975.000],
    ["TopMetal1", 147.160, 1125.000],
    ["TopMetal1", 147.160, 1275.000],
    ["TopMetal1", 147.160, 1425.000],
    ["TopMetal1", 147.160, 1575.000],
    ["TopMetal1", 147.160, 1725.000],
    ["TopMetal1", 147.160, 1875.000],
    ["TopMetal1", 222.760, 75.000],
    ["TopMetal1", 222.760, 225.000],
    ["TopMetal1", 222.760, 375.000],
    ["TopMetal1", 222.760, 525.000],
    ["TopMetal1", 222.760, 675.000],
    ["TopMetal1", 222.760, 825.000],
    ["TopMetal1", 222.760, 975.000],
    ["TopMetal1", 222.760, 1125.000],
    ["TopMetal1", 222.760, 1275.000],
    ["TopMetal1", 222.760, 1425.000],
    ["TopMetal1", 222.760, 1575.000],
    ["TopMetal1", 222.760, 1725.000],
    ["TopMetal1", 222.760, 1875.000],
    ["TopMetal1", 298.360, 75.000],
    ["TopMetal1", 298.360, 225.000],
    ["TopMetal1", 298.360, 375.000],
    ["TopMetal1", 298.360, 525.000],
    ["TopMetal1", 298.360, 675.000],
    ["TopMetal1", 298.360, 825.000],
    ["TopMetal1", 298.360, 975.000],
    ["TopMetal1", 298.360, 1125.000],
    ["TopMetal1", 298.360, 1275.000],
    ["TopMetal1", 298.360, 1425.000],
    ["TopMetal1", 298.360, 1575.000],
    ["TopMetal1", 298.360, 1725.000],
    ["TopMetal1", 298.360, 1875.000],
    ["TopMetal1", 373.960, 75.000],
    ["TopMetal1", 373.960, 225.000],
    ["TopMetal1", 373.960, 375.000],
    ["TopMetal1", 373.960, 525.000],
    ["TopMetal1", 373.960, 675.000],
    ["TopMetal1", 373.960, 825.000],
    ["TopMetal1", 373.960, 975.000],
    ["TopMetal1", 373.960, 1125.000],
    ["TopMetal1", 373.960, 1275.000],
    ["TopMetal1", 373.960, 1425.000],
    ["TopMetal1", 373.960, 1575.000],
    ["TopMetal1", 373.960, 1725.000],
    ["TopMetal1", 373.960, 1875.000],
    ["TopMetal1", 449.560, 75.000],
    ["TopMetal1", 449.560, 225.000],
    ["TopMetal1", 449.560, 375.000],
    ["TopMetal1", 449.560, 525.000],
    ["TopMetal1", 449.560, 675.000],
    ["TopMetal1", 449.560, 825.000],
    ["TopMetal1", 449.560, 975.000],
    ["TopMetal1", 449.560, 1125.000],
    ["TopMetal1", 449.560, 1275.000],
    ["TopMetal1", 449.560, 1425.000],
    ["TopMetal1", 449.560, 1575.000],
    ["TopMetal1", 449.560, 1725.000],
    ["TopMetal1", 449.560, 1875.000],
    ["TopMetal1", 525.160, 75.000],
    ["TopMetal1", 525.160, 225.000],
    ["TopMetal1", 525.160, 375.000],
    ["TopMetal1", 525.160, 525.000],
    ["TopMetal1", 525.160, 675.000],
    ["TopMetal1", 525.160, 825.000],
    ["TopMetal1", 525.160, 975.000],
    ["TopMetal1", 525.160, 1125.000],
    ["TopMetal1", 525.160, 1275.000],
    ["TopMetal1", 525.160, 1425.000],
    ["TopMetal1", 525.160, 1575.000],
    ["TopMetal1", 525.160, 1725.000],
    ["TopMetal1", 525.160, 1875.000],
    ["TopMetal1", 551.120, 1875.000],
    ["TopMetal1", 600.760, 75.000],
    ["TopMetal1", 600.760, 225.000],
    ["TopMetal1", 600.760, 375.000],
    ["TopMetal1", 600.760, 525.000],
    ["TopMetal1", 600.760, 675.000],
    ["TopMetal1", 600.760, 825.000],
    ["TopMetal1", 600.760, 975.000],
    ["TopMetal1", 600.760, 1125.000],
    ["TopMetal1", 600.760, 1275.000],
    ["TopMetal1", 600.760, 1425.000],
    ["TopMetal1", 600.760, 1575.000],
    ["TopMetal1", 600.760, 1725.000],
    ["TopMetal1", 600.760, 1875.000],
    ["TopMetal1", 676.360, 75.000],
    ["TopMetal1", 676.360, 225.000],
    ["TopMetal1", 676.360, 375.000],
    ["TopMetal1", 676.360, 525.000],
    ["TopMetal1", 676.360, 675.000],
    ["TopMetal1", 676.360, 825.000],
    ["TopMetal1", 676.360, 975.000],
    ["TopMetal1", 676.360, 1125.000],
    ["TopMetal1", 676.360, 1275.000],
    ["TopMetal1", 676.360, 1425.000],
    ["TopMetal1", 676.360, 1575.000],
    ["TopMetal1", 676.360, 1725.000],
    ["TopMetal1", 676.360, 1875.000],
    ["TopMetal1", 733.520, 75.000],
    ["TopMetal1", 733.520, 225.000],
    ["TopMetal1", 733.520, 375.000],
    ["TopMetal1", 733.520, 525.000],
    ["TopMetal1", 751.960, 75.000],
    ["TopMetal1", 751.960, 225.000],
    ["TopMetal1", 751.960, 375.000],
    ["TopMetal1", 751.960, 525.000],
    ["TopMetal1", 751.960, 675.000],
    ["TopMetal1", 751.960, 825.000],
    ["TopMetal1", 751.960, 975.000],
    ["TopMetal1", 751.960, 1125.000],
    ["TopMetal1", 751.960, 1275.000],
    ["TopMetal1", 751.960, 1425.000],
    ["TopMetal1", 751.960, 1575.000],
    ["TopMetal1", 751.960, 1725.000],
    ["TopMetal1", 751.960, 1875.000],
    ["TopMetal1", 827.560, 75.000],
    ["TopMetal1", 827.560, 225.000],
    ["TopMetal1", 827.560, 375.000],
    ["TopMetal1", 827.560, 525.000],
    ["TopMetal1", 827.560, 675.000],
    ["TopMetal1", 827.560, 825.000],
    ["TopMetal1", 827.560, 975.000],
    ["TopMetal1", 827.560, 1125.000],
    ["TopMetal1", 827.560, 1275.000],
    ["TopMetal1", 827.560, 1425.000],
    ["TopMetal1", 827.560, 1575.000],
    ["TopMetal1", 827.560, 1725.000],
    ["TopMetal1", 827.560, 1875.000],
    ["TopMetal1", 903.160, 75.000],
    ["TopMetal1", 903.160, 225.000],
    ["TopMetal1", 903.160, 375.000],
    ["TopMetal1", 903.160, 525.000],
    ["TopMetal1", 903.160, 675.000],
    ["TopMetal1", 903.160, 825.000],
    ["TopMetal1", 903.160, 975.000],
    ["TopMetal1", 903.160, 1125.000],
    ["TopMetal1", 903.160, 1275.000],
    ["TopMetal1", 903.160, 1425.000],
    ["TopMetal1", 903.160, 1575.000],
    ["TopMetal1", 903.160, 1725.000],
    ["TopMetal1", 903.160, 1875.000],
    ["TopMetal1", 978.760, 75.000],
    ["TopMetal1", 978.760, 225.000],
    ["TopMetal1", 978.760, 375.000],
    ["TopMetal1", 978.760, 525.000],
    ["TopMetal1", 978.760, 675.000],
    ["TopMetal1", 978.760, 825.000],
    ["TopMetal1", 978.760, 975.000],
    ["TopMetal1", 978.760, 1125.000],
    ["TopMetal1", 978.760, 1275.000],
    ["TopMetal1", 978.760, 1425.000],
    ["TopMetal1", 978.760, 1575.000],
    ["TopMetal1", 978.760, 1725.000],
    ["TopMetal1", 978.760, 1875.000],
    ["TopMetal1", 1054.360, 75.000],
    ["TopMetal1", 1054.360, 225.000],
    ["TopMetal1", 1054.360, 375.000],
    ["TopMetal1", 1054.360, 525.000],
    ["TopMetal1", 1054.360, 675.000],
    ["TopMetal1", 1054.360, 825.000],
    ["TopMetal1", 1054.360, 975.000],
    ["TopMetal1", 1054.360, 1125.000],
    ["TopMetal1", 1054.360, 1275.000],
    ["TopMetal1", 1054.360, 1425.000],
    ["TopMetal1", 1054.360, 1575.000],
    ["TopMetal1", 1054.360, 1725.000],
    ["TopMetal1", 1054.360, 1875.000],
    ["TopMetal1", 1129.960, 75.000],
    ["TopMetal1", 1129.960, 225.000],
    ["TopMetal1", 1129.960, 375.000],
    ["TopMetal1", 1129.960, 525.000],
    ["TopMetal1", 1129.960, 675.000],
    ["TopMetal1", 1129.960, 825.000],
    ["TopMetal1", 1129.960, 975.000],
    ["TopMetal1", 1129.960, 1125.000],
    ["TopMetal1", 1129.960, 1275.000],
    ["TopMetal1", 1129.960, 1425.000],
    ["TopMetal1", 1129.960, 1575.000],
    ["TopMetal1", 1129.960, 1725.000],
    ["TopMetal1", 1129.960, 1875.000],
    ["TopMetal1", 1205.560, 75.000],
    ["TopMetal1", 1205.560, 225.000],
    ["TopMetal1", 1205.560, 375.000],
    ["TopMetal1", 1205.560, 525.000],
    ["TopMetal1", 1205.560, 675.000],
    ["TopMetal1", 1205.560, 825.000],
    ["TopMetal1", 1205.560, 975.000],
    ["TopMetal1", 1205.560, 1125.000],
    ["TopMetal1", 1205.560, 1275.000],
    ["TopMetal1", 1205.560, 1425.000],
    ["TopMetal1", 1205.560, 1575.000],
    ["TopMetal1", 1205.560, 1725.000],
    ["TopMetal1", 1205.560, 1875.000],
    ["TopMetal1", 1281.160, 75.000],
    ["TopMetal1", 1281.160, 225.000],
    ["TopMetal1", 1281.160, 375.000],
    ["TopMetal1", 1281.160, 525.000],
    ["TopMetal1", 1281.160, 675.000],
    ["TopMetal1", 1281.160, 825.000],
    ["TopMetal1", 1281.160, 975.000],
    ["TopMetal1", 1281.160, 1125.000],
    ["TopMetal1", 1281.160, 1275.000],
    ["TopMetal1", 1281.160, 1425.000],
    ["TopMetal1", 1281.160, 1575.000],
    ["TopMetal1", 1281.160, 1725.000],
    ["TopMetal1", 1281.160, 1875.000],
    ["TopMetal1", 1356.760, 75.000],
    ["TopMetal1", 1356.760, 225.000],
    ["TopMetal1", 1356.760, 375.000],
    ["TopMetal1", 1356.760, 525.000],
    ["TopMetal1", 1356.760, 675.000],
    ["TopMetal1", 1356.760, 825.000],
    ["TopMetal1", 1356.760, 975.000],
    ["TopMetal1", 1356.760, 1125.000],
    ["TopMetal1", 1356.760, 1275.000],
    ["TopMetal1", 1356.760, 1425.000],
    ["TopMetal1", 1356.760, 1575.000],
    ["TopMetal1", 1356.760, 1725.000],
    ["TopMetal1", 1356.760, 1875.000],
    ["TopMetal1", 1432.360, 75.000],
    ["TopMetal1", 1432.360, 225.000],
    ["TopMetal1", 1432.360, 375.000],
    ["TopMetal1", 1432.360, 525.000],
    ["TopMetal1", 1432.360, 675.000],
    ["TopMetal1", 1432.360, 825.000],
    ["TopMetal1", 1432.360, 975.000],
    ["TopMetal1", 1432.360, 1125.000],
    ["TopMetal1", 1432.360, 1275.000],
    ["TopMetal1", 1432.360, 1425.000],
    ["TopMetal1", 1432.360, 1575.000],
    ["TopMetal1", 1432.360, 1725.000],
    ["TopMetal1", 1432.360, 1875.000],
    ["TopMetal1", 1507.960, 75.000],
    ["TopMetal1", 1507.960, 225.000],
    ["TopMetal1", 1507.960, 375.000],
    ["TopMetal1", 1507.960, 525.000],
    ["TopMetal1", 1507.960, 675.000],
    ["TopMetal1", 1507.960, 825.000],
    ["TopMetal1", 1507.960, 975.000],
    ["TopMetal1", 1507.960, 1125.000],
    ["TopMetal1", 1507.960, 1275.000],
    ["TopMetal1", 1507.960, 1425.000],
    ["TopMetal1", 1507.960, 1575.000],
    ["TopMetal1", 1507.960, 1725.000],
    ["TopMetal1", 1507.960, 1875.000],
    ["TopMetal1", 1583.560, 75.000],
    ["TopMetal1", 1583.560, 225.000],
    ["TopMetal1", 1583.560, 375.000],
    ["TopMetal1", 1583.560, 525.000],
    ["TopMetal1", 1583.560, 675.000],
    ["TopMetal1", 1583.560, 825.000],
    ["TopMetal1", 1583.560, 975.000],
    ["TopMetal1", 1583.560, 1125.000],
    ["TopMetal1", 1583.560, 1275.000],
    ["TopMetal1", 1583.560, 1425.000],
    ["TopMetal1", 1583.560, 1575.000],
    ["TopMetal1", 1583.560, 1725.000],
    ["TopMetal1", 1583.560, 1875.000],
    ["TopMetal1", 1659.160, 75.000],
    ["TopMetal1", 1659.160, 225.000],
    ["TopMetal1", 1659.160, 375.000],
    ["TopMetal1", 1659.160, 525.000],
    ["TopMetal1", 1659.160, 675.000],
    ["TopMetal1", 1659.160, 825.000],
    ["TopMetal1", 1659.160, 975.000],
    ["TopMetal1", 1659.160, 1125.000],
    ["TopMetal1", 1659.160, 1275.000],
    ["TopMetal1", 1659.160, 1425.000],
    ["TopMetal1", 1659.160, 1575.000],
    ["TopMetal1", 1659.160, 1725.000],
    ["TopMetal1", 1659.160, 1875.000],
    ["TopMetal1", 1734.760, 75.000],
    ["TopMetal1", 1734.760, 225.000],
    ["TopMetal1", 1734.760, 375.000],
    ["TopMetal1", 1734.760, 525.000],
    ["TopMetal1", 1734.760, 675.000],
    ["TopMetal1", 1734.760, 825.000],
    ["TopMetal1", 1734.760, 975.000],
    ["TopMetal1", 1734.760, 1125.000],
    ["TopMetal1", 1734.760, 1275.000],
    ["TopMetal1", 1734.760, 1425.000],
    ["TopMetal1", 1734.760, 1575.000],
    ["TopMetal1", 1734.760, 1725.000],
    ["TopMetal1", 1734.760, 1875.000],
    ["TopMetal1", 1810.360, 75.000],
    ["TopMetal1", 1810.360, 225.000],
    ["TopMetal1", 1810.360, 375.000],
    ["TopMetal1", 1810.360, 525.000],
    ["TopMetal1", 1810.360, 675.000],
    ["TopMetal1", 1810.360, 825.000],
    ["TopMetal1", 1810.360, 975.000],
    ["TopMetal1", 1810.360, 1125.000],
    ["TopMetal1", 1810.360, 1275.000],
    ["TopMetal1", 1810.360, 1425.000],
    ["TopMetal1", 1810.360, 1575.000],
    ["TopMetal1", 1810.360, 1725.000],
    ["TopMetal1", 1810.360, 1875.000],
    ["TopMetal1", 1885.960, 75.000],
    ["TopMetal1", 1885.960, 225.000],
    ["TopMetal1", 1885.960, 375.000],
    ["TopMetal1", 1885.960, 525.000],
    ["TopMetal1", 1885.960, 675.000],
    ["TopMetal1", 1885.960, 825.000],
    ["TopMetal1", 1885.960, 975.000],
    ["TopMetal1", 1885.960, 1125.000],
    ["TopMetal1", 1885.960, 1275.000],
    ["TopMetal1", 1885.960, 1425.000],
    ["TopMetal1", 1885.960, 1575.000],
    ["TopMetal1", 1885.960, 1725.000],
    ["TopMetal1", 1885.960, 1875.000],
    ["TopMetal1", 1961.560, 75.000],
    ["TopMetal1", 1961.560, 225.000],
    ["TopMetal1", 1961.560, 375.000],
    ["TopMetal1", 1961.560, 525.000],
    ["TopMetal1", 1961.560, 675.000],
    ["TopMetal1", 1961.560, 825.000],
    ["TopMetal1", 1961.560, 975.000],
    ["TopMetal1", 1961.560, 1125.000],
    ["TopMetal1", 1961.560, 1275.000],
    ["TopMetal1", 1961.560, 1425.000],
    ["TopMetal1", 1961.560, 1575.000],
    ["TopMetal1", 1961.560, 1725.000],
    ["TopMetal1", 1961.560, 1875.000],
    ["TopMetal1", 2037.160, 75.000],
    ["TopMetal1", 2037.160, 225.000],
    ["TopMetal1", 2037.160, 375.000],
    ["TopMetal1", 2037.160, 525.000],
    ["TopMetal1", 2037.160, 675.000],
    ["TopMetal1", 2037.160, 825.000],
    ["TopMetal1", 2037.160, 975.000],
    ["TopMetal1", 2037.160, 1125.000],
    ["TopMetal1", 2037.160, 1275.000],
    ["TopMetal1", 2037.160, 1425.000],
    ["TopMetal1", 2037.160, 1575.000],
    ["TopMetal1", 2037.160, 1725.000],
    ["TopMetal1", 2037.160, 1875.000],
    ["TopMetal1", 2112.760, 75.000],
    ["TopMetal1", 2112.760, 225.000],
    ["TopMetal1", 2112.760, 375.000],
    ["TopMetal1", 2112.760, 525.000],
    ["TopMetal1", 2112.760, 675.000],
    ["TopMetal1", 2112.760, 825.000],
    ["TopMetal1", 2112.760, 975.000],
    ["TopMetal1", 2112.760, 1125.000],
    ["TopMetal1", 2112.760, 1275.000],
    ["TopMetal1", 2112.760, 1425.000],
    ["TopMetal1", 2112.760, 1575.000],
    ["TopMetal1", 2112.760, 1725.000],
    ["TopMetal1", 2112.760, 1875.000],
    ["TopMetal1", 2188.360, 75.000],
    ["TopMetal1", 2188.360, 225.000],
    ["TopMetal1", 2188.360, 375.000],
    ["TopMetal1", 2188.360, 525.000],
    ["TopMetal1", 2188.360, 675.000],
    ["TopMetal1", 2188.360, 825.000],
    ["TopMetal1", 2188.360, 975.000],
    ["TopMetal1", 2188.360, 1125.000],
    ["TopMetal1", 2188.360, 1275.000],
    ["TopMetal1", 2188.360, 1425.000],
    ["TopMetal1", 2188.360, 1575.000],
    ["TopMetal1", 2188.360, 1725.000],
    ["TopMetal1", 2188.360, 1875.000],
    ["TopMetal1", 2263.960, 75.000],
    ["TopMetal1", 2263.960, 225.000],
    ["TopMetal1", 2263.960, 375.000],
    ["TopMetal1", 2263.960, 525.000],
    ["TopMetal1", 2263.960, 675.000],
    ["TopMetal1", 2263.960, 825.000],
    ["TopMetal1", 2263.960, 975.000],
    ["TopMetal1", 2263.960, 1125.000],
    ["TopMetal1", 2263.960, 1275.000],
    ["TopMetal1", 2263.960, 1425.000],
    ["TopMetal1", 2263.960, 1575.000],
    ["TopMetal1", 2263.960, 1725.000],
    ["TopMetal1", 2263.960, 1875.000],
    ["TopMetal1", 2339.560, 75.000],
    ["TopMetal1", 2339.560, 225.000],
    ["TopMetal1", 2339.560, 375.000],
    ["TopMetal1", 2339.560, 525.000],
    ["TopMetal1", 2339.560, 675.000],
    ["TopMetal1", 2339.560, 825.000],
    ["TopMetal1", 2339.560, 975.000],
    ["TopMetal1", 2339.560, 1125.000],
    ["TopMetal1", 2339.560, 1275.000],
    ["TopMetal1", 2339.560, 1425.000],
    ["TopMetal1", 2339.560, 1575.000],
    ["TopMetal1", 2339.560, 1725.000],
    ["TopMetal1", 2339.560, 1875.000],
    ["TopMetal1", 2415.160, 75.000],
    ["TopMetal1", 2415.160, 225.000],
    ["TopMetal1", 2415.160, 375.000],
    ["TopMetal1", 2415.160, 525.000],
    ["TopMetal1", 2415.160, 675.000],
    ["TopMetal1", 2415.160, 825.000],
    ["TopMetal1", 2415.160, 975.000],
    ["TopMetal1", 2415.160, 1125.000],
    ["TopMetal1", 2415.160, 1275.000],
    ["TopMetal1", 2415.160, 1425.000],
    ["TopMetal1", 2415.160, 1575.000],
    ["TopMetal1", 2415.160, 1725.000],
    ["TopMetal1", 2415.160, 1875.000],
    ["TopMetal1", 2490.760, 75.000],
    ["TopMetal1", 2490.760, 225.000],
    ["TopMetal1", 2490.760, 375.000],
    ["TopMetal1", 2490.760, 525.000],
    ["TopMetal1", 2490.760, 675.000],
    ["TopMetal1", 2490.760, 825.000],
    ["TopMetal1", 2490.760, 975.000],
    ["TopMetal1", 2490.760, 1125.000],
    ["TopMetal1", 2490.760, 1275.000],
    ["TopMetal1", 2490.760, 1425.000],
    ["TopMetal1", 2490.760, 1575.000],
    ["TopMetal1", 2490.760, 1725.000],
    ["TopMetal1", 2490.760, 1875.000],
    ["TopMetal1", 2566.360, 75.000],
    ["TopMetal1", 2566.360, 225.000],
    ["TopMetal1", 2566.360, 375.000],
    ["TopMetal1", 2566.360, 525.000],
    ["TopMetal1", 2566.360, 675.000],
    ["TopMetal1", 2566.360, 825.000],
    ["TopMetal1", 2566.360, 975.000],
    ["TopMetal1", 2566.360, 1125.000],
    ["TopMetal1", 2566.360, 1275.000],
    ["TopMetal1", 2566.360, 1425.000],
    ["TopMetal1", 2566.360, 1575.000],
    ["TopMetal1", 2566.360, 1725.000],
    ["TopMetal1", 2566.360, 1875.000],
    ["TopMetal1", 2641.960, 75.000],
    ["TopMetal1", 2641.960, 225.000],
    ["TopMetal1", 2641.960, 375.000],
    ["TopMetal1", 2641.960, 525.000],
    ["TopMetal1", 2641.960, 675.000],
    ["TopMetal1", 2641.960, 825.000],
    ["TopMetal1", 2641.960, 975.000],
    ["TopMetal1", 2641.960, 1125.000],
    ["TopMetal1", 2641.960, 1275.000],
    ["TopMetal1", 2641.960, 1425.000],
    ["TopMetal1", 2641.960, 1575.000],
    ["TopMetal1", 2641.960, 1725.000],
    ["TopMetal1", 2641.960, 1875.000],
    ["TopMetal1", 2717.560, 75.000],
    ["TopMetal1", 2717.560, 225.000],
    ["TopMetal1", 2717.560, 375.000],
    ["TopMetal1", 2717.560, 525.000],
    ["TopMetal1", 2717.560, 675.000],
    ["TopMetal1", 2717.560, 825.000],
    ["TopMetal1", 2717.560, 975.000],
    ["TopMetal1", 2717.560, 1125.000],
    ["TopMetal1", 2717.560, 1275.000],
    ["TopMetal1", 2717.560, 1425.000],
    ["TopMetal1", 2717.560, 1575.000],
    ["TopMetal1", 2717.560, 1725.000],
    ["TopMetal1", 2717.560, 1875.000],
    ["TopMetal1", 2793.160, 75.000],
    ["TopMetal1", 2793.160, 225.000],
    ["TopMetal1", 2793.160, 375.000],
    ["TopMetal1", 2793.160, 525.000],
    ["TopMetal1", 2793.160, 675.000],
    ["TopMetal1", 2793.160, 825.000],
    ["TopMetal1", 2793.160, 975.000],
    ["TopMetal1", 2793.160, 1125.000],
    ["TopMetal1", 2793.160, 1275.000],
    ["TopMetal1", 2793.160, 1425.000],
    ["TopMetal1", 2793.160, 1575.000],
    ["TopMetal1", 2793.160, 1725.000],
    ["TopMetal1", 2793.160, 1875.000],
    ["TopMetal1", 2868.760, 75.000],
    ["TopMetal1", 2868.760, 225.000],
    ["TopMetal1", 2868.760, 375.000],
    ["TopMetal1", 2868.760, 525.000],
    ["TopMetal1", 2868.760, 675.000],
    ["TopMetal1", 2868.760, 825.000],
    ["TopMetal1", 2868.760, 975.000],
    ["TopMetal1", 2868.760, 1125.000],
    ["TopMetal1", 2868.760, 1275.000],
    ["TopMetal1", 2868.760, 1425.000],
    ["TopMetal1", 2868.760, 1575.000],
    ["TopMetal1", 2868.760, 1725.000],
    ["TopMetal1", 2868.760, 1875.000],
    ["TopMetal1", 2944.360, 75.000],
    ["TopMetal1", 2944.360, 225.000],
    ["TopMetal1", 2944.360, 375.000],
    ["TopMetal1", 2944.360, 525.000],
    ["TopMetal1", 2944.360, 675.000],
    ["TopMetal1", 2944.360, 825.000],
    ["TopMetal1", 2944.360, 975.000],
    ["TopMetal1", 2944.360, 1125.000],
    ["TopMetal1", 2944.360, 1275.000],
    ["TopMetal1", 2944.360, 1425.000],
    ["TopMetal1", 2944.360, 1575.000],
    ["TopMetal1", 2944.360, 1725.000],
    ["TopMetal1", 2944.360, 1875.000],
    ["TopMetal1", 3019.960, 75.000],
    ["TopMetal1", 3019.960, 225.000],
    ["TopMetal1", 3019.960, 375.000],
    ["TopMetal1", 3019.960, 525.000],
    ["TopMetal1", 3019.960, 675.000],
    ["TopMetal1", 3019.960, 825.000],
    ["TopMetal1", 3019.960, 975.000],
    ["TopMetal1", 3019.960, 1125.000],
    ["TopMetal1", 3019.960, 1275.000],
    ["TopMetal1", 3019.960, 1425.000],
    ["TopMetal1", 3019.960, 1575.000],
    ["TopMetal1", 3019.960, 1725.000],
    ["TopMetal1", 3019.960, 1875.000],
    ["TopMetal1", 3095.560, 75.000],
    ["TopMetal1", 3095.560, 225.000],
    ["TopMetal1", 3095.560, 375.000],
    ["TopMetal1", 3095.560, 525.000],
    ["TopMetal1", 3095.560, 675.000],
    ["TopMetal1", 3095.560, 825.000],
    ["TopMetal1", 3095.560, 975.000],
    ["TopMetal1", 3095.560, 1125.000],
    ["TopMetal1", 3095.560, 1275.000],
    ["TopMetal1", 3095.560, 1425.000],
    ["TopMetal1", 3095.560, 1575.000],
    ["TopMetal1", 3095.560, 1725.000],
    ["TopMetal1", 3095.560, 1875.000],
]
sources.VSS = [
    ["TopMetal1", 33.760, 75.000],
    ["TopMetal1", 33.760, 225.000],
    ["TopMetal1", 33.760, 375.000],
    ["TopMetal1", 33.760, 525.000],
    ["TopMetal1", 33.760, 675.000],
    ["TopMetal1", 33.760, 825.000],
    ["TopMetal1", 33.760, 975.000],
    ["TopMetal1", 33.760, 1125.000],
    ["TopMetal1", 33.760, 1275.000],
    ["TopMetal1", 33.760, 1425.000],
    ["TopMetal1", 33.760, 1575.000],
    ["TopMetal1", 33.760, 1725.000],
    ["TopMetal1", 33.760, 1875.000],
    ["TopMetal1", 109.360, 75.000],
    ["TopMetal1", 109.360, 225.000],
    ["TopMetal1", 109.360, 375.000],
    ["TopMetal1", 109.360, 525.000],
    ["TopMetal1", 109.360, 675.000],
    ["TopMetal1", 109.360, 825.000],
    ["TopMetal1", 109.360, 975.000],
    ["TopMetal1", 109.360, 1125.000],
    ["TopMetal1", 109.360, 1275.000],
    ["TopMetal1", 109.360, 1425.000],
    ["TopMetal1", 109.360, 1575.000],
    ["TopMetal1", 109.360, 1725.000],
    ["TopMetal1", 109.360, 1875.000],
    ["TopMetal1", 184.960, 75.000],
    ["TopMetal1", 184.960, 225.000],
    ["TopMetal1", 184.960, 375.000],
    ["TopMetal1", 184.960, 525.000],
    ["TopMetal1", 184.960, 675.000],
    ["TopMetal1", 184.960, 825.000],
    ["TopMetal1", 184.960, 975.000],
    ["TopMetal1", 184.960, 1125.000],
    ["TopMetal1", 184.960, 1275.000],
    ["TopMetal1", 184.960, 1425.000],
    ["TopMetal1", 184.960, 1575.000],
    ["TopMetal1", 184.960, 1725.000],
    ["TopMetal1", 184.960, 1875.000],
    ["TopMetal1", 260.560, 75.000],
    ["TopMetal1", 260.560, 225.000],
    ["TopMetal1", 260.560, 375.000],
    ["TopMetal1", 260.560, 525.000],
    ["TopMetal1", 260.560, 675.000],
    ["TopMetal1", 260.560, 825.000],
    ["TopMetal1", 260.560, 975.000],
    ["TopMetal1", 260.560, 1125.000],
    ["TopMetal1", 260.560, 1275.000],
    ["TopMetal1", 260.560, 1425.000],
    ["TopMetal1", 260.560, 1575.000],
    ["TopMetal1", 260.560, 1725.000],
    ["TopMetal1", 260.560, 1875.000],
    ["TopMetal1", 336.160, 75.000],
    ["TopMetal1", 336.160, 225.000],
    ["TopMetal1", 336.160, 375.000],
    ["TopMetal1", 336.160, 525.000],
    ["TopMetal1", 336.160, 675.000],
    ["TopMetal1", 336.160, 825.000],
    ["TopMetal1", 336.160, 975.000],
    ["TopMetal1", 336.160, 1125.000],
    ["TopMetal1", 336.160, 1275.000],
    ["TopMetal1", 336.160, 1425.000],
    ["TopMetal1", 336.160, 1575.000],
    ["TopMetal1", 336.160, 1725.000],
    ["TopMetal1", 336.160, 1875.000],
    ["TopMetal1", 411.760, 75.000],
    ["TopMetal1", 411.760, 225.000],
    ["TopMetal1", 411.760, 375.000],
    ["TopMetal1", 411.760, 525.000],
    ["TopMetal1", 411.760, 675.000],
    ["TopMetal1", 411.760, 825.000],
    ["TopMetal1", 411.760, 975.000],
    ["TopMetal1", 411.760, 1125.000],
    ["TopMetal1", 411.760, 1275.000],
    ["TopMetal1", 411.760, 1425.000],
    ["TopMetal1", 411.760, 1575.000],
    ["TopMetal1", 411.760, 1725.000],
    ["TopMetal1", 411.760, 1875.000],
    ["TopMetal1", 487.360, 75.000],
    ["TopMetal1", 487.360, 225.000],
    ["TopMetal1", 487.360, 375.000],
    ["TopMetal1", 487.360, 525.000],
    ["TopMetal1", 487.360, 675.000],
    ["TopMetal1", 487.360, 825.000],
    ["TopMetal1", 487.360, 975.000],
    ["TopMetal1", 487.360, 1125.000],
    ["TopMetal1", 487.360, 1275.000],
    ["TopMetal1", 487.360, 1425.000],
    ["TopMetal1", 487.360, 1575.000],
    ["TopMetal1", 487.360, 1725.000],
    ["TopMetal1", 487.360, 1875.000],
    ["TopMetal1", 562.960, 75.000],
    ["TopMetal1", 562.960, 225.000],
    ["TopMetal1", 562.960, 375.000],
    ["TopMetal1", 562.960, 525.000],
    ["TopMetal1", 562.960, 675.000],
    ["TopMetal1", 562.960, 825.000],
    ["TopMetal1", 562.960, 975.000],
    ["TopMetal1", 562.960, 1125.000],
    ["TopMetal1", 562.960, 1275.000],
    ["TopMetal1", 562.960, 1425.000],
    ["TopMetal1", 562.960, 1575.000],
    ["TopMetal1", 562.960, 1725.000],
    ["TopMetal1", 562.960, 1875.000],
    ["TopMetal1", 638.560, 75.000],
    ["TopMetal1", 638.560, 225.000],
    ["TopMetal1", 638.560, 375.000],
    ["TopMetal1", 638.560, 525.000],
    ["TopMetal1", 638.560, 675.000],
    ["TopMetal1", 638.560, 825.000],
    ["TopMetal1", 638.560, 975.000],
    ["TopMetal1", 638.560, 1125.000],
    ["TopMetal1", 638.560, 1275.000],
    ["TopMetal1", 638.560, 1425.000],
    ["TopMetal1", 638.560, 1575.000],
    ["TopMetal1", 638.560, 1725.000],
    ["TopMetal1", 638.560, 1875.000],
    ["TopMetal1", 714.160, 75.000],
    ["TopMetal1", 714.160, 225.000],
    ["TopMetal1", 714.160, 375.000],
    ["TopMetal1", 714.160, 525.000],
    ["TopMetal1", 714.160, 675.000],
    ["TopMetal1", 714.160, 825.000],
    ["TopMetal1", 714.160, 975.000],
    ["TopMetal1", 714.160, 1125.000],
    ["TopMetal1", 714.160, 1275.000],
    ["TopMetal1", 714.160, 1425.000],
    ["TopMetal1", 714.160, 1575.000],
    ["TopMetal1", 714.160, 1725.000],
    ["TopMetal1", 714.160, 1875.000],
    ["TopMetal1", 738.080, 75.000],
    ["TopMetal1", 738.080, 225.000],
    ["TopMetal1", 738.080, 375.000],
    ["TopMetal1", 738.080, 525.000],
    ["TopMetal1", 789.760, 75.000],
    ["TopMetal1", 789.760, 225.000],
    ["TopMetal1", 789.760, 375.000],
    ["TopMetal1", 789.760, 525.000],
    ["TopMetal1", 789.760, 675.000],
    ["TopMetal1", 789.760, 825.000],
    ["TopMetal1", 789.760, 975.000],
    ["TopMetal1", 789.760, 1125.000],
    ["TopMetal1", 789.760, 1275.000],
    ["TopMetal1", 789.760, 1425.000],
    ["TopMetal1", 789.760, 1575.000],
    ["TopMetal1", 789.760, 1725.000],
    ["TopMetal1", 789.760, 1875.000],
    ["TopMetal1", 865.360, 75.000],
    ["TopMetal1", 865.360, 225.000],
    ["TopMetal1", 865.360, 375.000],
    ["TopMetal1", 865.360, 525.000],
    ["TopMetal1", 865.360, 675.000],
    ["TopMetal1", 865.360, 825.000],
    ["TopMetal1", 865.360, 975.000],
    ["TopMetal1", 865.360, 1125.000],
    ["TopMetal1", 865.360, 1275.000],
    ["TopMetal1", 865.360, 1425.000],
    ["TopMetal1", 865.360, 1575.000],
    ["TopMetal1", 865.360, 1725.000],
    ["TopMetal1", 865.360, 1875.000],
    ["TopMetal1", 940.960, 75.000],
    ["TopMetal1", 940.960, 225.000],
    ["TopMetal1", 940.960, 375.000],
    ["TopMetal1", 940.960, 525.000],
    ["TopMetal1", 940.960, 675.000],
    ["TopMetal1", 940.960, 825.000],
    ["TopMetal1", 940.960, 975.000],
    ["TopMetal1", 940.960, 1125.000],
    ["TopMetal1", 940.960, 1275.000],
    ["TopMetal1", 940.960, 1425.000],
    ["TopMetal1", 940.960, 1575.000],
    ["TopMetal1", 940.960, 1725.000],
    ["TopMetal1", 940.960, 1875.000],
    ["TopMetal1", 1016.560, 75.000],
    ["TopMetal1", 1016.560, 225.000],
    ["TopMetal1", 1016.560, 375.000],
    ["TopMetal1", 1016.560, 525.000],
    ["TopMetal1", 1016.560, 675.000],
    ["TopMetal1", 1016.560, 825.000],
    ["TopMetal1", 1016.560, 975.000],
    ["TopMetal1", 1016.560, 1125.000],
    ["TopMetal1", 1016.560, 1275.000],
    ["TopMetal1", 1016.560, 1425.000],
    ["TopMetal1", 1016.560, 1575.000],
    ["TopMetal1", 1016.560, 1725.000],
    ["TopMetal1", 1016.560, 1875.000],
    ["TopMetal1", 1092.160, 75.000],
    ["TopMetal1", 1092.160, 225.000],
    ["TopMetal1", 1092.160, 375.000],
    ["TopMetal1", 1092.160, 525.000],
    ["TopMetal1", 1092.160, 675.000],
    ["TopMetal1", 1092.160, 825.000],
    ["TopMetal1", 1092.160, 975.000],
    ["TopMetal1", 1092.160, 1125.000],
    ["TopMetal1", 1092.160, 1275.000],
    ["TopMetal1", 1092.160, 1425.000],
    ["TopMetal1", 1092.160, 1575.000],
    ["TopMetal1", 1092.160, 1725.000],
    ["TopMetal1", 1092.160, 1875.000],
    ["TopMetal1", 1167.760, 75.000],
    ["TopMetal1", 1167.760, 225.000],
    ["TopMetal1", 1167.760, 375.000],
    ["TopMetal1", 1167.760, 525.000],
    ["TopMetal1", 1167.760, 675.000],
    ["TopMetal1", 1167.760, 825.000],
    ["TopMetal1", 1167.760, 975.000],
    ["TopMetal1", 1167.760, 1125.000],
    ["TopMetal1", 1167.760, 1275.000],
    ["TopMetal1", 1167.760, 1425.000],
    ["TopMetal1", 1167.760, 1575.000],
    ["TopMetal1", 1167.760, 1725.000],
    ["TopMetal1", 1167.760, 1875.000],
    ["TopMetal1", 1243.360, 75.000],
    ["TopMetal1", 1243.360, 225.000],
    ["TopMetal1", 1243.360, 375.000],
    ["TopMetal1", 1243.360, 525.000],
    ["TopMetal1", 1243.360, 675.000],
    ["TopMetal1", 1243.360, 825.000],
    ["TopMetal1", 1243.360, 975.000],
    ["TopMetal1", 1243.360, 1125.000],
    ["TopMetal1", 1243.360, 1275.000],
    ["TopMetal1", 1243.360, 1425.000],
    ["TopMetal1", 1243.360, 1575.000],
    ["TopMetal1", 1243.360, 1725.000],
    ["TopMetal1", 1243.360, 1875.000],
    ["TopMetal1", 1318.960, 75.000],
    ["TopMetal1", 1318.960, 225.000],
    ["TopMetal1", 1318.960, 375.000],
    ["TopMetal1", 1318.960, 525.000],
    ["TopMetal1", 1318.960, 675.000],
    ["TopMetal1", 1318.960, 825.000],
    ["TopMetal1", 1318.960, 975.000],
    ["TopMetal1", 1318.960, 1125.000],
    ["TopMetal1", 1318.960, 1275.000],
    ["TopMetal1", 1318.960, 1425.000],
    ["TopMetal1", 1318.960, 1575.000],
    ["TopMetal1", 1318.960, 1725.000],
    ["TopMetal1", 1318.960, 1875.000],
    ["TopMetal1", 1394.560, 75.000],
    ["TopMetal1", 1394.560, 225.000],
    ["TopMetal1", 1394.560, 375.000],
    ["TopMetal1", 1394.560, 525.000],
    ["TopMetal1", 1394.560, 675.000],
    ["TopMetal1", 1394.560, 825.000],
    ["TopMetal1", 1394.560, 975.000],
    ["TopMetal1", 1394.560, 1125.000],
    ["TopMetal1", 1394.560, 1275.000],
    ["TopMetal1", 1394.560, 1425.000],
    ["TopMetal1", 1394.560, 1575.000],
    ["TopMetal1", 1394.560, 1725.000],
    ["TopMetal1", 1394.560, 1875.000],
    ["TopMetal1", 1415.240, 1725.000],
    ["TopMetal1", 1415.240, 1875.000],
    ["TopMetal1", 1470.160, 75.000],
    ["TopMetal1", 1470.160, 225.000],
    ["TopMetal1", 1470.160, 375.000],
    ["TopMetal1", 1470.160, 525.000],
    ["TopMetal1", 1470.160, 675.000],
    ["TopMetal1", 1470.160, 825.000],
    ["TopMetal1", 1470.160, 975.000],
    ["TopMetal1", 1470.160, 1125.000],
    ["TopMetal1", 1470.160, 1275.000],
    ["TopMetal1", 1470.160, 1425.000],
    ["TopMetal1", 1470.160, 1575.000],
    ["TopMetal1", 1470.160, 1725.000],
    ["TopMetal1", 1470.160, 1875.000],
    ["TopMetal1", 1545.760, 75.000],
    ["TopMetal1", 1545.760, 225.000],
    ["TopMetal1", 1545.760, 375.000],
    ["TopMetal1", 1545.760, 525.000],
    ["TopMetal1", 1545.760, 675.000],
    ["TopMetal1", 1545.760, 825.000],
    ["TopMetal1", 1545.760, 975.000],
    ["TopMetal1", 1545.760, 1125.000],
    ["TopMetal1", 1545.760, 1275.000],
    ["TopMetal1", 1545.760, 1425.000],
    ["TopMetal1", 1545.760, 1575.000],
    ["TopMetal1", 1545.760, 1725.000],
    ["TopMetal1", 1545.760, 1875.000],
    ["TopMetal1", 1621.360, 75.000],
    ["TopMetal1", 1621.360, 225.000],
    ["TopMetal1", 1621.360, 375.000],
    ["TopMetal1", 1621.360, 525.000],
    ["TopMetal1", 1621.360, 675.000],
    ["TopMetal1", 1621.360, 825.000],
    ["TopMetal1", 1621.360, 975.000],
    ["TopMetal1", 1621.360, 1125.000],
    ["TopMetal1", 1621.360, 1275.000],
    ["TopMetal1", 1621.360, 1425.000],
    ["TopMetal1", 1621.360, 1575.000],
    ["TopMetal1", 1621.360, 1725.000],
    ["TopMetal1", 1621.360, 1875.000],
    ["TopMetal1", 1696.960, 75.000],
    ["TopMetal1", 1696.960, 225.000],
    ["TopMetal1", 1696.960, 375.000],
    ["TopMetal1", 1696.960, 525.000],
    ["TopMetal1", 1696.960, 675.000],
    ["TopMetal1", 1696.960, 825.000],
    ["TopMetal1", 1696.960, 975.000],
    ["TopMetal1", 1696.960, 1125.000],
    ["TopMetal1", 1696.960, 1275.000],
    ["TopMetal1", 1696.960, 1425.000],
    ["TopMetal1", 1696.960, 1575.000],
    ["TopMetal1", 1696.960, 1725.000],
    ["TopMetal1", 1696.960, 1875.000],
    ["TopMetal1", 1772.560, 75.000],
    ["TopMetal1", 1772.560, 225.000],
    ["TopMetal1", 1772.560, 375.000],
    ["TopMetal1", 1772.560, 525.000],
    ["TopMetal1", 1772.560, 675.000],
    ["TopMetal1", 1772.560, 825.000],
    ["TopMetal1", 1772.560, 975.000],
    ["TopMetal1", 1772.560, 1125.000],
    ["TopMetal1", 1772.560, 1275.000],
    ["TopMetal1", 1772.560, 1425.000],
    ["TopMetal1", 1772.560, 1575.000],
    ["TopMetal1", 1772.560, 1725.000],
    ["TopMetal1", 1772.560, 1875.000],
    ["TopMetal1", 1848.160, 75.000],
    ["TopMetal1", 1848.160, 225.000],
    ["TopMetal1", 1848.160, 375.000],
    ["TopMetal1", 1848.160, 525.000],
    ["TopMetal1", 1848.160, 675.000],
    ["TopMetal1", 1848.160, 825.000],
    ["TopMetal1", 1848.160, 975.000],
    ["TopMetal1", 1848.160, 1125.000],
    ["TopMetal1", 1848.160, 1275.000],
    ["TopMetal1", 1848.160, 1425.000],
    ["TopMetal1", 1848.160, 1575.000],
    ["TopMetal1", 1848.160, 1725.000],
    ["TopMetal1", 1848.160, 1875.000],
    ["TopMetal1", 1923.760, 75.000],
    ["TopMetal1", 1923.760, 225.000],
    ["TopMetal1", 1923.760, 375.000],
    ["TopMetal1", 1923.760, 525.000],
    ["TopMetal1", 1923.760, 675.000],
    ["TopMetal1", 1923.760, 825.000],
    ["TopMetal1", 1923.760, 975.000],
    ["TopMetal1", 1923.760, 1125.000],
    ["TopMetal1", 1923.760, 1275.000],
    ["TopMetal1", 1923.760, 1425.000],
    ["TopMetal1", 1923.760, 1575.000],
    ["TopMetal1", 1923.760, 1725.000],
    ["TopMetal1", 1923.760, 1875.000],
    ["TopMetal1", 1999.360, 75.000],
    ["TopMetal1", 1999.360, 225.000],
    ["TopMetal1", 1999.360, 375.000],
    ["TopMetal1", 1999.360, 525.000],
    ["TopMetal1", 1999.360, 675.000],
    ["TopMetal1", 1999.360, 825.000],
    ["TopMetal1", 1999.360, 975.000],
    ["TopMetal1", 1999.360, 1125.000],
    ["TopMetal1", 1999.360, 1275.000],
    ["TopMetal1", 1999.360, 1425.000],
    ["TopMetal1", 1999.360, 1575.000],
    ["TopMetal1", 1999.360, 1725.000],
    ["TopMetal1", 1999.360, 1875.000],
    ["TopMetal1", 2074.960, 75.000],
    ["TopMetal1", 2074.960, 225.000],
    ["TopMetal1", 2074.960, 375.000],
    ["TopMetal1", 2074.960, 525.000],
    ["TopMetal1", 2074.960, 675.000],
    ["TopMetal1", 2074.960, 825.000],
    ["TopMetal1", 2074.960, 975.000],
    ["TopMetal1", 2074.960, 1125.000],
    ["TopMetal1", 2074.960, 1275.000],
    ["TopMetal1", 2074.960, 1425.000],
    ["TopMetal1", 2074.960, 1575.000],
    ["TopMetal1", 2074.960, 1725.000],
    ["TopMetal1", 2074.960, 1875.000],
    ["TopMetal1", 2150.560, 75.000],
    ["TopMetal1", 2150.560, 225.000],
    ["TopMetal1", 2150.560, 375.000],
    ["TopMetal1", 2150.560, 525.000],
    ["TopMetal1", 2150.560, 675.000],
    ["TopMetal1", 2150.560, 825.000],
    ["TopMetal1", 2150.560, 975.000],
    ["TopMetal1", 2150.560, 1125.000],
    ["TopMetal1", 2150.560, 1275.000],
    ["TopMetal1", 2150.560, 1425.000],
    ["TopMetal1", 2150.560, 1575.000],
    ["TopMetal1", 2150.560, 1725.000],
    ["TopMetal1", 2150.560, 1875.000],
    ["TopMetal1", 2226.160, 75.000],
    ["TopMetal1", 2226.160, 225.000],
    ["TopMetal1", 2226.160, 375.000],
    ["TopMetal1", 2226.160, 525.000],
    ["TopMetal1", 2226.160, 675.000],
    ["TopMetal1", 2226.160, 825.000],
    ["TopMetal1", 2226.160, 975.000],
    ["TopMetal1", 2226.160, 1125.000],
    ["TopMetal1", 2226.160, 1275.000],
    ["TopMetal1", 2226.160, 1425.000],
    ["TopMetal1", 2226.160, 1575.000],
    ["TopMetal1", 2226.160, 1725.000],
    ["TopMetal1", 2226.160, 1875.000],
    ["TopMetal1", 2281.640, 1725.000],
    ["TopMetal1", 2281.640, 1875.000],
    ["TopMetal1", 2301.760, 75.000],
    ["TopMetal1", 2301.760, 225.000],
    ["TopMetal1", 2301.760, 375.000],
    ["TopMetal1", 2301.760, 525.000],
    ["TopMetal1", 2301.760, 675.000],
    ["TopMetal1", 2301.760, 825.000],
    ["TopMetal1", 2301.760, 975.000],
    ["TopMetal1", 2301.760, 1125.000],
    ["TopMetal1", 2301.760, 1275.000],
    ["TopMetal1", 2301.760, 1425.000],
    ["TopMetal1", 2301.760, 1575.000],
    ["TopMetal1", 2301.760, 1725.000],
    ["TopMetal1", 2301.760, 1875.000],
    ["TopMetal1", 2377.360, 75.000],
    ["TopMetal1", 2377.360, 225.000],
    ["TopMetal1", 2377.360, 375.000],
    ["TopMetal1", 2377.360, 525.000],
    ["TopMetal1", 2377.360, 675.000],
    ["TopMetal1", 2377.360, 825.000],
    ["TopMetal1", 2377.360, 975.000],
    ["TopMetal1", 2377.360, 1125.000],
    ["TopMetal1", 2377.360, 1275.000],
    ["TopMetal1", 2377.360, 1425.000],
    ["TopMetal1", 2377.360, 1575.000],
    ["TopMetal1", 2377.360, 1725.000],
    ["TopMetal1", 2377.360, 1875.000],
    ["TopMetal1", 2452.960, 75.000],
    ["TopMetal1", 2452.960, 225.000],
    ["TopMetal1", 2452.960, 375.000],
    ["TopMetal1", 2452.960, 525.000],
    ["TopMetal1", 2452.960, 675.000],
    ["TopMetal1", 2452.960, 825.000],
    ["TopMetal1", 2452.960, 975.000],
    ["TopMetal1", 2452.960, 1125.000],
    ["TopMetal1", 2452.960, 1275.000],
    ["TopMetal1", 2452.960, 1425.000],
    ["TopMetal1", 2452.960, 1575.000],
    ["TopMetal1", 2452.960, 1725.000],
    ["TopMetal1", 2452.960, 1875.000],
    ["TopMetal1", 2528.560, 75.000],
    ["TopMetal1", 2528.560, 225.000],
    ["TopMetal1", 2528.560, 375.000],
    ["TopMetal1", 2528.560, 525.000],
    ["TopMetal1", 2528.560, 675.000],
    ["TopMetal1", 2528.560, 825.000],
    ["TopMetal1", 2528.560, 975.000],
    ["TopMetal1", 2528.560, 1125.000],
    ["TopMetal1", 2528.560, 1275.000],
    ["TopMetal1", 2528.560, 1425.000],
    ["TopMetal1", 2528.560, 1575.000],
    ["TopMetal1", 2528.560, 1725.000],
    ["TopMetal1", 2528.560, 1875.000],
    ["TopMetal1", 2604.160, 75.000],
    ["TopMetal1", 2604.160, 225.000],
    ["TopMetal1", 2604.160, 375.000],
    ["TopMetal1", 2604.160, 525.000],
    ["TopMetal1", 2604.160, 675.000],
    ["TopMetal1", 2604.160, 825.000],
    ["TopMetal1", 2604.160, 975.000],
    ["TopMetal1", 2604.160, 1125.000],
    ["TopMetal1", 2604.160, 1275.000],
    ["TopMetal1", 2604.160, 1425.000],
    ["TopMetal1", 2604.160, 1575.000],
    ["TopMetal1", 2604.160, 1725.000],
    ["TopMetal1", 2604.160, 1875.000],
    ["TopMetal1", 2679.760, 75.000],
    ["TopMetal1", 2679.760, 225.000],
    ["TopMetal1", 2679.760, 375.000],
    ["TopMetal1", 2679.760, 525.000],
    ["TopMetal1", 2679.760, 675.000],
    ["TopMetal1", 2679.760, 825.000],
    ["TopMetal1", 2679.760, 975.000],
    ["TopMetal1", 2679.760, 1125.000],
    ["TopMetal1", 2679.760, 1275.000],
    ["TopMetal1", 2679.760, 1425.000],
    ["TopMetal1", 2679.760, 1575.000],
    ["TopMetal1", 2679.760, 1725.000],
    ["TopMetal1", 2679.760, 1875.000],
    ["TopMetal1", 2755.360, 75.000],
    ["TopMetal1", 2755.360, 225.000],
    ["TopMetal1", 2755.360, 375.000],
    ["TopMetal1", 2755.360, 525.000],
    ["TopMetal1", 2755.360, 675.000],
    ["TopMetal1", 2755.360, 825.000],
    ["TopMetal1", 2755.360, 975.000],
    ["TopMetal1", 2755.360, 1125.000],
    ["TopMetal1", 2755.360, 1275.000],
    ["TopMetal1", 2755.360, 1425.000],
    ["TopMetal1", 2755.360, 1575.000],
    ["TopMetal1", 2755.360, 1725.000],
    ["TopMetal1", 2755.360, 1875.000],
    ["TopMetal1", 2830.960, 75.000],
    ["TopMetal1", 2830.960, 225.000],
    ["TopMetal1", 2830.960, 375.000],
    ["TopMetal1", 2830.960, 525.000],
    ["TopMetal1", 2830.960, 675.000],
    ["TopMetal1", 2830.960, 825.000],
    ["TopMetal1", 2830.960, 975.000],
    ["TopMetal1", 2830.960, 1125.000],
    ["TopMetal1", 2830.960, 1275.000],
    ["TopMetal1", 2830.960, 1425.000],
    ["TopMetal1", 2830.960, 1575.000],
    ["TopMetal1", 2830.960, 1725.000],
    ["TopMetal1", 2830.960, 1875.000],
    ["TopMetal1", 2906.560, 75.000],
    ["TopMetal1", 2906.560, 225.000],
    ["TopMetal1", 2906.560, 375.000],
    ["TopMetal1", 2906.560, 525.000],
    ["TopMetal1", 2906.560, 675.000],
    ["TopMetal1", 2906.560, 825.000],
    ["TopMetal1", 2906.560, 975.000],
    ["TopMetal1", 2906.560, 1125.000],
    ["TopMetal1", 2906.560, 1275.000],
    ["TopMetal1", 2906.560, 1425.000],
    ["TopMetal1", 2906.560, 1575.000],
    ["TopMetal1", 2906.560, 1725.000],
    ["TopMetal1", 2906.560, 1875.000],
    ["TopMetal1", 2982.160, 75.000],
    ["TopMetal1", 2982.160, 225.000],
    ["TopMetal1", 2982.160, 375.000],
    ["TopMetal1", 2982.160, 525.000],
    ["TopMetal1", 2982.160, 675.000],
    ["TopMetal1", 2982.160, 825.000],
    ["TopMetal1", 2982.160, 975.000],
    ["TopMetal1", 2982.160, 1125.000],
    ["TopMetal1", 2982.160, 1275.000],
    ["TopMetal1", 2982.160, 1425.000],
    ["TopMetal1", 2982.160, 1575.000],
    ["TopMetal1", 2982.160, 1725.000],
    ["TopMetal1", 2982.160, 1875.000],
    ["TopMetal1", 3057.760, 75.000],
    ["TopMetal1", 3057.760, 225.000],
    ["TopMetal1", 3057.760, 375.000],
    ["TopMetal1", 3057.760, 525.000],
    ["TopMetal1", 3057.760, 675.000],
    ["TopMetal1", 3057.760, 825.000],
    ["TopMetal1", 3057.760, 975.000],
    ["TopMetal1", 3057.760, 1125.000],
    ["TopMetal1", 3057.760, 1275.000],
    ["TopMetal1", 3057.760, 1425.000],
    ["TopMetal1", 3057.760, 1575.000],
    ["TopMetal1", 3057.760, 1725.000],
    ["TopMetal1", 3057.760, 1875.000],
]
