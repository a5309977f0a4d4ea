# written by scripts/power_sources.py from build/pnr/final.def: bump sites every 50 um,
# VDD and VSS alternating, each a 16 um pad fed on the M9 straps under it
# (12 VDD pads, 12 VSS pads)
[power]
sources.VDD = [["M9", 27.680, 17.000], ["M9", 27.680, 21.000], ["M9", 27.680, 25.000], ["M9", 27.680, 29.000], ["M9", 27.680, 33.000], ["M9", 21.280, 17.000], ["M9", 21.280, 21.000], ["M9", 21.280, 25.000], ["M9", 21.280, 29.000], ["M9", 21.280, 33.000], ["M9", 130.080, 17.000], ["M9", 130.080, 21.000], ["M9", 130.080, 25.000], ["M9", 130.080, 29.000], ["M9", 130.080, 33.000], ["M9", 123.680, 17.000], ["M9", 123.680, 21.000], ["M9", 123.680, 25.000], ["M9", 123.680, 29.000], ["M9", 123.680, 33.000], ["M9", 117.280, 17.000], ["M9", 117.280, 21.000], ["M9", 117.280, 25.000], ["M9", 117.280, 29.000], ["M9", 117.280, 33.000], ["M9", 232.480, 17.000], ["M9", 232.480, 21.000], ["M9", 232.480, 25.000], ["M9", 232.480, 29.000], ["M9", 232.480, 33.000], ["M9", 226.080, 17.000], ["M9", 226.080, 21.000], ["M9", 226.080, 25.000], ["M9", 226.080, 29.000], ["M9", 226.080, 33.000], ["M9", 219.680, 17.000], ["M9", 219.680, 21.000], ["M9", 219.680, 25.000], ["M9", 219.680, 29.000], ["M9", 219.680, 33.000], ["M9", 78.880, 67.000], ["M9", 78.880, 71.000], ["M9", 78.880, 75.000], ["M9", 78.880, 79.000], ["M9", 78.880, 83.000], ["M9", 72.480, 67.000], ["M9", 72.480, 71.000], ["M9", 72.480, 75.000], ["M9", 72.480, 79.000], ["M9", 72.480, 83.000], ["M9", 181.280, 67.000], ["M9", 181.280, 71.000], ["M9", 181.280, 75.000], ["M9", 181.280, 79.000], ["M9", 181.280, 83.000], ["M9", 174.880, 67.000], ["M9", 174.880, 71.000], ["M9", 174.880, 75.000], ["M9", 174.880, 79.000], ["M9", 174.880, 83.000], ["M9", 168.480, 67.000], ["M9", 168.480, 71.000], ["M9", 168.480, 75.000], ["M9", 168.480, 79.000], ["M9", 168.480, 83.000], ["M9", 277.280, 67.000], ["M9", 277.280, 71.000], ["M9", 277.280, 75.000], ["M9", 277.280, 79.000], ["M9", 277.280, 83.000], ["M9", 270.880, 67.000], ["M9", 270.880, 71.000], ["M9", 270.880, 75.000], ["M9", 270.880, 79.000], ["M9", 270.880, 83.000], ["M9", 27.680, 117.000], ["M9", 27.680, 121.000], ["M9", 27.680, 125.000], ["M9", 27.680, 129.000], ["M9", 27.680, 133.000], ["M9", 21.280, 117.000], ["M9", 21.280, 121.000], ["M9", 21.280, 125.000], ["M9", 21.280, 129.000], ["M9", 21.280, 133.000], ["M9", 130.080, 117.000], ["M9", 130.080, 121.000], ["M9", 130.080, 125.000], ["M9", 130.080, 129.000], ["M9", 130.080, 133.000], ["M9", 123.680, 117.000], ["M9", 123.680, 121.000], ["M9", 123.680, 125.000], ["M9", 123.680, 129.000], ["M9", 123.680, 133.000], ["M9", 117.280, 117.000], ["M9", 117.280, 121.000], ["M9", 117.280, 125.000], ["M9", 117.280, 129.000], ["M9", 117.280, 133.000], ["M9", 232.480, 117.000], ["M9", 232.480, 121.000], ["M9", 232.480, 125.000], ["M9", 232.480, 129.000], ["M9", 232.480, 133.000], ["M9", 226.080, 117.000], ["M9", 226.080, 121.000], ["M9", 226.080, 125.000], ["M9", 226.080, 129.000], ["M9", 226.080, 133.000], ["M9", 219.680, 117.000], ["M9", 219.680, 121.000], ["M9", 219.680, 125.000], ["M9", 219.680, 129.000], ["M9", 219.680, 133.000], ["M9", 78.880, 167.000], ["M9", 78.880, 171.000], ["M9", 78.880, 175.000], ["M9", 78.880, 179.000], ["M9", 78.880, 183.000], ["M9", 72.480, 167.000], ["M9", 72.480, 171.000], ["M9", 72.480, 175.000], ["M9", 72.480, 179.000], ["M9", 72.480, 183.000], ["M9", 181.280, 167.000], ["M9", 181.280, 171.000], ["M9", 181.280, 175.000], ["M9", 181.280, 179.000], ["M9", 181.280, 183.000], ["M9", 174.880, 167.000], ["M9", 174.880, 171.000], ["M9", 174.880, 175.000], ["M9", 174.880, 179.000], ["M9", 174.880, 183.000], ["M9", 168.480, 167.000], ["M9", 168.480, 171.000], ["M9", 168.480, 175.000], ["M9", 168.480, 179.000], ["M9", 168.480, 183.000], ["M9", 277.280, 167.000], ["M9", 277.280, 171.000], ["M9", 277.280, 175.000], ["M9", 277.280, 179.000], ["M9", 277.280, 183.000], ["M9", 270.880, 167.000], ["M9", 270.880, 171.000], ["M9", 270.880, 175.000], ["M9", 270.880, 179.000], ["M9", 270.880, 183.000]]
sources.VSS = [["M9", 82.080, 17.000], ["M9", 82.080, 21.000], ["M9", 82.080, 25.000], ["M9", 82.080, 29.000], ["M9", 82.080, 33.000], ["M9", 75.680, 17.000], ["M9", 75.680, 21.000], ["M9", 75.680, 25.000], ["M9", 75.680, 29.000], ["M9", 75.680, 33.000], ["M9", 69.280, 17.000], ["M9", 69.280, 21.000], ["M9", 69.280, 25.000], ["M9", 69.280, 29.000], ["M9", 69.280, 33.000], ["M9", 178.080, 17.000], ["M9", 178.080, 21.000], ["M9", 178.080, 25.000], ["M9", 178.080, 29.000], ["M9", 178.080, 33.000], ["M9", 171.680, 17.000], ["M9", 171.680, 21.000], ["M9", 171.680, 25.000], ["M9", 171.680, 29.000], ["M9", 171.680, 33.000], ["M9", 280.480, 17.000], ["M9", 280.480, 21.000], ["M9", 280.480, 25.000], ["M9", 280.480, 29.000], ["M9", 280.480, 33.000], ["M9", 274.080, 17.000], ["M9", 274.080, 21.000], ["M9", 274.080, 25.000], ["M9", 274.080, 29.000], ["M9", 274.080, 33.000], ["M9", 267.680, 17.000], ["M9", 267.680, 21.000], ["M9", 267.680, 25.000], ["M9", 267.680, 29.000], ["M9", 267.680, 33.000], ["M9", 30.880, 67.000], ["M9", 30.880, 71.000], ["M9", 30.880, 75.000], ["M9", 30.880, 79.000], ["M9", 30.880, 83.000], ["M9", 24.480, 67.000], ["M9", 24.480, 71.000], ["M9", 24.480, 75.000], ["M9", 24.480, 79.000], ["M9", 24.480, 83.000], ["M9", 18.080, 67.000], ["M9", 18.080, 71.000], ["M9", 18.080, 75.000], ["M9", 18.080, 79.000], ["M9", 18.080, 83.000], ["M9", 126.880, 67.000], ["M9", 126.880, 71.000], ["M9", 126.880, 75.000], ["M9", 126.880, 79.000], ["M9", 126.880, 83.000], ["M9", 120.480, 67.000], ["M9", 120.480, 71.000], ["M9", 120.480, 75.000], ["M9", 120.480, 79.000], ["M9", 120.480, 83.000], ["M9", 229.280, 67.000], ["M9", 229.280, 71.000], ["M9", 229.280, 75.000], ["M9", 229.280, 79.000], ["M9", 229.280, 83.000], ["M9", 222.880, 67.000], ["M9", 222.880, 71.000], ["M9", 222.880, 75.000], ["M9", 222.880, 79.000], ["M9", 222.880, 83.000], ["M9", 82.080, 117.000], ["M9", 82.080, 121.000], ["M9", 82.080, 125.000], ["M9", 82.080, 129.000], ["M9", 82.080, 133.000], ["M9", 75.680, 117.000], ["M9", 75.680, 121.000], ["M9", 75.680, 125.000], ["M9", 75.680, 129.000], ["M9", 75.680, 133.000], ["M9", 69.280, 117.000], ["M9", 69.280, 121.000], ["M9", 69.280, 125.000], ["M9", 69.280, 129.000], ["M9", 69.280, 133.000], ["M9", 178.080, 117.000], ["M9", 178.080, 121.000], ["M9", 178.080, 125.000], ["M9", 178.080, 129.000], ["M9", 178.080, 133.000], ["M9", 171.680, 117.000], ["M9", 171.680, 121.000], ["M9", 171.680, 125.000], ["M9", 171.680, 129.000], ["M9", 171.680, 133.000], ["M9", 280.480, 117.000], ["M9", 280.480, 121.000], ["M9", 280.480, 125.000], ["M9", 280.480, 129.000], ["M9", 280.480, 133.000], ["M9", 274.080, 117.000], ["M9", 274.080, 121.000], ["M9", 274.080, 125.000], ["M9", 274.080, 129.000], ["M9", 274.080, 133.000], ["M9", 267.680, 117.000], ["M9", 267.680, 121.000], ["M9", 267.680, 125.000], ["M9", 267.680, 129.000], ["M9", 267.680, 133.000], ["M9", 30.880, 167.000], ["M9", 30.880, 171.000], ["M9", 30.880, 175.000], ["M9", 30.880, 179.000], ["M9", 30.880, 183.000], ["M9", 24.480, 167.000], ["M9", 24.480, 171.000], ["M9", 24.480, 175.000], ["M9", 24.480, 179.000], ["M9", 24.480, 183.000], ["M9", 18.080, 167.000], ["M9", 18.080, 171.000], ["M9", 18.080, 175.000], ["M9", 18.080, 179.000], ["M9", 18.080, 183.000], ["M9", 126.880, 167.000], ["M9", 126.880, 171.000], ["M9", 126.880, 175.000], ["M9", 126.880, 179.000], ["M9", 126.880, 183.000], ["M9", 120.480, 167.000], ["M9", 120.480, 171.000], ["M9", 120.480, 175.000], ["M9", 120.480, 179.000], ["M9", 120.480, 183.000], ["M9", 229.280, 167.000], ["M9", 229.280, 171.000], ["M9", 229.280, 175.000], ["M9", 229.280, 179.000], ["M9", 229.280, 183.000], ["M9", 222.880, 167.000], ["M9", 222.880, 171.000], ["M9", 222.880, 175.000], ["M9", 222.880, 179.000], ["M9", 222.880, 183.000]]
