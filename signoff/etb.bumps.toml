# written by scripts/bump_sources.tcl from the floorplan's grid (make bumps)
# 9 VDD and 9 VSS bumps, each a 16.0 um pad on its net's M9 straps
[power]
sources.VDD = [
  ["M9", 31.780, 17.000],
  ["M9", 31.780, 21.000],
  ["M9", 31.780, 25.000],
  ["M9", 31.780, 29.000],
  ["M9", 31.780, 33.000],
  ["M9", 26.380, 17.000],
  ["M9", 26.380, 21.000],
  ["M9", 26.380, 25.000],
  ["M9", 26.380, 29.000],
  ["M9", 26.380, 33.000],
  ["M9", 20.980, 17.000],
  ["M9", 20.980, 21.000],
  ["M9", 20.980, 25.000],
  ["M9", 20.980, 29.000],
  ["M9", 20.980, 33.000],
  ["M9", 128.980, 17.000],
  ["M9", 128.980, 21.000],
  ["M9", 128.980, 25.000],
  ["M9", 128.980, 29.000],
  ["M9", 128.980, 33.000],
  ["M9", 123.580, 17.000],
  ["M9", 123.580, 21.000],
  ["M9", 123.580, 25.000],
  ["M9", 123.580, 29.000],
  ["M9", 123.580, 33.000],
  ["M9", 118.180, 17.000],
  ["M9", 118.180, 21.000],
  ["M9", 118.180, 25.000],
  ["M9", 118.180, 29.000],
  ["M9", 118.180, 33.000],
  ["M9", 231.580, 17.000],
  ["M9", 231.580, 21.000],
  ["M9", 231.580, 25.000],
  ["M9", 231.580, 29.000],
  ["M9", 231.580, 33.000],
  ["M9", 226.180, 17.000],
  ["M9", 226.180, 21.000],
  ["M9", 226.180, 25.000],
  ["M9", 226.180, 29.000],
  ["M9", 226.180, 33.000],
  ["M9", 220.780, 17.000],
  ["M9", 220.780, 21.000],
  ["M9", 220.780, 25.000],
  ["M9", 220.780, 29.000],
  ["M9", 220.780, 33.000],
  ["M9", 80.380, 67.000],
  ["M9", 80.380, 71.000],
  ["M9", 80.380, 75.000],
  ["M9", 80.380, 79.000],
  ["M9", 80.380, 83.000],
  ["M9", 74.980, 67.000],
  ["M9", 74.980, 71.000],
  ["M9", 74.980, 75.000],
  ["M9", 74.980, 79.000],
  ["M9", 74.980, 83.000],
  ["M9", 69.580, 67.000],
  ["M9", 69.580, 71.000],
  ["M9", 69.580, 75.000],
  ["M9", 69.580, 79.000],
  ["M9", 69.580, 83.000],
  ["M9", 182.980, 67.000],
  ["M9", 182.980, 71.000],
  ["M9", 182.980, 75.000],
  ["M9", 182.980, 79.000],
  ["M9", 182.980, 83.000],
  ["M9", 177.580, 67.000],
  ["M9", 177.580, 71.000],
  ["M9", 177.580, 75.000],
  ["M9", 177.580, 79.000],
  ["M9", 177.580, 83.000],
  ["M9", 172.180, 67.000],
  ["M9", 172.180, 71.000],
  ["M9", 172.180, 75.000],
  ["M9", 172.180, 79.000],
  ["M9", 172.180, 83.000],
  ["M9", 280.180, 67.000],
  ["M9", 280.180, 71.000],
  ["M9", 280.180, 75.000],
  ["M9", 280.180, 79.000],
  ["M9", 280.180, 83.000],
  ["M9", 274.780, 67.000],
  ["M9", 274.780, 71.000],
  ["M9", 274.780, 75.000],
  ["M9", 274.780, 79.000],
  ["M9", 274.780, 83.000],
  ["M9", 269.380, 67.000],
  ["M9", 269.380, 71.000],
  ["M9", 269.380, 75.000],
  ["M9", 269.380, 79.000],
  ["M9", 269.380, 83.000],
  ["M9", 31.780, 117.000],
  ["M9", 31.780, 121.000],
  ["M9", 31.780, 125.000],
  ["M9", 31.780, 129.000],
  ["M9", 31.780, 133.000],
  ["M9", 26.380, 117.000],
  ["M9", 26.380, 121.000],
  ["M9", 26.380, 125.000],
  ["M9", 26.380, 129.000],
  ["M9", 26.380, 133.000],
  ["M9", 20.980, 117.000],
  ["M9", 20.980, 121.000],
  ["M9", 20.980, 125.000],
  ["M9", 20.980, 129.000],
  ["M9", 20.980, 133.000],
  ["M9", 128.980, 117.000],
  ["M9", 128.980, 121.000],
  ["M9", 128.980, 125.000],
  ["M9", 128.980, 129.000],
  ["M9", 128.980, 133.000],
  ["M9", 123.580, 117.000],
  ["M9", 123.580, 121.000],
  ["M9", 123.580, 125.000],
  ["M9", 123.580, 129.000],
  ["M9", 123.580, 133.000],
  ["M9", 118.180, 117.000],
  ["M9", 118.180, 121.000],
  ["M9", 118.180, 125.000],
  ["M9", 118.180, 129.000],
  ["M9", 118.180, 133.000],
  ["M9", 231.580, 117.000],
  ["M9", 231.580, 121.000],
  ["M9", 231.580, 125.000],
  ["M9", 231.580, 129.000],
  ["M9", 231.580, 133.000],
  ["M9", 226.180, 117.000],
  ["M9", 226.180, 121.000],
  ["M9", 226.180, 125.000],
  ["M9", 226.180, 129.000],
  ["M9", 226.180, 133.000],
  ["M9", 220.780, 117.000],
  ["M9", 220.780, 121.000],
  ["M9", 220.780, 125.000],
  ["M9", 220.780, 129.000],
  ["M9", 220.780, 133.000],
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
