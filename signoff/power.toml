# Written by flow/power_sources.tcl from the power-grid database; do not edit.
# The chip's TopMetal2 straps cross the block's TopMetal1 supply pins at these points, each rail every
# 150.0 um (Leveret-CABAC floorplan, Power grid).
[power]
sources.VDD = [
  ["TopMetal1", 2713.88, 37.50],
  ["TopMetal1", 2713.88, 187.50],
  ["TopMetal1", 2713.88, 337.50],
  ["TopMetal1", 2713.88, 487.50],
  ["TopMetal1", 2713.88, 637.50],
  ["TopMetal1", 2713.88, 787.50],
  ["TopMetal1", 2713.88, 937.50],
  ["TopMetal1", 2713.88, 1087.50],
  ["TopMetal1", 2713.88, 1237.50],
  ["TopMetal1", 2713.88, 1387.50],
  ["TopMetal1", 2638.28, 37.50],
  ["TopMetal1", 2638.28, 187.50],
  ["TopMetal1", 2638.28, 337.50],
  ["TopMetal1", 2638.28, 487.50],
  ["TopMetal1", 2638.28, 637.50],
  ["TopMetal1", 2638.28, 787.50],
  ["TopMetal1", 2638.28, 937.50],
  ["TopMetal1", 2638.28, 1087.50],
  ["TopMetal1", 2638.28, 1237.50],
  ["TopMetal1", 2638.28, 1387.50],
  ["TopMetal1", 2562.68, 37.50],
  ["TopMetal1", 2562.68, 187.50],
  ["TopMetal1", 2562.68, 337.50],
  ["TopMetal1", 2562.68, 487.50],
  ["TopMetal1", 2562.68, 637.50],
  ["TopMetal1", 2562.68, 787.50],
  ["TopMetal1", 2562.68, 937.50],
  ["TopMetal1", 2562.68, 1087.50],
  ["TopMetal1", 2562.68, 1237.50],
  ["TopMetal1", 2562.68, 1387.50],
  ["TopMetal1", 2487.08, 37.50],
  ["TopMetal1", 2487.08, 187.50],
  ["TopMetal1", 2487.08, 337.50],
  ["TopMetal1", 2487.08, 487.50],
  ["TopMetal1", 2487.08, 637.50],
  ["TopMetal1", 2487.08, 787.50],
  ["TopMetal1", 2487.08, 937.50],
  ["TopMetal1", 2487.08, 1087.50],
  ["TopMetal1", 2487.08, 1237.50],
  ["TopMetal1", 2487.08, 1387.50],
  ["TopMetal1", 2411.48, 37.50],
  ["TopMetal1", 2411.48, 187.50],
  ["TopMetal1", 2411.48, 337.50],
  ["TopMetal1", 2411.48, 487.50],
  ["TopMetal1", 2411.48, 637.50],
  ["TopMetal1", 2411.48, 787.50],
  ["TopMetal1", 2411.48, 937.50],
  ["TopMetal1", 2411.48, 1087.50],
  ["TopMetal1", 2411.48, 1237.50],
  ["TopMetal1", 2411.48, 1387.50],
  ["TopMetal1", 2335.88, 37.50],
  ["TopMetal1", 2335.88, 187.50],
  ["TopMetal1", 2335.88, 337.50],
  ["TopMetal1", 2335.88, 487.50],
  ["TopMetal1", 2335.88, 637.50],
  ["TopMetal1", 2335.88, 787.50],
  ["TopMetal1", 2335.88, 937.50],
  ["TopMetal1", 2335.88, 1087.50],
  ["TopMetal1", 2335.88, 1237.50],
  ["TopMetal1", 2335.88, 1387.50],
  ["TopMetal1", 2260.28, 37.50],
  ["TopMetal1", 2260.28, 187.50],
  ["TopMetal1", 2260.28, 337.50],
  ["TopMetal1", 2260.28, 487.50],
  ["TopMetal1", 2260.28, 637.50],
  ["TopMetal1", 2260.28, 787.50],
  ["TopMetal1", 2260.28, 937.50],
  ["TopMetal1", 2260.28, 1087.50],
  ["TopMetal1", 2260.28, 1237.50],
  ["TopMetal1", 2260.28, 1387.50],
  ["TopMetal1", 2184.68, 37.50],
  ["TopMetal1", 2184.68, 187.50],
  ["TopMetal1", 2184.68, 337.50],
  ["TopMetal1", 2184.68, 487.50],
  ["TopMetal1", 2184.68, 637.50],
  ["TopMetal1", 2184.68, 787.50],
  ["TopMetal1", 2184.68, 937.50],
  ["TopMetal1", 2184.68, 1087.50],
  ["TopMetal1", 2184.68, 1237.50],
  ["TopMetal1", 2184.68, 1387.50],
  ["TopMetal1", 2109.08, 37.50],
  ["TopMetal1", 2109.08, 187.50],
  ["TopMetal1", 2109.08, 337.50],
  ["TopMetal1", 2109.08, 487.50],
  ["TopMetal1", 2109.08, 637.50],
  ["TopMetal1", 2109.08, 787.50],
  ["TopMetal1", 2109.08, 937.50],
  ["TopMetal1", 2109.08, 1087.50],
  ["TopMetal1", 2109.08, 1237.50],
  ["TopMetal1", 2109.08, 1387.50],
  ["TopMetal1", 2033.48, 37.50],
  ["TopMetal1", 2033.48, 187.50],
  ["TopMetal1", 2033.48, 337.50],
  ["TopMetal1", 2033.48, 487.50],
  ["TopMetal1", 2033.48, 637.50],
  ["TopMetal1", 2033.48, 787.50],
  ["TopMetal1", 2033.48, 937.50],
  ["TopMetal1", 2033.48, 1087.50],
  ["TopMetal1", 2033.48, 1237.50],
  ["TopMetal1", 2033.48, 1387.50],
  ["TopMetal1", 1957.88, 37.50],
  ["TopMetal1", 1957.88, 187.50],
  ["TopMetal1", 1957.88, 337.50],
  ["TopMetal1", 1957.88, 487.50],
  ["TopMetal1", 1957.88, 637.50],
  ["TopMetal1", 1957.88, 787.50],
  ["TopMetal1", 1957.88, 937.50],
  ["TopMetal1", 1957.88, 1087.50],
  ["TopMetal1", 1957.88, 1237.50],
  ["TopMetal1", 1957.88, 1387.50],
  ["TopMetal1", 1882.28, 37.50],
  ["TopMetal1", 1882.28, 187.50],
  ["TopMetal1", 1882.28, 337.50],
  ["TopMetal1", 1882.28, 487.50],
  ["TopMetal1", 1882.28, 637.50],
  ["TopMetal1", 1882.28, 787.50],
  ["TopMetal1", 1882.28, 937.50],
  ["TopMetal1", 1882.28, 1087.50],
  ["TopMetal1", 1882.28, 1237.50],
  ["TopMetal1", 1882.28, 1387.50],
  ["TopMetal1", 1806.68, 37.50],
  ["TopMetal1", 1806.68, 187.50],
  ["TopMetal1", 1806.68, 337.50],
  ["TopMetal1", 1806.68, 487.50],
  ["TopMetal1", 1806.68, 637.50],
  ["TopMetal1", 1806.68, 787.50],
  ["TopMetal1", 1806.68, 937.50],
  ["TopMetal1", 1806.68, 1087.50],
  ["TopMetal1", 1806.68, 1237.50],
  ["TopMetal1", 1806.68, 1387.50],
  ["TopMetal1", 1731.08, 37.50],
  ["TopMetal1", 1731.08, 187.50],
  ["TopMetal1", 1731.08, 337.50],
  ["TopMetal1", 1731.08, 487.50],
  ["TopMetal1", 1731.08, 637.50],
  ["TopMetal1", 1731.08, 787.50],
  ["TopMetal1", 1731.08, 937.50],
  ["TopMetal1", 1731.08, 1087.50],
  ["TopMetal1", 1731.08, 1237.50],
  ["TopMetal1", 1731.08, 1387.50],
  ["TopMetal1", 1655.48, 37.50],
  ["TopMetal1", 1655.48, 187.50],
  ["TopMetal1", 1655.48, 337.50],
  ["TopMetal1", 1655.48, 487.50],
  ["TopMetal1", 1655.48, 637.50],
  ["TopMetal1", 1655.48, 787.50],
  ["TopMetal1", 1655.48, 937.50],
  ["TopMetal1", 1655.48, 1087.50],
  ["TopMetal1", 1655.48, 1237.50],
  ["TopMetal1", 1655.48, 1387.50],
  ["TopMetal1", 1579.88, 37.50],
  ["TopMetal1", 1579.88, 187.50],
  ["TopMetal1", 1579.88, 337.50],
  ["TopMetal1", 1579.88, 487.50],
  ["TopMetal1", 1579.88, 637.50],
  ["TopMetal1", 1579.88, 787.50],
  ["TopMetal1", 1579.88, 937.50],
  ["TopMetal1", 1579.88, 1087.50],
  ["TopMetal1", 1579.88, 1237.50],
  ["TopMetal1", 1579.88, 1387.50],
  ["TopMetal1", 1504.28, 37.50],
  ["TopMetal1", 1504.28, 187.50],
  ["TopMetal1", 1504.28, 337.50],
  ["TopMetal1", 1504.28, 487.50],
  ["TopMetal1", 1504.28, 637.50],
  ["TopMetal1", 1504.28, 787.50],
  ["TopMetal1", 1504.28, 937.50],
  ["TopMetal1", 1504.28, 1087.50],
  ["TopMetal1", 1504.28, 1237.50],
  ["TopMetal1", 1504.28, 1387.50],
  ["TopMetal1", 1428.68, 37.50],
  ["TopMetal1", 1428.68, 187.50],
  ["TopMetal1", 1428.68, 337.50],
  ["TopMetal1", 1428.68, 487.50],
  ["TopMetal1", 1428.68, 637.50],
  ["TopMetal1", 1428.68, 787.50],
  ["TopMetal1", 1428.68, 937.50],
  ["TopMetal1", 1428.68, 1087.50],
  ["TopMetal1", 1428.68, 1237.50],
  ["TopMetal1", 1428.68, 1387.50],
  ["TopMetal1", 1353.08, 37.50],
  ["TopMetal1", 1353.08, 187.50],
  ["TopMetal1", 1353.08, 337.50],
  ["TopMetal1", 1353.08, 487.50],
  ["TopMetal1", 1353.08, 637.50],
  ["TopMetal1", 1353.08, 787.50],
  ["TopMetal1", 1353.08, 937.50],
  ["TopMetal1", 1353.08, 1087.50],
  ["TopMetal1", 1353.08, 1237.50],
  ["TopMetal1", 1353.08, 1387.50],
  ["TopMetal1", 1353.08, 1537.50],
  ["TopMetal1", 1353.08, 1687.50],
  ["TopMetal1", 1353.08, 1837.50],
  ["TopMetal1", 1353.08, 1987.50],
  ["TopMetal1", 1353.08, 2137.50],
  ["TopMetal1", 1353.08, 2287.50],
  ["TopMetal1", 1353.08, 2437.50],
  ["TopMetal1", 1353.08, 2587.50],
  ["TopMetal1", 1353.08, 2737.50],
  ["TopMetal1", 1277.48, 37.50],
  ["TopMetal1", 1277.48, 187.50],
  ["TopMetal1", 1277.48, 337.50],
  ["TopMetal1", 1277.48, 487.50],
  ["TopMetal1", 1277.48, 637.50],
  ["TopMetal1", 1277.48, 787.50],
  ["TopMetal1", 1277.48, 937.50],
  ["TopMetal1", 1277.48, 1087.50],
  ["TopMetal1", 1277.48, 1237.50],
  ["TopMetal1", 1277.48, 1387.50],
  ["TopMetal1", 1277.48, 1537.50],
  ["TopMetal1", 1277.48, 1687.50],
  ["TopMetal1", 1277.48, 1837.50],
  ["TopMetal1", 1277.48, 1987.50],
  ["TopMetal1", 1277.48, 2137.50],
  ["TopMetal1", 1277.48, 2287.50],
  ["TopMetal1", 1277.48, 2437.50],
  ["TopMetal1", 1277.48, 2587.50],
  ["TopMetal1", 1277.48, 2737.50],
  ["TopMetal1", 1201.88, 37.50],
  ["TopMetal1", 1201.88, 187.50],
  ["TopMetal1", 1201.88, 337.50],
  ["TopMetal1", 1201.88, 487.50],
  ["TopMetal1", 1201.88, 637.50],
  ["TopMetal1", 1201.88, 787.50],
  ["TopMetal1", 1201.88, 937.50],
  ["TopMetal1", 1201.88, 1087.50],
  ["TopMetal1", 1201.88, 1237.50],
  ["TopMetal1", 1201.88, 1387.50],
  ["TopMetal1", 1201.88, 1537.50],
  ["TopMetal1", 1201.88, 1687.50],
  ["TopMetal1", 1201.88, 1837.50],
  ["TopMetal1", 1201.88, 1987.50],
  ["TopMetal1", 1201.88, 2137.50],
  ["TopMetal1", 1201.88, 2287.50],
  ["TopMetal1", 1201.88, 2437.50],
  ["TopMetal1", 1201.88, 2587.50],
  ["TopMetal1", 1201.88, 2737.50],
  ["TopMetal1", 1126.28, 37.50],
  ["TopMetal1", 1126.28, 187.50],
  ["TopMetal1", 1126.28, 337.50],
  ["TopMetal1", 1126.28, 487.50],
  ["TopMetal1", 1126.28, 637.50],
  ["TopMetal1", 1126.28, 787.50],
  ["TopMetal1", 1126.28, 937.50],
  ["TopMetal1", 1126.28, 1087.50],
  ["TopMetal1", 1126.28, 1237.50],
  ["TopMetal1", 1126.28, 1387.50],
  ["TopMetal1", 1126.28, 1537.50],
  ["TopMetal1", 1126.28, 1687.50],
  ["TopMetal1", 1126.28, 1837.50],
  ["TopMetal1", 1126.28, 1987.50],
  ["TopMetal1", 1126.28, 2137.50],
  ["TopMetal1", 1126.28, 2287.50],
  ["TopMetal1", 1126.28, 2437.50],
  ["TopMetal1", 1126.28, 2587.50],
  ["TopMetal1", 1126.28, 2737.50],
  ["TopMetal1", 1050.68, 37.50],
  ["TopMetal1", 1050.68, 187.50],
  ["TopMetal1", 1050.68, 337.50],
  ["TopMetal1", 1050.68, 487.50],
  ["TopMetal1", 1050.68, 637.50],
  ["TopMetal1", 1050.68, 787.50],
  ["TopMetal1", 1050.68, 937.50],
  ["TopMetal1", 1050.68, 1087.50],
  ["TopMetal1", 1050.68, 1237.50],
  ["TopMetal1", 1050.68, 1387.50],
  ["TopMetal1", 1050.68, 1537.50],
  ["TopMetal1", 1050.68, 1687.50],
  ["TopMetal1", 1050.68, 1837.50],
  ["TopMetal1", 1050.68, 1987.50],
  ["TopMetal1", 1050.68, 2137.50],
  ["TopMetal1", 1050.68, 2287.50],
  ["TopMetal1", 1050.68, 2437.50],
  ["TopMetal1", 1050.68, 2587.50],
  ["TopMetal1", 1050.68, 2737.50],
  ["TopMetal1", 975.08, 37.50],
  ["TopMetal1", 975.08, 187.50],
  ["TopMetal1", 975.08, 337.50],
  ["TopMetal1", 975.08, 487.50],
  ["TopMetal1", 975.08, 637.50],
  ["TopMetal1", 975.08, 787.50],
  ["TopMetal1", 975.08, 937.50],
  ["TopMetal1", 975.08, 1087.50],
  ["TopMetal1", 975.08, 1237.50],
  ["TopMetal1", 975.08, 1387.50],
  ["TopMetal1", 975.08, 1537.50],
  ["TopMetal1", 975.08, 1687.50],
  ["TopMetal1", 975.08, 1837.50],
  ["TopMetal1", 975.08, 1987.50],
  ["TopMetal1", 975.08, 2137.50],
  ["TopMetal1", 975.08, 2287.50],
  ["TopMetal1", 975.08, 2437.50],
  ["TopMetal1", 975.08, 2587.50],
  ["TopMetal1", 975.08, 2737.50],
  ["TopMetal1", 899.48, 37.50],
  ["TopMetal1", 899.48, 187.50],
  ["TopMetal1", 899.48, 337.50],
  ["TopMetal1", 899.48, 487.50],
  ["TopMetal1", 899.48, 637.50],
  ["TopMetal1", 899.48, 787.50],
  ["TopMetal1", 899.48, 937.50],
  ["TopMetal1", 899.48, 1087.50],
  ["TopMetal1", 899.48, 1237.50],
  ["TopMetal1", 899.48, 1387.50],
  ["TopMetal1", 899.48, 1537.50],
  ["TopMetal1", 899.48, 1687.50],
  ["TopMetal1", 899.48, 1837.50],
  ["TopMetal1", 899.48, 1987.50],
  ["TopMetal1", 899.48, 2137.50],
  ["TopMetal1", 899.48, 2287.50],
  ["TopMetal1", 899.48, 2437.50],
  ["TopMetal1", 899.48, 2587.50],
  ["TopMetal1", 899.48, 2737.50],
  ["TopMetal1", 823.88, 37.50],
  ["TopMetal1", 823.88, 187.50],
  ["TopMetal1", 823.88, 337.50],
  ["TopMetal1", 823.88, 487.50],
  ["TopMetal1", 823.88, 637.50],
  ["TopMetal1", 823.88, 787.50],
  ["TopMetal1", 823.88, 937.50],
  ["TopMetal1", 823.88, 1087.50],
  ["TopMetal1", 823.88, 1237.50],
  ["TopMetal1", 823.88, 1387.50],
  ["TopMetal1", 823.88, 1537.50],
  ["TopMetal1", 823.88, 1687.50],
  ["TopMetal1", 823.88, 1837.50],
  ["TopMetal1", 823.88, 1987.50],
  ["TopMetal1", 823.88, 2137.50],
  ["TopMetal1", 823.88, 2287.50],
  ["TopMetal1", 823.88, 2437.50],
  ["TopMetal1", 823.88, 2587.50],
  ["TopMetal1", 823.88, 2737.50],
  ["TopMetal1", 748.28, 37.50],
  ["TopMetal1", 748.28, 187.50],
  ["TopMetal1", 748.28, 337.50],
  ["TopMetal1", 748.28, 487.50],
  ["TopMetal1", 748.28, 637.50],
  ["TopMetal1", 748.28, 787.50],
  ["TopMetal1", 748.28, 937.50],
  ["TopMetal1", 748.28, 1087.50],
  ["TopMetal1", 748.28, 1237.50],
  ["TopMetal1", 748.28, 1387.50],
  ["TopMetal1", 748.28, 1537.50],
  ["TopMetal1", 748.28, 1687.50],
  ["TopMetal1", 748.28, 1837.50],
  ["TopMetal1", 748.28, 1987.50],
  ["TopMetal1", 748.28, 2137.50],
  ["TopMetal1", 748.28, 2287.50],
  ["TopMetal1", 748.28, 2437.50],
  ["TopMetal1", 748.28, 2587.50],
  ["TopMetal1", 748.28, 2737.50],
  ["TopMetal1", 672.68, 37.50],
  ["TopMetal1", 672.68, 187.50],
  ["TopMetal1", 672.68, 337.50],
  ["TopMetal1", 672.68, 487.50],
  ["TopMetal1", 672.68, 637.50],
  ["TopMetal1", 672.68, 787.50],
  ["TopMetal1", 672.68, 937.50],
  ["TopMetal1", 672.68, 1087.50],
  ["TopMetal1", 672.68, 1237.50],
  ["TopMetal1", 672.68, 1387.50],
  ["TopMetal1", 672.68, 1537.50],
  ["TopMetal1", 672.68, 1687.50],
  ["TopMetal1", 672.68, 1837.50],
  ["TopMetal1", 672.68, 1987.50],
  ["TopMetal1", 672.68, 2137.50],
  ["TopMetal1", 672.68, 2287.50],
  ["TopMetal1", 672.68, 2437.50],
  ["TopMetal1", 672.68, 2587.50],
  ["TopMetal1", 672.68, 2737.50],
  ["TopMetal1", 597.08, 37.50],
  ["TopMetal1", 597.08, 187.50],
  ["TopMetal1", 597.08, 337.50],
  ["TopMetal1", 597.08, 487.50],
  ["TopMetal1", 597.08, 637.50],
  ["TopMetal1", 597.08, 787.50],
  ["TopMetal1", 597.08, 937.50],
  ["TopMetal1", 597.08, 1087.50],
  ["TopMetal1", 597.08, 1237.50],
  ["TopMetal1", 597.08, 1387.50],
  ["TopMetal1", 597.08, 1537.50],
  ["TopMetal1", 597.08, 1687.50],
  ["TopMetal1", 597.08, 1837.50],
  ["TopMetal1", 597.08, 1987.50],
  ["TopMetal1", 597.08, 2137.50],
  ["TopMetal1", 597.08, 2287.50],
  ["TopMetal1", 597.08, 2437.50],
  ["TopMetal1", 597.08, 2587.50],
  ["TopMetal1", 597.08, 2737.50],
  ["TopMetal1", 521.48, 37.50],
  ["TopMetal1", 521.48, 187.50],
  ["TopMetal1", 521.48, 337.50],
  ["TopMetal1", 521.48, 487.50],
  ["TopMetal1", 521.48, 637.50],
  ["TopMetal1", 521.48, 787.50],
  ["TopMetal1", 521.48, 937.50],
  ["TopMetal1", 521.48, 1087.50],
  ["TopMetal1", 521.48, 1237.50],
  ["TopMetal1", 521.48, 1387.50],
  ["TopMetal1", 521.48, 1537.50],
  ["TopMetal1", 521.48, 1687.50],
  ["TopMetal1", 521.48, 1837.50],
  ["TopMetal1", 521.48, 1987.50],
  ["TopMetal1", 521.48, 2137.50],
  ["TopMetal1", 521.48, 2287.50],
  ["TopMetal1", 521.48, 2437.50],
  ["TopMetal1", 521.48, 2587.50],
  ["TopMetal1", 521.48, 2737.50],
  ["TopMetal1", 445.88, 37.50],
  ["TopMetal1", 445.88, 187.50],
  ["TopMetal1", 445.88, 337.50],
  ["TopMetal1", 445.88, 487.50],
  ["TopMetal1", 445.88, 637.50],
  ["TopMetal1", 445.88, 787.50],
  ["TopMetal1", 445.88, 937.50],
  ["TopMetal1", 445.88, 1087.50],
  ["TopMetal1", 445.88, 1237.50],
  ["TopMetal1", 445.88, 1387.50],
  ["TopMetal1", 445.88, 1537.50],
  ["TopMetal1", 445.88, 1687.50],
  ["TopMetal1", 445.88, 1837.50],
  ["TopMetal1", 445.88, 1987.50],
  ["TopMetal1", 445.88, 2137.50],
  ["TopMetal1", 445.88, 2287.50],
  ["TopMetal1", 445.88, 2437.50],
  ["TopMetal1", 445.88, 2587.50],
  ["TopMetal1", 445.88, 2737.50],
  ["TopMetal1", 370.28, 37.50],
  ["TopMetal1", 370.28, 187.50],
  ["TopMetal1", 370.28, 337.50],
  ["TopMetal1", 370.28, 487.50],
  ["TopMetal1", 370.28, 637.50],
  ["TopMetal1", 370.28, 787.50],
  ["TopMetal1", 370.28, 937.50],
  ["TopMetal1", 370.28, 1087.50],
  ["TopMetal1", 370.28, 1237.50],
  ["TopMetal1", 370.28, 1387.50],
  ["TopMetal1", 370.28, 1537.50],
  ["TopMetal1", 370.28, 1687.50],
  ["TopMetal1", 370.28, 1837.50],
  ["TopMetal1", 370.28, 1987.50],
  ["TopMetal1", 370.28, 2137.50],
  ["TopMetal1", 370.28, 2287.50],
  ["TopMetal1", 370.28, 2437.50],
  ["TopMetal1", 370.28, 2587.50],
  ["TopMetal1", 370.28, 2737.50],
  ["TopMetal1", 294.68, 37.50],
  ["TopMetal1", 294.68, 187.50],
  ["TopMetal1", 294.68, 337.50],
  ["TopMetal1", 294.68, 487.50],
  ["TopMetal1", 294.68, 637.50],
  ["TopMetal1", 294.68, 787.50],
  ["TopMetal1", 294.68, 937.50],
  ["TopMetal1", 294.68, 1087.50],
  ["TopMetal1", 294.68, 1237.50],
  ["TopMetal1", 294.68, 1387.50],
  ["TopMetal1", 294.68, 1537.50],
  ["TopMetal1", 294.68, 1687.50],
  ["TopMetal1", 294.68, 1837.50],
  ["TopMetal1", 294.68, 1987.50],
  ["TopMetal1", 294.68, 2137.50],
  ["TopMetal1", 294.68, 2287.50],
  ["TopMetal1", 294.68, 2437.50],
  ["TopMetal1", 294.68, 2587.50],
  ["TopMetal1", 294.68, 2737.50],
  ["TopMetal1", 219.08, 37.50],
  ["TopMetal1", 219.08, 187.50],
  ["TopMetal1", 219.08, 337.50],
  ["TopMetal1", 219.08, 487.50],
  ["TopMetal1", 219.08, 637.50],
  ["TopMetal1", 219.08, 787.50],
  ["TopMetal1", 219.08, 937.50],
  ["TopMetal1", 219.08, 1087.50],
  ["TopMetal1", 219.08, 1237.50],
  ["TopMetal1", 219.08, 1387.50],
  ["TopMetal1", 219.08, 1537.50],
  ["TopMetal1", 219.08, 1687.50],
  ["TopMetal1", 219.08, 1837.50],
  ["TopMetal1", 219.08, 1987.50],
  ["TopMetal1", 219.08, 2137.50],
  ["TopMetal1", 219.08, 2287.50],
  ["TopMetal1", 219.08, 2437.50],
  ["TopMetal1", 219.08, 2587.50],
  ["TopMetal1", 219.08, 2737.50],
  ["TopMetal1", 143.48, 37.50],
  ["TopMetal1", 143.48, 187.50],
  ["TopMetal1", 143.48, 337.50],
  ["TopMetal1", 143.48, 487.50],
  ["TopMetal1", 143.48, 637.50],
  ["TopMetal1", 143.48, 787.50],
  ["TopMetal1", 143.48, 937.50],
  ["TopMetal1", 143.48, 1087.50],
  ["TopMetal1", 143.48, 1237.50],
  ["TopMetal1", 143.48, 1387.50],
  ["TopMetal1", 143.48, 1537.50],
  ["TopMetal1", 143.48, 1687.50],
  ["TopMetal1", 143.48, 1837.50],
  ["TopMetal1", 143.48, 1987.50],
  ["TopMetal1", 143.48, 2137.50],
  ["TopMetal1", 143.48, 2287.50],
  ["TopMetal1", 143.48, 2437.50],
  ["TopMetal1", 143.48, 2587.50],
  ["TopMetal1", 143.48, 2737.50],
  ["TopMetal1", 67.88, 37.50],
  ["TopMetal1", 67.88, 187.50],
  ["TopMetal1", 67.88, 337.50],
  ["TopMetal1", 67.88, 487.50],
  ["TopMetal1", 67.88, 637.50],
  ["TopMetal1", 67.88, 787.50],
  ["TopMetal1", 67.88, 937.50],
  ["TopMetal1", 67.88, 1087.50],
  ["TopMetal1", 67.88, 1237.50],
  ["TopMetal1", 67.88, 1387.50],
  ["TopMetal1", 67.88, 1537.50],
  ["TopMetal1", 67.88, 1687.50],
  ["TopMetal1", 67.88, 1837.50],
  ["TopMetal1", 67.88, 1987.50],
  ["TopMetal1", 67.88, 2137.50],
  ["TopMetal1", 67.88, 2287.50],
  ["TopMetal1", 67.88, 2437.50],
  ["TopMetal1", 67.88, 2587.50],
  ["TopMetal1", 67.88, 2737.50]
]
sources.VSS = [
  ["TopMetal1", 2751.68, 112.50],
  ["TopMetal1", 2751.68, 262.50],
  ["TopMetal1", 2751.68, 412.50],
  ["TopMetal1", 2751.68, 562.50],
  ["TopMetal1", 2751.68, 712.50],
  ["TopMetal1", 2751.68, 862.50],
  ["TopMetal1", 2751.68, 1012.50],
  ["TopMetal1", 2751.68, 1162.50],
  ["TopMetal1", 2751.68, 1312.50],
  ["TopMetal1", 2676.08, 112.50],
  ["TopMetal1", 2676.08, 262.50],
  ["TopMetal1", 2676.08, 412.50],
  ["TopMetal1", 2676.08, 562.50],
  ["TopMetal1", 2676.08, 712.50],
  ["TopMetal1", 2676.08, 862.50],
  ["TopMetal1", 2676.08, 1012.50],
  ["TopMetal1", 2676.08, 1162.50],
  ["TopMetal1", 2676.08, 1312.50],
  ["TopMetal1", 2600.48, 112.50],
  ["TopMetal1", 2600.48, 262.50],
  ["TopMetal1", 2600.48, 412.50],
  ["TopMetal1", 2600.48, 562.50],
  ["TopMetal1", 2600.48, 712.50],
  ["TopMetal1", 2600.48, 862.50],
  ["TopMetal1", 2600.48, 1012.50],
  ["TopMetal1", 2600.48, 1162.50],
  ["TopMetal1", 2600.48, 1312.50],
  ["TopMetal1", 2524.88, 112.50],
  ["TopMetal1", 2524.88, 262.50],
  ["TopMetal1", 2524.88, 412.50],
  ["TopMetal1", 2524.88, 562.50],
  ["TopMetal1", 2524.88, 712.50],
  ["TopMetal1", 2524.88, 862.50],
  ["TopMetal1", 2524.88, 1012.50],
  ["TopMetal1", 2524.88, 1162.50],
  ["TopMetal1", 2524.88, 1312.50],
  ["TopMetal1", 2449.28, 112.50],
  ["TopMetal1", 2449.28, 262.50],
  ["TopMetal1", 2449.28, 412.50],
  ["TopMetal1", 2449.28, 562.50],
  ["TopMetal1", 2449.28, 712.50],
  ["TopMetal1", 2449.28, 862.50],
  ["TopMetal1", 2449.28, 1012.50],
  ["TopMetal1", 2449.28, 1162.50],
  ["TopMetal1", 2449.28, 1312.50],
  ["TopMetal1", 2373.68, 112.50],
  ["TopMetal1", 2373.68, 262.50],
  ["TopMetal1", 2373.68, 412.50],
  ["TopMetal1", 2373.68, 562.50],
  ["TopMetal1", 2373.68, 712.50],
  ["TopMetal1", 2373.68, 862.50],
  ["TopMetal1", 2373.68, 1012.50],
  ["TopMetal1", 2373.68, 1162.50],
  ["TopMetal1", 2373.68, 1312.50],
  ["TopMetal1", 2298.08, 112.50],
  ["TopMetal1", 2298.08, 262.50],
  ["TopMetal1", 2298.08, 412.50],
  ["TopMetal1", 2298.08, 562.50],
  ["TopMetal1", 2298.08, 712.50],
  ["TopMetal1", 2298.08, 862.50],
  ["TopMetal1", 2298.08, 1012.50],
  ["TopMetal1", 2298.08, 1162.50],
  ["TopMetal1", 2298.08, 1312.50],
  ["TopMetal1", 2222.48, 112.50],
  ["TopMetal1", 2222.48, 262.50],
  ["TopMetal1", 2222.48, 412.50],
  ["TopMetal1", 2222.48, 562.50],
  ["TopMetal1", 2222.48, 712.50],
  ["TopMetal1", 2222.48, 862.50],
  ["TopMetal1", 2222.48, 1012.50],
  ["TopMetal1", 2222.48, 1162.50],
  ["TopMetal1", 2222.48, 1312.50],
  ["TopMetal1", 2146.88, 112.50],
  ["TopMetal1", 2146.88, 262.50],
  ["TopMetal1", 2146.88, 412.50],
  ["TopMetal1", 2146.88, 562.50],
  ["TopMetal1", 2146.88, 712.50],
  ["TopMetal1", 2146.88, 862.50],
  ["TopMetal1", 2146.88, 1012.50],
  ["TopMetal1", 2146.88, 1162.50],
  ["TopMetal1", 2146.88, 1312.50],
  ["TopMetal1", 2071.28, 112.50],
  ["TopMetal1", 2071.28, 262.50],
  ["TopMetal1", 2071.28, 412.50],
  ["TopMetal1", 2071.28, 562.50],
  ["TopMetal1", 2071.28, 712.50],
  ["TopMetal1", 2071.28, 862.50],
  ["TopMetal1", 2071.28, 1012.50],
  ["TopMetal1", 2071.28, 1162.50],
  ["TopMetal1", 2071.28, 1312.50],
  ["TopMetal1", 1995.68, 112.50],
  ["TopMetal1", 1995.68, 262.50],
  ["TopMetal1", 1995.68, 412.50],
  ["TopMetal1", 1995.68, 562.50],
  ["TopMetal1", 1995.68, 712.50],
  ["TopMetal1", 1995.68, 862.50],
  ["TopMetal1", 1995.68, 1012.50],
  ["TopMetal1", 1995.68, 1162.50],
  ["TopMetal1", 1995.68, 1312.50],
  ["TopMetal1", 1920.08, 112.50],
  ["TopMetal1", 1920.08, 262.50],
  ["TopMetal1", 1920.08, 412.50],
  ["TopMetal1", 1920.08, 562.50],
  ["TopMetal1", 1920.08, 712.50],
  ["TopMetal1", 1920.08, 862.50],
  ["TopMetal1", 1920.08, 1012.50],
  ["TopMetal1", 1920.08, 1162.50],
  ["TopMetal1", 1920.08, 1312.50],
  ["TopMetal1", 1844.48, 112.50],
  ["TopMetal1", 1844.48, 262.50],
  ["TopMetal1", 1844.48, 412.50],
  ["TopMetal1", 1844.48, 562.50],
  ["TopMetal1", 1844.48, 712.50],
  ["TopMetal1", 1844.48, 862.50],
  ["TopMetal1", 1844.48, 1012.50],
  ["TopMetal1", 1844.48, 1162.50],
  ["TopMetal1", 1844.48, 1312.50],
  ["TopMetal1", 1768.88, 112.50],
  ["TopMetal1", 1768.88, 262.50],
  ["TopMetal1", 1768.88, 412.50],
  ["TopMetal1", 1768.88, 562.50],
  ["TopMetal1", 1768.88, 712.50],
  ["TopMetal1", 1768.88, 862.50],
  ["TopMetal1", 1768.88, 1012.50],
  ["TopMetal1", 1768.88, 1162.50],
  ["TopMetal1", 1768.88, 1312.50],
  ["TopMetal1", 1693.28, 112.50],
  ["TopMetal1", 1693.28, 262.50],
  ["TopMetal1", 1693.28, 412.50],
  ["TopMetal1", 1693.28, 562.50],
  ["TopMetal1", 1693.28, 712.50],
  ["TopMetal1", 1693.28, 862.50],
  ["TopMetal1", 1693.28, 1012.50],
  ["TopMetal1", 1693.28, 1162.50],
  ["TopMetal1", 1693.28, 1312.50],
  ["TopMetal1", 1617.68, 112.50],
  ["TopMetal1", 1617.68, 262.50],
  ["TopMetal1", 1617.68, 412.50],
  ["TopMetal1", 1617.68, 562.50],
  ["TopMetal1", 1617.68, 712.50],
  ["TopMetal1", 1617.68, 862.50],
  ["TopMetal1", 1617.68, 1012.50],
  ["TopMetal1", 1617.68, 1162.50],
  ["TopMetal1", 1617.68, 1312.50],
  ["TopMetal1", 1542.08, 112.50],
  ["TopMetal1", 1542.08, 262.50],
  ["TopMetal1", 1542.08, 412.50],
  ["TopMetal1", 1542.08, 562.50],
  ["TopMetal1", 1542.08, 712.50],
  ["TopMetal1", 1542.08, 862.50],
  ["TopMetal1", 1542.08, 1012.50],
  ["TopMetal1", 1542.08, 1162.50],
  ["TopMetal1", 1542.08, 1312.50],
  ["TopMetal1", 1466.48, 112.50],
  ["TopMetal1", 1466.48, 262.50],
  ["TopMetal1", 1466.48, 412.50],
  ["TopMetal1", 1466.48, 562.50],
  ["TopMetal1", 1466.48, 712.50],
  ["TopMetal1", 1466.48, 862.50],
  ["TopMetal1", 1466.48, 1012.50],
  ["TopMetal1", 1466.48, 1162.50],
  ["TopMetal1", 1466.48, 1312.50],
  ["TopMetal1", 1390.88, 112.50],
  ["TopMetal1", 1390.88, 262.50],
  ["TopMetal1", 1390.88, 412.50],
  ["TopMetal1", 1390.88, 562.50],
  ["TopMetal1", 1390.88, 712.50],
  ["TopMetal1", 1390.88, 862.50],
  ["TopMetal1", 1390.88, 1012.50],
  ["TopMetal1", 1390.88, 1162.50],
  ["TopMetal1", 1390.88, 1312.50],
  ["TopMetal1", 1315.28, 112.50],
  ["TopMetal1", 1315.28, 262.50],
  ["TopMetal1", 1315.28, 412.50],
  ["TopMetal1", 1315.28, 562.50],
  ["TopMetal1", 1315.28, 712.50],
  ["TopMetal1", 1315.28, 862.50],
  ["TopMetal1", 1315.28, 1012.50],
  ["TopMetal1", 1315.28, 1162.50],
  ["TopMetal1", 1315.28, 1312.50],
  ["TopMetal1", 1315.28, 1462.50],
  ["TopMetal1", 1315.28, 1612.50],
  ["TopMetal1", 1315.28, 1762.50],
  ["TopMetal1", 1315.28, 1912.50],
  ["TopMetal1", 1315.28, 2062.50],
  ["TopMetal1", 1315.28, 2212.50],
  ["TopMetal1", 1315.28, 2362.50],
  ["TopMetal1", 1315.28, 2512.50],
  ["TopMetal1", 1315.28, 2662.50],
  ["TopMetal1", 1239.68, 112.50],
  ["TopMetal1", 1239.68, 262.50],
  ["TopMetal1", 1239.68, 412.50],
  ["TopMetal1", 1239.68, 562.50],
  ["TopMetal1", 1239.68, 712.50],
  ["TopMetal1", 1239.68, 862.50],
  ["TopMetal1", 1239.68, 1012.50],
  ["TopMetal1", 1239.68, 1162.50],
  ["TopMetal1", 1239.68, 1312.50],
  ["TopMetal1", 1239.68, 1462.50],
  ["TopMetal1", 1239.68, 1612.50],
  ["TopMetal1", 1239.68, 1762.50],
  ["TopMetal1", 1239.68, 1912.50],
  ["TopMetal1", 1239.68, 2062.50],
  ["TopMetal1", 1239.68, 2212.50],
  ["TopMetal1", 1239.68, 2362.50],
  ["TopMetal1", 1239.68, 2512.50],
  ["TopMetal1", 1239.68, 2662.50],
  ["TopMetal1", 1164.08, 112.50],
  ["TopMetal1", 1164.08, 262.50],
  ["TopMetal1", 1164.08, 412.50],
  ["TopMetal1", 1164.08, 562.50],
  ["TopMetal1", 1164.08, 712.50],
  ["TopMetal1", 1164.08, 862.50],
  ["TopMetal1", 1164.08, 1012.50],
  ["TopMetal1", 1164.08, 1162.50],
  ["TopMetal1", 1164.08, 1312.50],
  ["TopMetal1", 1164.08, 1462.50],
  ["TopMetal1", 1164.08, 1612.50],
  ["TopMetal1", 1164.08, 1762.50],
  ["TopMetal1", 1164.08, 1912.50],
  ["TopMetal1", 1164.08, 2062.50],
  ["TopMetal1", 1164.08, 2212.50],
  ["TopMetal1", 1164.08, 2362.50],
  ["TopMetal1", 1164.08, 2512.50],
  ["TopMetal1", 1164.08, 2662.50],
  ["TopMetal1", 1088.48, 112.50],
  ["TopMetal1", 1088.48, 262.50],
  ["TopMetal1", 1088.48, 412.50],
  ["TopMetal1", 1088.48, 562.50],
  ["TopMetal1", 1088.48, 712.50],
  ["TopMetal1", 1088.48, 862.50],
  ["TopMetal1", 1088.48, 1012.50],
  ["TopMetal1", 1088.48, 1162.50],
  ["TopMetal1", 1088.48, 1312.50],
  ["TopMetal1", 1088.48, 1462.50],
  ["TopMetal1", 1088.48, 1612.50],
  ["TopMetal1", 1088.48, 1762.50],
  ["TopMetal1", 1088.48, 1912.50],
  ["TopMetal1", 1088.48, 2062.50],
  ["TopMetal1", 1088.48, 2212.50],
  ["TopMetal1", 1088.48, 2362.50],
  ["TopMetal1", 1088.48, 2512.50],
  ["TopMetal1", 1088.48, 2662.50],
  ["TopMetal1", 1012.88, 112.50],
  ["TopMetal1", 1012.88, 262.50],
  ["TopMetal1", 1012.88, 412.50],
  ["TopMetal1", 1012.88, 562.50],
  ["TopMetal1", 1012.88, 712.50],
  ["TopMetal1", 1012.88, 862.50],
  ["TopMetal1", 1012.88, 1012.50],
  ["TopMetal1", 1012.88, 1162.50],
  ["TopMetal1", 1012.88, 1312.50],
  ["TopMetal1", 1012.88, 1462.50],
  ["TopMetal1", 1012.88, 1612.50],
  ["TopMetal1", 1012.88, 1762.50],
  ["TopMetal1", 1012.88, 1912.50],
  ["TopMetal1", 1012.88, 2062.50],
  ["TopMetal1", 1012.88, 2212.50],
  ["TopMetal1", 1012.88, 2362.50],
  ["TopMetal1", 1012.88, 2512.50],
  ["TopMetal1", 1012.88, 2662.50],
  ["TopMetal1", 937.28, 112.50],
  ["TopMetal1", 937.28, 262.50],
  ["TopMetal1", 937.28, 412.50],
  ["TopMetal1", 937.28, 562.50],
  ["TopMetal1", 937.28, 712.50],
  ["TopMetal1", 937.28, 862.50],
  ["TopMetal1", 937.28, 1012.50],
  ["TopMetal1", 937.28, 1162.50],
  ["TopMetal1", 937.28, 1312.50],
  ["TopMetal1", 937.28, 1462.50],
  ["TopMetal1", 937.28, 1612.50],
  ["TopMetal1", 937.28, 1762.50],
  ["TopMetal1", 937.28, 1912.50],
  ["TopMetal1", 937.28, 2062.50],
  ["TopMetal1", 937.28, 2212.50],
  ["TopMetal1", 937.28, 2362.50],
  ["TopMetal1", 937.28, 2512.50],
  ["TopMetal1", 937.28, 2662.50],
  ["TopMetal1", 861.68, 112.50],
  ["TopMetal1", 861.68, 262.50],
  ["TopMetal1", 861.68, 412.50],
  ["TopMetal1", 861.68, 562.50],
  ["TopMetal1", 861.68, 712.50],
  ["TopMetal1", 861.68, 862.50],
  ["TopMetal1", 861.68, 1012.50],
  ["TopMetal1", 861.68, 1162.50],
  ["TopMetal1", 861.68, 1312.50],
  ["TopMetal1", 861.68, 1462.50],
  ["TopMetal1", 861.68, 1612.50],
  ["TopMetal1", 861.68, 1762.50],
  ["TopMetal1", 861.68, 1912.50],
  ["TopMetal1", 861.68, 2062.50],
  ["TopMetal1", 861.68, 2212.50],
  ["TopMetal1", 861.68, 2362.50],
  ["TopMetal1", 861.68, 2512.50],
  ["TopMetal1", 861.68, 2662.50],
  ["TopMetal1", 786.08, 112.50],
  ["TopMetal1", 786.08, 262.50],
  ["TopMetal1", 786.08, 412.50],
  ["TopMetal1", 786.08, 562.50],
  ["TopMetal1", 786.08, 712.50],
  ["TopMetal1", 786.08, 862.50],
  ["TopMetal1", 786.08, 1012.50],
  ["TopMetal1", 786.08, 1162.50],
  ["TopMetal1", 786.08, 1312.50],
  ["TopMetal1", 786.08, 1462.50],
  ["TopMetal1", 786.08, 1612.50],
  ["TopMetal1", 786.08, 1762.50],
  ["TopMetal1", 786.08, 1912.50],
  ["TopMetal1", 786.08, 2062.50],
  ["TopMetal1", 786.08, 2212.50],
  ["TopMetal1", 786.08, 2362.50],
  ["TopMetal1", 786.08, 2512.50],
  ["TopMetal1", 786.08, 2662.50],
  ["TopMetal1", 710.48, 112.50],
  ["TopMetal1", 710.48, 262.50],
  ["TopMetal1", 710.48, 412.50],
  ["TopMetal1", 710.48, 562.50],
  ["TopMetal1", 710.48, 712.50],
  ["TopMetal1", 710.48, 862.50],
  ["TopMetal1", 710.48, 1012.50],
  ["TopMetal1", 710.48, 1162.50],
  ["TopMetal1", 710.48, 1312.50],
  ["TopMetal1", 710.48, 1462.50],
  ["TopMetal1", 710.48, 1612.50],
  ["TopMetal1", 710.48, 1762.50],
  ["TopMetal1", 710.48, 1912.50],
  ["TopMetal1", 710.48, 2062.50],
  ["TopMetal1", 710.48, 2212.50],
  ["TopMetal1", 710.48, 2362.50],
  ["TopMetal1", 710.48, 2512.50],
  ["TopMetal1", 710.48, 2662.50],
  ["TopMetal1", 634.88, 112.50],
  ["TopMetal1", 634.88, 262.50],
  ["TopMetal1", 634.88, 412.50],
  ["TopMetal1", 634.88, 562.50],
  ["TopMetal1", 634.88, 712.50],
  ["TopMetal1", 634.88, 862.50],
  ["TopMetal1", 634.88, 1012.50],
  ["TopMetal1", 634.88, 1162.50],
  ["TopMetal1", 634.88, 1312.50],
  ["TopMetal1", 634.88, 1462.50],
  ["TopMetal1", 634.88, 1612.50],
  ["TopMetal1", 634.88, 1762.50],
  ["TopMetal1", 634.88, 1912.50],
  ["TopMetal1", 634.88, 2062.50],
  ["TopMetal1", 634.88, 2212.50],
  ["TopMetal1", 634.88, 2362.50],
  ["TopMetal1", 634.88, 2512.50],
  ["TopMetal1", 634.88, 2662.50],
  ["TopMetal1", 559.28, 112.50],
  ["TopMetal1", 559.28, 262.50],
  ["TopMetal1", 559.28, 412.50],
  ["TopMetal1", 559.28, 562.50],
  ["TopMetal1", 559.28, 712.50],
  ["TopMetal1", 559.28, 862.50],
  ["TopMetal1", 559.28, 1012.50],
  ["TopMetal1", 559.28, 1162.50],
  ["TopMetal1", 559.28, 1312.50],
  ["TopMetal1", 559.28, 1462.50],
  ["TopMetal1", 559.28, 1612.50],
  ["TopMetal1", 559.28, 1762.50],
  ["TopMetal1", 559.28, 1912.50],
  ["TopMetal1", 559.28, 2062.50],
  ["TopMetal1", 559.28, 2212.50],
  ["TopMetal1", 559.28, 2362.50],
  ["TopMetal1", 559.28, 2512.50],
  ["TopMetal1", 559.28, 2662.50],
  ["TopMetal1", 483.68, 112.50],
  ["TopMetal1", 483.68, 262.50],
  ["TopMetal1", 483.68, 412.50],
  ["TopMetal1", 483.68, 562.50],
  ["TopMetal1", 483.68, 712.50],
  ["TopMetal1", 483.68, 862.50],
  ["TopMetal1", 483.68, 1012.50],
  ["TopMetal1", 483.68, 1162.50],
  ["TopMetal1", 483.68, 1312.50],
  ["TopMetal1", 483.68, 1462.50],
  ["TopMetal1", 483.68, 1612.50],
  ["TopMetal1", 483.68, 1762.50],
  ["TopMetal1", 483.68, 1912.50],
  ["TopMetal1", 483.68, 2062.50],
  ["TopMetal1", 483.68, 2212.50],
  ["TopMetal1", 483.68, 2362.50],
  ["TopMetal1", 483.68, 2512.50],
  ["TopMetal1", 483.68, 2662.50],
  ["TopMetal1", 408.08, 112.50],
  ["TopMetal1", 408.08, 262.50],
  ["TopMetal1", 408.08, 412.50],
  ["TopMetal1", 408.08, 562.50],
  ["TopMetal1", 408.08, 712.50],
  ["TopMetal1", 408.08, 862.50],
  ["TopMetal1", 408.08, 1012.50],
  ["TopMetal1", 408.08, 1162.50],
  ["TopMetal1", 408.08, 1312.50],
  ["TopMetal1", 408.08, 1462.50],
  ["TopMetal1", 408.08, 1612.50],
  ["TopMetal1", 408.08, 1762.50],
  ["TopMetal1", 408.08, 1912.50],
  ["TopMetal1", 408.08, 2062.50],
  ["TopMetal1", 408.08, 2212.50],
  ["TopMetal1", 408.08, 2362.50],
  ["TopMetal1", 408.08, 2512.50],
  ["TopMetal1", 408.08, 2662.50],
  ["TopMetal1", 332.48, 112.50],
  ["TopMetal1", 332.48, 262.50],
  ["TopMetal1", 332.48, 412.50],
  ["TopMetal1", 332.48, 562.50],
  ["TopMetal1", 332.48, 712.50],
  ["TopMetal1", 332.48, 862.50],
  ["TopMetal1", 332.48, 1012.50],
  ["TopMetal1", 332.48, 1162.50],
  ["TopMetal1", 332.48, 1312.50],
  ["TopMetal1", 332.48, 1462.50],
  ["TopMetal1", 332.48, 1612.50],
  ["TopMetal1", 332.48, 1762.50],
  ["TopMetal1", 332.48, 1912.50],
  ["TopMetal1", 332.48, 2062.50],
  ["TopMetal1", 332.48, 2212.50],
  ["TopMetal1", 332.48, 2362.50],
  ["TopMetal1", 332.48, 2512.50],
  ["TopMetal1", 332.48, 2662.50],
  ["TopMetal1", 256.88, 112.50],
  ["TopMetal1", 256.88, 262.50],
  ["TopMetal1", 256.88, 412.50],
  ["TopMetal1", 256.88, 562.50],
  ["TopMetal1", 256.88, 712.50],
  ["TopMetal1", 256.88, 862.50],
  ["TopMetal1", 256.88, 1012.50],
  ["TopMetal1", 256.88, 1162.50],
  ["TopMetal1", 256.88, 1312.50],
  ["TopMetal1", 256.88, 1462.50],
  ["TopMetal1", 256.88, 1612.50],
  ["TopMetal1", 256.88, 1762.50],
  ["TopMetal1", 256.88, 1912.50],
  ["TopMetal1", 256.88, 2062.50],
  ["TopMetal1", 256.88, 2212.50],
  ["TopMetal1", 256.88, 2362.50],
  ["TopMetal1", 256.88, 2512.50],
  ["TopMetal1", 256.88, 2662.50],
  ["TopMetal1", 181.28, 112.50],
  ["TopMetal1", 181.28, 262.50],
  ["TopMetal1", 181.28, 412.50],
  ["TopMetal1", 181.28, 562.50],
  ["TopMetal1", 181.28, 712.50],
  ["TopMetal1", 181.28, 862.50],
  ["TopMetal1", 181.28, 1012.50],
  ["TopMetal1", 181.28, 1162.50],
  ["TopMetal1", 181.28, 1312.50],
  ["TopMetal1", 181.28, 1462.50],
  ["TopMetal1", 181.28, 1612.50],
  ["TopMetal1", 181.28, 1762.50],
  ["TopMetal1", 181.28, 1912.50],
  ["TopMetal1", 181.28, 2062.50],
  ["TopMetal1", 181.28, 2212.50],
  ["TopMetal1", 181.28, 2362.50],
  ["TopMetal1", 181.28, 2512.50],
  ["TopMetal1", 181.28, 2662.50],
  ["TopMetal1", 105.68, 112.50],
  ["TopMetal1", 105.68, 262.50],
  ["TopMetal1", 105.68, 412.50],
  ["TopMetal1", 105.68, 562.50],
  ["TopMetal1", 105.68, 712.50],
  ["TopMetal1", 105.68, 862.50],
  ["TopMetal1", 105.68, 1012.50],
  ["TopMetal1", 105.68, 1162.50],
  ["TopMetal1", 105.68, 1312.50],
  ["TopMetal1", 105.68, 1462.50],
  ["TopMetal1", 105.68, 1612.50],
  ["TopMetal1", 105.68, 1762.50],
  ["TopMetal1", 105.68, 1912.50],
  ["TopMetal1", 105.68, 2062.50],
  ["TopMetal1", 105.68, 2212.50],
  ["TopMetal1", 105.68, 2362.50],
  ["TopMetal1", 105.68, 2512.50],
  ["TopMetal1", 105.68, 2662.50],
  ["TopMetal1", 30.08, 112.50],
  ["TopMetal1", 30.08, 262.50],
  ["TopMetal1", 30.08, 412.50],
  ["TopMetal1", 30.08, 562.50],
  ["TopMetal1", 30.08, 712.50],
  ["TopMetal1", 30.08, 862.50],
  ["TopMetal1", 30.08, 1012.50],
  ["TopMetal1", 30.08, 1162.50],
  ["TopMetal1", 30.08, 1312.50],
  ["TopMetal1", 30.08, 1462.50],
  ["TopMetal1", 30.08, 1612.50],
  ["TopMetal1", 30.08, 1762.50],
  ["TopMetal1", 30.08, 1912.50],
  ["TopMetal1", 30.08, 2062.50],
  ["TopMetal1", 30.08, 2212.50],
  ["TopMetal1", 30.08, 2362.50],
  ["TopMetal1", 30.08, 2512.50],
  ["TopMetal1", 30.08, 2662.50]
]
