# written by scripts/bump_sources.tcl from the floorplan's grid (make bumps)
# 9 VDD and 9 VSS bumps, each a 16.0 um pad on its net's M9 straps
[power]
sources.VDD = [
  ["M9", 31.680, 17.000],
  ["M9", 31.680, 21.000],
  ["M9", 31.680, 25.000],
  ["M9", 31.680, 29.000],
  ["M9", 31.680, 33.000],
  ["M9", 26.280, 17.000],
  ["M9", 26.280, 21.000],
  ["M9", 26.280, 25.000],
  ["M9", 26.280, 29.000],
  ["M9", 26.280, 33.000],
  ["M9", 20.880, 17.000],
  ["M9", 20.880, 21.000],
  ["M9", 20.880, 25.000],
  ["M9", 20.880, 29.000],
  ["M9", 20.880, 33.000],
  ["M9", 128.880, 17.000],
  ["M9", 128.880, 21.000],
  ["M9", 128.880, 25.000],
  ["M9", 128.880, 29.000],
  ["M9", 128.880, 33.000],
  ["M9", 123.480, 17.000],
  ["M9", 123.480, 21.000],
  ["M9", 123.480, 25.000],
  ["M9", 123.480, 29.000],
  ["M9", 123.480, 33.000],
  ["M9", 118.080, 17.000],
  ["M9", 118.080, 21.000],
  ["M9", 118.080, 25.000],
  ["M9", 118.080, 29.000],
  ["M9", 118.080, 33.000],
  ["M9", 231.480, 17.000],
  ["M9", 231.480, 21.000],
  ["M9", 231.480, 25.000],
  ["M9", 231.480, 29.000],
  ["M9", 231.480, 33.000],
  ["M9", 226.080, 17.000],
  ["M9", 226.080, 21.000],
  ["M9", 226.080, 25.000],
  ["M9", 226.080, 29.000],
  ["M9", 226.080, 33.000],
  ["M9", 220.680, 17.000],
  ["M9", 220.680, 21.000],
  ["M9", 220.680, 25.000],
  ["M9", 220.680, 29.000],
  ["M9", 220.680, 33.000],
  ["M9", 80.280, 67.000],
  ["M9", 80.280, 71.000],
  ["M9", 80.280, 75.000],
  ["M9", 80.280, 79.000],
  ["M9", 80.280, 83.000],
  ["M9", 74.880, 67.000],
  ["M9", 74.880, 71.000],
  ["M9", 74.880, 75.000],
  ["M9", 74.880, 79.000],
  ["M9", 74.880, 83.000],
  ["M9", 69.480, 67.000],
  ["M9", 69.480, 71.000],
  ["M9", 69.480, 75.000],
  ["M9", 69.480, 79.000],
  ["M9", 69.480, 83.000],
  ["M9", 182.880, 67.000],
  ["M9", 182.880, 71.000],
  ["M9", 182.880, 75.000],
  ["M9", 182.880, 79.000],
  ["M9", 182.880, 83.000],
  ["M9", 177.480, 67.000],
  ["M9", 177.480, 71.000],
  ["M9", 177.480, 75.000],
  ["M9", 177.480, 79.000],
  ["M9", 177.480, 83.000],
  ["M9", 172.080, 67.000],
  ["M9", 172.080, 71.000],
  ["M9", 172.080, 75.000],
  ["M9", 172.080, 79.000],
  ["M9", 172.080, 83.000],
  ["M9", 280.080, 67.000],
  ["M9", 280.080, 71.000],
  ["M9", 280.080, 75.000],
  ["M9", 280.080, 79.000],
  ["M9", 280.080, 83.000],
  ["M9", 274.680, 67.000],
  ["M9", 274.680, 71.000],
  ["M9", 274.680, 75.000],
  ["M9", 274.680, 79.000],
  ["M9", 274.680, 83.000],
  ["M9", 269.280, 67.000],
  ["M9", 269.280, 71.000],
  ["M9", 269.280, 75.000],
  ["M9", 269.280, 79.000],
  ["M9", 269.280, 83.000],
  ["M9", 31.680, 117.000],
  ["M9", 31.680, 121.000],
  ["M9", 31.680, 125.000],
  ["M9", 31.680, 129.000],
  ["M9", 31.680, 133.000],
  ["M9", 26.280, 117.000],
  ["M9", 26.280, 121.000],
  ["M9", 26.280, 125.000],
  ["M9", 26.280, 129.000],
  ["M9", 26.280, 133.000],
  ["M9", 20.880, 117.000],
  ["M9", 20.880, 121.000],
  ["M9", 20.880, 125.000],
  ["M9", 20.880, 129.000],
  ["M9", 20.880, 133.000],
  ["M9", 128.880, 117.000],
  ["M9", 128.880, 121.000],
  ["M9", 128.880, 125.000],
  ["M9", 128.880, 129.000],
  ["M9", 128.880, 133.000],
  ["M9", 123.480, 117.000],
  ["M9", 123.480, 121.000],
  ["M9", 123.480, 125.000],
  ["M9", 123.480, 129.000],
  ["M9", 123.480, 133.000],
  ["M9", 118.080, 117.000],
  ["M9", 118.080, 121.000],
  ["M9", 118.080, 125.000],
  ["M9", 118.080, 129.000],
  ["M9", 118.080, 133.000],
  ["M9", 231.480, 117.000],
  ["M9", 231.480, 121.000],
  ["M9", 231.480, 125.000],
  ["M9", 231.480, 129.000],
  ["M9", 231.480, 133.000],
  ["M9", 226.080, 117.000],
  ["M9", 226.080, 121.000],
  ["M9", 226.080, 125.000],
  ["M9", 226.080, 129.000],
  ["M9", 226.080, 133.000],
  ["M9", 220.680, 117.000],
  ["M9", 220.680, 121.000],
  ["M9", 220.680, 125.000],
  ["M9", 220.680, 129.000],
  ["M9", 220.680, 133.000],
]
sources.VSS = [
  ["M9", 77.680, 17.000],
  ["M9", 77.680, 21.000],
  ["M9", 77.680, 25.000],
  ["M9", 77.680, 29.000],
  ["M9", 77.680, 33.000],
  ["M9", 72.280, 17.000],
  ["M9", 72.280, 21.000],
  ["M9", 72.280, 25.000],
  ["M9", 72.280, 29.000],
  ["M9", 72.280, 33.000],
  ["M9", 180.280, 17.000],
  ["M9", 180.280, 21.000],
  ["M9", 180.280, 25.000],
  ["M9", 180.280, 29.000],
  ["M9", 180.280, 33.000],
  ["M9", 174.880, 17.000],
  ["M9", 174.880, 21.000],
  ["M9", 174.880, 25.000],
  ["M9", 174.880, 29.000],
  ["M9", 174.880, 33.000],
  ["M9", 169.480, 17.000],
  ["M9", 169.480, 21.000],
  ["M9", 169.480, 25.000],
  ["M9", 169.480, 29.000],
  ["M9", 169.480, 33.000],
  ["M9", 282.880, 17.000],
  ["M9", 282.880, 21.000],
  ["M9", 282.880, 25.000],
  ["M9", 282.880, 29.000],
  ["M9", 282.880, 33.000],
  ["M9", 277.480, 17.000],
  ["M9", 277.480, 21.000],
  ["M9", 277.480, 25.000],
  ["M9", 277.480, 29.000],
  ["M9", 277.480, 33.000],
  ["M9", 272.080, 17.000],
  ["M9", 272.080, 21.000],
  ["M9", 272.080, 25.000],
  ["M9", 272.080, 29.000],
  ["M9", 272.080, 33.000],
  ["M9", 29.080, 67.000],
  ["M9", 29.080, 71.000],
  ["M9", 29.080, 75.000],
  ["M9", 29.080, 79.000],
  ["M9", 29.080, 83.000],
  ["M9", 23.680, 67.000],
  ["M9", 23.680, 71.000],
  ["M9", 23.680, 75.000],
  ["M9", 23.680, 79.000],
  ["M9", 23.680, 83.000],
  ["M9", 18.280, 67.000],
  ["M9", 18.280, 71.000],
  ["M9", 18.280, 75.000],
  ["M9", 18.280, 79.000],
  ["M9", 18.280, 83.000],
  ["M9", 131.680, 67.000],
  ["M9", 131.680, 71.000],
  ["M9", 131.680, 75.000],
  ["M9", 131.680, 79.000],
  ["M9", 131.680, 83.000],
  ["M9", 126.280, 67.000],
  ["M9", 126.280, 71.000],
  ["M9", 126.280, 75.000],
  ["M9", 126.280, 79.000],
  ["M9", 126.280, 83.000],
  ["M9", 120.880, 67.000],
  ["M9", 120.880, 71.000],
  ["M9", 120.880, 75.000],
  ["M9", 120.880, 79.000],
  ["M9", 120.880, 83.000],
  ["M9", 228.880, 67.000],
  ["M9", 228.880, 71.000],
  ["M9", 228.880, 75.000],
  ["M9", 228.880, 79.000],
  ["M9", 228.880, 83.000],
  ["M9", 223.480, 67.000],
  ["M9", 223.480, 71.000],
  ["M9", 223.480, 75.000],
  ["M9", 223.480, 79.000],
  ["M9", 223.480, 83.000],
  ["M9", 218.080, 67.000],
  ["M9", 218.080, 71.000],
  ["M9", 218.080, 75.000],
  ["M9", 218.080, 79.000],
  ["M9", 218.080, 83.000],
  ["M9", 77.680, 117.000],
  ["M9", 77.680, 121.000],
  ["M9", 77.680, 125.000],
  ["M9", 77.680, 129.000],
  ["M9", 77.680, 133.000],
  ["M9", 72.280, 117.000],
  ["M9", 72.280, 121.000],
  ["M9", 72.280, 125.000],
  ["M9", 72.280, 129.000],
  ["M9", 72.280, 133.000],
  ["M9", 180.280, 117.000],
  ["M9", 180.280, 121.000],
  ["M9", 180.280, 125.000],
  ["M9", 180.280, 129.000],
  ["M9", 180.280, 133.000],
  ["M9", 174.880, 117.000],
  ["M9", 174.880, 121.000],
  ["M9", 174.880, 125.000],
  ["M9", 174.880, 129.000],
  ["M9", 174.880, 133.000],
  ["M9", 169.480, 117.000],
  ["M9", 169.480, 121.000],
  ["M9", 169.480, 125.000],
  ["M9", 169.480, 129.000],
  ["M9", 169.480, 133.000],
  ["M9", 282.880, 117.000],
  ["M9", 282.880, 121.000],
  ["M9", 282.880, 125.000],
  ["M9", 282.880, 129.000],
  ["M9", 282.880, 133.000],
  ["M9", 277.480, 117.000],
  ["M9", 277.480, 121.000],
  ["M9", 277.480, 125.000],
  ["M9", 277.480, 129.000],
  ["M9", 277.480, 133.000],
  ["M9", 272.080, 117.000],
  ["M9", 272.080, 121.000],
  ["M9", 272.080, 125.000],
  ["M9", 272.080, 129.000],
  ["M9", 272.080, 133.000],
]
