# ----------------------------------------------------------------------------
# az_focuser.power.toml
# IR-drop feed points, written by scripts/power_sources.py
# ----------------------------------------------------------------------------

# Generated from build/flow/final.def. Do not edit. Each point is where a
# chip TopMetal2 strap, 200 um apart for each net, crosses a TopMetal1 strap.

[power]
sources.VDD = [
    ["TopMetal1", 30.080, 100.000],
    ["TopMetal1", 30.080, 300.000],
    ["TopMetal1", 30.080, 500.000],
    ["TopMetal1", 30.080, 700.000],
    ["TopMetal1", 30.080, 900.000],
    ["TopMetal1", 30.080, 1100.000],
    ["TopMetal1", 105.680, 100.000],
    ["TopMetal1", 105.680, 300.000],
    ["TopMetal1", 105.680, 500.000],
    ["TopMetal1", 105.680, 700.000],
    ["TopMetal1", 105.680, 900.000],
    ["TopMetal1", 105.680, 1100.000],
    ["TopMetal1", 181.280, 100.000],
    ["TopMetal1", 181.280, 300.000],
    ["TopMetal1", 181.280, 500.000],
    ["TopMetal1", 181.280, 700.000],
    ["TopMetal1", 181.280, 900.000],
    ["TopMetal1", 181.280, 1100.000],
    ["TopMetal1", 256.880, 100.000],
    ["TopMetal1", 256.880, 300.000],
    ["TopMetal1", 256.880, 500.000],
    ["TopMetal1", 256.880, 700.000],
    ["TopMetal1", 256.880, 900.000],
    ["TopMetal1", 256.880, 1100.000],
    ["TopMetal1", 332.480, 100.000],
    ["TopMetal1", 332.480, 300.000],
    ["TopMetal1", 332.480, 500.000],
    ["TopMetal1", 332.480, 700.000],
    ["TopMetal1", 332.480, 900.000],
    ["TopMetal1", 332.480, 1100.000],
    ["TopMetal1", 408.080, 100.000],
    ["TopMetal1", 408.080, 300.000],
    ["TopMetal1", 408.080, 500.000],
    ["TopMetal1", 408.080, 700.000],
    ["TopMetal1", 408.080, 900.000],
    ["TopMetal1", 408.080, 1100.000],
    ["TopMetal1", 483.680, 100.000],
    ["TopMetal1", 483.680, 300.000],
    ["TopMetal1", 483.680, 500.000],
    ["TopMetal1", 483.680, 700.000],
    ["TopMetal1", 483.680, 900.000],
    ["TopMetal1", 483.680, 1100.000],
    ["TopMetal1", 559.280, 100.000],
    ["TopMetal1", 559.280, 300.000],
    ["TopMetal1", 559.280, 500.000],
    ["TopMetal1", 559.280, 700.000],
    ["TopMetal1", 559.280, 900.000],
    ["TopMetal1", 559.280, 1100.000],
    ["TopMetal1", 634.880, 100.000],
    ["TopMetal1", 634.880, 300.000],
    ["TopMetal1", 634.880, 500.000],
    ["TopMetal1", 634.880, 700.000],
    ["TopMetal1", 634.880, 900.000],
    ["TopMetal1", 634.880, 1100.000],
    ["TopMetal1", 710.480, 100.000],
    ["TopMetal1", 710.480, 300.000],
    ["TopMetal1", 710.480, 500.000],
    ["TopMetal1", 710.480, 700.000],
    ["TopMetal1", 710.480, 900.000],
    ["TopMetal1", 710.480, 1100.000],
    ["TopMetal1", 786.080, 100.000],
    ["TopMetal1", 786.080, 300.000],
    ["TopMetal1", 786.080, 500.000],
    ["TopMetal1", 786.080, 700.000],
    ["TopMetal1", 786.080, 900.000],
    ["TopMetal1", 786.080, 1100.000],
    ["TopMetal1", 861.680, 100.000],
    ["TopMetal1", 861.680, 300.000],
    ["TopMetal1", 861.680, 500.000],
    ["TopMetal1", 861.680, 700.000],
    ["TopMetal1", 861.680, 900.000],
    ["TopMetal1", 861.680, 1100.000],
    ["TopMetal1", 937.280, 100.000],
    ["TopMetal1", 937.280, 300.000],
    ["TopMetal1", 937.280, 500.000],
    ["TopMetal1", 937.280, 700.000],
    ["TopMetal1", 937.280, 900.000],
    ["TopMetal1", 937.280, 1100.000],
    ["TopMetal1", 1012.880, 100.000],
    ["TopMetal1", 1012.880, 300.000],
    ["TopMetal1", 1012.880, 500.000],
    ["TopMetal1", 1012.880, 700.000],
    ["TopMetal1", 1012.880, 900.000],
    ["TopMetal1", 1012.880, 1100.000],
    ["TopMetal1", 1088.480, 100.000],
    ["TopMetal1", 1088.480, 300.000],
    ["TopMetal1", 1088.480, 500.000],
    ["TopMetal1", 1088.480, 700.000],
    ["TopMetal1", 1088.480, 900.000],
    ["TopMetal1", 1088.480, 1100.000],
    ["TopMetal1", 1164.080, 100.000],
    ["TopMetal1", 1164.080, 300.000],
    ["TopMetal1", 1164.080, 500.000],
    ["TopMetal1", 1164.080, 700.000],
    ["TopMetal1", 1164.080, 900.000],
    ["TopMetal1", 1164.080, 1100.000],
    ["TopMetal1", 1239.680, 100.000],
    ["TopMetal1", 1239.680, 300.000],
    ["TopMetal1", 1239.680, 500.000],
    ["TopMetal1", 1239.680, 700.000],
    ["TopMetal1", 1239.680, 900.000],
    ["TopMetal1", 1239.680, 1100.000],
    ["TopMetal1", 1315.280, 100.000],
    ["TopMetal1", 1315.280, 300.000],
    ["TopMetal1", 1315.280, 500.000],
    ["TopMetal1", 1315.280, 700.000],
    ["TopMetal1", 1315.280, 900.000],
    ["TopMetal1", 1315.280, 1100.000],
    ["TopMetal1", 1390.880, 100.000],
    ["TopMetal1", 1390.880, 300.000],
    ["TopMetal1", 1390.880, 500.000],
    ["TopMetal1", 1390.880, 700.000],
    ["TopMetal1", 1390.880, 900.000],
    ["TopMetal1", 1390.880, 1100.000],
    ["TopMetal1", 1466.480, 100.000],
    ["TopMetal1", 1466.480, 300.000],
    ["TopMetal1", 1466.480, 500.000],
    ["TopMetal1", 1466.480, 700.000],
    ["TopMetal1", 1466.480, 900.000],
    ["TopMetal1", 1466.480, 1100.000],
    ["TopMetal1", 1542.080, 100.000],
    ["TopMetal1", 1542.080, 300.000],
    ["TopMetal1", 1542.080, 500.000],
    ["TopMetal1", 1542.080, 700.000],
    ["TopMetal1", 1542.080, 900.000],
    ["TopMetal1", 1542.080, 1100.000],
    ["TopMetal1", 1617.680, 100.000],
    ["TopMetal1", 1617.680, 300.000],
    ["TopMetal1", 1617.680, 500.000],
    ["TopMetal1", 1617.680, 700.000],
    ["TopMetal1", 1617.680, 900.000],
    ["TopMetal1", 1617.680, 1100.000],
    ["TopMetal1", 1693.280, 100.000],
    ["TopMetal1", 1693.280, 300.000],
    ["TopMetal1", 1693.280, 500.000],
    ["TopMetal1", 1693.280, 700.000],
    ["TopMetal1", 1693.280, 900.000],
    ["TopMetal1", 1693.280, 1100.000],
    ["TopMetal1", 1768.880, 100.000],
    ["TopMetal1", 1768.880, 300.000],
    ["TopMetal1", 1768.880, 500.000],
    ["TopMetal1", 1768.880, 700.000],
    ["TopMetal1", 1768.880, 900.000],
    ["TopMetal1", 1768.880, 1100.000],
    ["TopMetal1", 1844.480, 100.000],
    ["TopMetal1", 1844.480, 300.000],
    ["TopMetal1", 1844.480, 500.000],
    ["TopMetal1", 1844.480, 700.000],
    ["TopMetal1", 1844.480, 900.000],
    ["TopMetal1", 1844.480, 1100.000],
    ["TopMetal1", 1920.080, 100.000],
    ["TopMetal1", 1920.080, 300.000],
    ["TopMetal1", 1920.080, 500.000],
    ["TopMetal1", 1920.080, 700.000],
    ["TopMetal1", 1920.080, 900.000],
    ["TopMetal1", 1920.080, 1100.000],
    ["TopMetal1", 1995.680, 100.000],
    ["TopMetal1", 1995.680, 300.000],
    ["TopMetal1", 1995.680, 500.000],
    ["TopMetal1", 1995.680, 700.000],
    ["TopMetal1", 1995.680, 900.000],
    ["TopMetal1", 1995.680, 1100.000],
]
sources.VSS = [
    ["TopMetal1", 67.880, 200.000],
    ["TopMetal1", 67.880, 400.000],
    ["TopMetal1", 67.880, 600.000],
    ["TopMetal1", 67.880, 800.000],
    ["TopMetal1", 67.880, 1000.000],
    ["TopMetal1", 67.880, 1200.000],
    ["TopMetal1", 143.480, 200.000],
    ["TopMetal1", 143.480, 400.000],
    ["TopMetal1", 143.480, 600.000],
    ["TopMetal1", 143.480, 800.000],
    ["TopMetal1", 143.480, 1000.000],
    ["TopMetal1", 143.480, 1200.000],
    ["TopMetal1", 219.080, 200.000],
    ["TopMetal1", 219.080, 400.000],
    ["TopMetal1", 219.080, 600.000],
    ["TopMetal1", 219.080, 800.000],
    ["TopMetal1", 219.080, 1000.000],
    ["TopMetal1", 219.080, 1200.000],
    ["TopMetal1", 294.680, 200.000],
    ["TopMetal1", 294.680, 400.000],
    ["TopMetal1", 294.680, 600.000],
    ["TopMetal1", 294.680, 800.000],
    ["TopMetal1", 294.680, 1000.000],
    ["TopMetal1", 294.680, 1200.000],
    ["TopMetal1", 370.280, 200.000],
    ["TopMetal1", 370.280, 400.000],
    ["TopMetal1", 370.280, 600.000],
    ["TopMetal1", 370.280, 800.000],
    ["TopMetal1", 370.280, 1000.000],
    ["TopMetal1", 370.280, 1200.000],
    ["TopMetal1", 445.880, 200.000],
    ["TopMetal1", 445.880, 400.000],
    ["TopMetal1", 445.880, 600.000],
    ["TopMetal1", 445.880, 800.000],
    ["TopMetal1", 445.880, 1000.000],
    ["TopMetal1", 445.880, 1200.000],
    ["TopMetal1", 521.480, 200.000],
    ["TopMetal1", 521.480, 400.000],
    ["TopMetal1", 521.480, 600.000],
    ["TopMetal1", 521.480, 800.000],
    ["TopMetal1", 521.480, 1000.000],
    ["TopMetal1", 521.480, 1200.000],
    ["TopMetal1", 597.080, 200.000],
    ["TopMetal1", 597.080, 400.000],
    ["TopMetal1", 597.080, 600.000],
    ["TopMetal1", 597.080, 800.000],
    ["TopMetal1", 597.080, 1000.000],
    ["TopMetal1", 597.080, 1200.000],
    ["TopMetal1", 672.680, 200.000],
    ["TopMetal1", 672.680, 400.000],
    ["TopMetal1", 672.680, 600.000],
    ["TopMetal1", 672.680, 800.000],
    ["TopMetal1", 672.680, 1000.000],
    ["TopMetal1", 672.680, 1200.000],
    ["TopMetal1", 748.280, 200.000],
    ["TopMetal1", 748.280, 400.000],
    ["TopMetal1", 748.280, 600.000],
    ["TopMetal1", 748.280, 800.000],
    ["TopMetal1", 748.280, 1000.000],
    ["TopMetal1", 748.280, 1200.000],
    ["TopMetal1", 823.880, 200.000],
    ["TopMetal1", 823.880, 400.000],
    ["TopMetal1", 823.880, 600.000],
    ["TopMetal1", 823.880, 800.000],
    ["TopMetal1", 823.880, 1000.000],
    ["TopMetal1", 823.880, 1200.000],
    ["TopMetal1", 899.480, 200.000],
    ["TopMetal1", 899.480, 400.000],
    ["TopMetal1", 899.480, 600.000],
    ["TopMetal1", 899.480, 800.000],
    ["TopMetal1", 899.480, 1000.000],
    ["TopMetal1", 899.480, 1200.000],
    ["TopMetal1", 975.080, 200.000],
    ["TopMetal1", 975.080, 400.000],
    ["TopMetal1", 975.080, 600.000],
    ["TopMetal1", 975.080, 800.000],
    ["TopMetal1", 975.080, 1000.000],
    ["TopMetal1", 975.080, 1200.000],
    ["TopMetal1", 1050.680, 200.000],
    ["TopMetal1", 1050.680, 400.000],
    ["TopMetal1", 1050.680, 600.000],
    ["TopMetal1", 1050.680, 800.000],
    ["TopMetal1", 1050.680, 1000.000],
    ["TopMetal1", 1050.680, 1200.000],
    ["TopMetal1", 1126.280, 200.000],
    ["TopMetal1", 1126.280, 400.000],
    ["TopMetal1", 1126.280, 600.000],
    ["TopMetal1", 1126.280, 800.000],
    ["TopMetal1", 1126.280, 1000.000],
    ["TopMetal1", 1126.280, 1200.000],
    ["TopMetal1", 1201.880, 200.000],
    ["TopMetal1", 1201.880, 400.000],
    ["TopMetal1", 1201.880, 600.000],
    ["TopMetal1", 1201.880, 800.000],
    ["TopMetal1", 1201.880, 1000.000],
    ["TopMetal1", 1201.880, 1200.000],
    ["TopMetal1", 1277.480, 200.000],
    ["TopMetal1", 1277.480, 400.000],
    ["TopMetal1", 1277.480, 600.000],
    ["TopMetal1", 1277.480, 800.000],
    ["TopMetal1", 1277.480, 1000.000],
    ["TopMetal1", 1277.480, 1200.000],
    ["TopMetal1", 1353.080, 200.000],
    ["TopMetal1", 1353.080, 400.000],
    ["TopMetal1", 1353.080, 600.000],
    ["TopMetal1", 1353.080, 800.000],
    ["TopMetal1", 1353.080, 1000.000],
    ["TopMetal1", 1353.080, 1200.000],
    ["TopMetal1", 1428.680, 200.000],
    ["TopMetal1", 1428.680, 400.000],
    ["TopMetal1", 1428.680, 600.000],
    ["TopMetal1", 1428.680, 800.000],
    ["TopMetal1", 1428.680, 1000.000],
    ["TopMetal1", 1428.680, 1200.000],
    ["TopMetal1", 1504.280, 200.000],
    ["TopMetal1", 1504.280, 400.000],
    ["TopMetal1", 1504.280, 600.000],
    ["TopMetal1", 1504.280, 800.000],
    ["TopMetal1", 1504.280, 1000.000],
    ["TopMetal1", 1504.280, 1200.000],
    ["TopMetal1", 1579.880, 200.000],
    ["TopMetal1", 1579.880, 400.000],
    ["TopMetal1", 1579.880, 600.000],
    ["TopMetal1", 1579.880, 800.000],
    ["TopMetal1", 1579.880, 1000.000],
    ["TopMetal1", 1579.880, 1200.000],
    ["TopMetal1", 1655.480, 200.000],
    ["TopMetal1", 1655.480, 400.000],
    ["TopMetal1", 1655.480, 600.000],
    ["TopMetal1", 1655.480, 800.000],
    ["TopMetal1", 1655.480, 1000.000],
    ["TopMetal1", 1655.480, 1200.000],
    ["TopMetal1", 1731.080, 200.000],
    ["TopMetal1", 1731.080, 400.000],
    ["TopMetal1", 1731.080, 600.000],
    ["TopMetal1", 1731.080, 800.000],
    ["TopMetal1", 1731.080, 1000.000],
    ["TopMetal1", 1731.080, 1200.000],
    ["TopMetal1", 1806.680, 200.000],
    ["TopMetal1", 1806.680, 400.000],
    ["TopMetal1", 1806.680, 600.000],
    ["TopMetal1", 1806.680, 800.000],
    ["TopMetal1", 1806.680, 1000.000],
    ["TopMetal1", 1806.680, 1200.000],
    ["TopMetal1", 1882.280, 200.000],
    ["TopMetal1", 1882.280, 400.000],
    ["TopMetal1", 1882.280, 600.000],
    ["TopMetal1", 1882.280, 800.000],
    ["TopMetal1", 1882.280, 1000.000],
    ["TopMetal1", 1882.280, 1200.000],
    ["TopMetal1", 1957.880, 200.000],
    ["TopMetal1", 1957.880, 400.000],
    ["TopMetal1", 1957.880, 600.000],
    ["TopMetal1", 1957.880, 800.000],
    ["TopMetal1", 1957.880, 1000.000],
    ["TopMetal1", 1957.880, 1200.000],
]
