# Feed points of the bump array, written by flow/top/power_grid.tcl as build/top/bumps.toml; copy it here
# again whenever the die changes (scripts/check_floorplan.py compares the two)
[power]
sources.VDD = [["M9", 26.123, 31.160], ["M9", 26.123, 34.160], ["M9", 26.123, 37.160], ["M9", 26.123, 40.160], ["M9", 26.123, 43.160], ["M9", 26.123, 131.160], ["M9", 26.123, 134.160], ["M9", 26.123, 137.160], ["M9", 26.123, 140.160], ["M9", 26.123, 143.160], ["M9", 26.123, 231.160], ["M9", 26.123, 234.160], ["M9", 26.123, 237.160], ["M9", 26.123, 240.160], ["M9", 26.123, 243.160], ["M9", 76.123, 81.160], ["M9", 76.123, 84.160], ["M9", 76.123, 87.160], ["M9", 76.123, 90.160], ["M9", 76.123, 93.160], ["M9", 76.123, 181.160], ["M9", 76.123, 184.160], ["M9", 76.123, 187.160], ["M9", 76.123, 190.160], ["M9", 76.123, 193.160], ["M9", 126.123, 31.160], ["M9", 126.123, 34.160], ["M9", 126.123, 37.160], ["M9", 126.123, 40.160], ["M9", 126.123, 43.160], ["M9", 126.123, 131.160], ["M9", 126.123, 134.160], ["M9", 126.123, 137.160], ["M9", 126.123, 140.160], ["M9", 126.123, 143.160], ["M9", 126.123, 231.160], ["M9", 126.123, 234.160], ["M9", 126.123, 237.160], ["M9", 126.123, 240.160], ["M9", 126.123, 243.160], ["M9", 176.123, 81.160], ["M9", 176.123, 84.160], ["M9", 176.123, 87.160], ["M9", 176.123, 90.160], ["M9", 176.123, 93.160], ["M9", 176.123, 181.160], ["M9", 176.123, 184.160], ["M9", 176.123, 187.160], ["M9", 176.123, 190.160], ["M9", 176.123, 193.160], ["M9", 226.123, 31.160], ["M9", 226.123, 34.160], ["M9", 226.123, 37.160], ["M9", 226.123, 40.160], ["M9", 226.123, 43.160], ["M9", 226.123, 131.160], ["M9", 226.123, 134.160], ["M9", 226.123, 137.160], ["M9", 226.123, 140.160], ["M9", 226.123, 143.160], ["M9", 226.123, 231.160], ["M9", 226.123, 234.160], ["M9", 226.123, 237.160], ["M9", 226.123, 240.160], ["M9", 226.123, 243.160], ["M9", 276.123, 81.160], ["M9", 276.123, 84.160], ["M9", 276.123, 87.160], ["M9", 276.123, 90.160], ["M9", 276.123, 93.160], ["M9", 276.123, 181.160], ["M9", 276.123, 184.160], ["M9", 276.123, 187.160], ["M9", 276.123, 190.160], ["M9", 276.123, 193.160], ["M9", 326.123, 31.160], ["M9", 326.123, 34.160], ["M9", 326.123, 37.160], ["M9", 326.123, 40.160], ["M9", 326.123, 43.160], ["M9", 326.123, 131.160], ["M9", 326.123, 134.160], ["M9", 326.123, 137.160], ["M9", 326.123, 140.160], ["M9", 326.123, 143.160], ["M9", 326.123, 231.160], ["M9", 326.123, 234.160], ["M9", 326.123, 237.160], ["M9", 326.123, 240.160], ["M9", 326.123, 243.160], ["M9", 376.123, 81.160], ["M9", 376.123, 84.160], ["M9", 376.123, 87.160], ["M9", 376.123, 90.160], ["M9", 376.123, 93.160], ["M9", 376.123, 181.160], ["M9", 376.123, 184.160], ["M9", 376.123, 187.160], ["M9", 376.123, 190.160], ["M9", 376.123, 193.160], ["M9", 426.123, 31.160], ["M9", 426.123, 34.160], ["M9", 426.123, 37.160], ["M9", 426.123, 40.160], ["M9", 426.123, 43.160], ["M9", 426.123, 131.160], ["M9", 426.123, 134.160], ["M9", 426.123, 137.160], ["M9", 426.123, 140.160], ["M9", 426.123, 143.160], ["M9", 426.123, 231.160], ["M9", 426.123, 234.160], ["M9", 426.123, 237.160], ["M9", 426.123, 240.160], ["M9", 426.123, 243.160]]
sources.VSS = [["M9", 30.123, 81.160], ["M9", 30.123, 84.160], ["M9", 30.123, 87.160], ["M9", 30.123, 90.160], ["M9", 30.123, 93.160], ["M9", 30.123, 181.160], ["M9", 30.123, 184.160], ["M9", 30.123, 187.160], ["M9", 30.123, 190.160], ["M9", 30.123, 193.160], ["M9", 80.123, 31.160], ["M9", 80.123, 34.160], ["M9", 80.123, 37.160], ["M9", 80.123, 40.160], ["M9", 80.123, 43.160], ["M9", 80.123, 131.160], ["M9", 80.123, 134.160], ["M9", 80.123, 137.160], ["M9", 80.123, 140.160], ["M9", 80.123, 143.160], ["M9", 80.123, 231.160], ["M9", 80.123, 234.160], ["M9", 80.123, 237.160], ["M9", 80.123, 240.160], ["M9", 80.123, 243.160], ["M9", 130.123, 81.160], ["M9", 130.123, 84.160], ["M9", 130.123, 87.160], ["M9", 130.123, 90.160], ["M9", 130.123, 93.160], ["M9", 130.123, 181.160], ["M9", 130.123, 184.160], ["M9", 130.123, 187.160], ["M9", 130.123, 190.160], ["M9", 130.123, 193.160], ["M9", 180.123, 31.160], ["M9", 180.123, 34.160], ["M9", 180.123, 37.160], ["M9", 180.123, 40.160], ["M9", 180.123, 43.160], ["M9", 180.123, 131.160], ["M9", 180.123, 134.160], ["M9", 180.123, 137.160], ["M9", 180.123, 140.160], ["M9", 180.123, 143.160], ["M9", 180.123, 231.160], ["M9", 180.123, 234.160], ["M9", 180.123, 237.160], ["M9", 180.123, 240.160], ["M9", 180.123, 243.160], ["M9", 230.123, 81.160], ["M9", 230.123, 84.160], ["M9", 230.123, 87.160], ["M9", 230.123, 90.160], ["M9", 230.123, 93.160], ["M9", 230.123, 181.160], ["M9", 230.123, 184.160], ["M9", 230.123, 187.160], ["M9", 230.123, 190.160], ["M9", 230.123, 193.160], ["M9", 280.123, 31.160], ["M9", 280.123, 34.160], ["M9", 280.123, 37.160], ["M9", 280.123, 40.160], ["M9", 280.123, 43.160], ["M9", 280.123, 131.160], ["M9", 280.123, 134.160], ["M9", 280.123, 137.160], ["M9", 280.123, 140.160], ["M9", 280.123, 143.160], ["M9", 280.123, 231.160], ["M9", 280.123, 234.160], ["M9", 280.123, 237.160], ["M9", 280.123, 240.160], ["M9", 280.123, 243.160], ["M9", 330.123, 81.160], ["M9", 330.123, 84.160], ["M9", 330.123, 87.160], ["M9", 330.123, 90.160], ["M9", 330.123, 93.160], ["M9", 330.123, 181.160], ["M9", 330.123, 184.160], ["M9", 330.123, 187.160], ["M9", 330.123, 190.160], ["M9", 330.123, 193.160], ["M9", 380.123, 31.160], ["M9", 380.123, 34.160], ["M9", 380.123, 37.160], ["M9", 380.123, 40.160], ["M9", 380.123, 43.160], ["M9", 380.123, 131.160], ["M9", 380.123, 134.160], ["M9", 380.123, 137.160], ["M9", 380.123, 140.160], ["M9", 380.123, 143.160], ["M9", 380.123, 231.160], ["M9", 380.123, 234.160], ["M9", 380.123, 237.160], ["M9", 380.123, 240.160], ["M9", 380.123, 243.160], ["M9", 430.123, 81.160], ["M9", 430.123, 84.160], ["M9", 430.123, 87.160], ["M9", 430.123, 90.160], ["M9", 430.123, 93.160], ["M9", 430.123, 181.160], ["M9", 430.123, 184.160], ["M9", 430.123, 187.160], ["M9", 430.123, 190.160], ["M9", 430.123, 193.160]]
