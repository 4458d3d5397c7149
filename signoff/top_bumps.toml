# Feed points of the bump array, written by flow/top/power_grid.tcl as build/top/bumps.toml; copy it here
# again whenever the die or the mesh changes (scripts/check_floorplan.py compares the two)
[power]
sources.VDD = [["M9", 30.647, 23.725], ["M9", 30.647, 25.325], ["M9", 30.647, 26.925], ["M9", 30.647, 28.525], ["M9", 30.647, 30.125], ["M9", 30.647, 31.725], ["M9", 30.647, 33.325], ["M9", 30.647, 34.925], ["M9", 30.647, 36.525], ["M9", 30.647, 38.125], ["M9", 36.647, 23.725], ["M9", 36.647, 25.325], ["M9", 36.647, 26.925], ["M9", 36.647, 28.525], ["M9", 36.647, 30.125], ["M9", 36.647, 31.725], ["M9", 36.647, 33.325], ["M9", 36.647, 34.925], ["M9", 36.647, 36.525], ["M9", 36.647, 38.125], ["M9", 30.647, 123.725], ["M9", 30.647, 125.325], ["M9", 30.647, 126.925], ["M9", 30.647, 128.525], ["M9", 30.647, 130.125], ["M9", 30.647, 131.725], ["M9", 30.647, 133.325], ["M9", 30.647, 134.925], ["M9", 30.647, 136.525], ["M9", 30.647, 138.125], ["M9", 36.647, 123.725], ["M9", 36.647, 125.325], ["M9", 36.647, 126.925], ["M9", 36.647, 128.525], ["M9", 36.647, 130.125], ["M9", 36.647, 131.725], ["M9", 36.647, 133.325], ["M9", 36.647, 134.925], ["M9", 36.647, 136.525], ["M9", 36.647, 138.125], ["M9", 30.647, 223.725], ["M9", 30.647, 225.325], ["M9", 30.647, 226.925], ["M9", 30.647, 228.525], ["M9", 30.647, 230.125], ["M9", 30.647, 231.725], ["M9", 30.647, 233.325], ["M9", 30.647, 234.925], ["M9", 30.647, 236.525], ["M9", 30.647, 238.125], ["M9", 36.647, 223.725], ["M9", 36.647, 225.325], ["M9", 36.647, 226.925], ["M9", 36.647, 228.525], ["M9", 36.647, 230.125], ["M9", 36.647, 231.725], ["M9", 36.647, 233.325], ["M9", 36.647, 234.925], ["M9", 36.647, 236.525], ["M9", 36.647, 238.125], ["M9", 78.647, 73.725], ["M9", 78.647, 75.325], ["M9", 78.647, 76.925], ["M9", 78.647, 78.525], ["M9", 78.647, 80.125], ["M9", 78.647, 81.725], ["M9", 78.647, 83.325], ["M9", 78.647, 84.925], ["M9", 78.647, 86.525], ["M9", 78.647, 88.125], ["M9", 84.647, 73.725], ["M9", 84.647, 75.325], ["M9", 84.647, 76.925], ["M9", 84.647, 78.525], ["M9", 84.647, 80.125], ["M9", 84.647, 81.725], ["M9", 84.647, 83.325], ["M9", 84.647, 84.925], ["M9", 84.647, 86.525], ["M9", 84.647, 88.125], ["M9", 78.647, 173.725], ["M9", 78.647, 175.325], ["M9", 78.647, 176.925], ["M9", 78.647, 178.525], ["M9", 78.647, 180.125], ["M9", 78.647, 181.725], ["M9", 78.647, 183.325], ["M9", 78.647, 184.925], ["M9", 78.647, 186.525], ["M9", 78.647, 188.125], ["M9", 84.647, 173.725], ["M9", 84.647, 175.325], ["M9", 84.647, 176.925], ["M9", 84.647, 178.525], ["M9", 84.647, 180.125], ["M9", 84.647, 181.725], ["M9", 84.647, 183.325], ["M9", 84.647, 184.925], ["M9", 84.647, 186.525], ["M9", 84.647, 188.125], ["M9", 78.647, 273.725], ["M9", 78.647, 275.325], ["M9", 78.647, 276.925], ["M9", 78.647, 278.525], ["M9", 78.647, 280.125], ["M9", 78.647, 281.725], ["M9", 78.647, 283.325], ["M9", 78.647, 284.925], ["M9", 78.647, 286.525], ["M9", 78.647, 288.125], ["M9", 84.647, 273.725], ["M9", 84.647, 275.325], ["M9", 84.647, 276.925], ["M9", 84.647, 278.525], ["M9", 84.647, 280.125], ["M9", 84.647, 281.725], ["M9", 84.647, 283.325], ["M9", 84.647, 284.925], ["M9", 84.647, 286.525], ["M9", 84.647, 288.125], ["M9", 126.647, 23.725], ["M9", 126.647, 25.325], ["M9", 126.647, 26.925], ["M9", 126.647, 28.525], ["M9", 126.647, 30.125], ["M9", 126.647, 31.725], ["M9", 126.647, 33.325], ["M9", 126.647, 34.925], ["M9", 126.647, 36.525], ["M9", 126.647, 38.125], ["M9", 132.647, 23.725], ["M9", 132.647, 25.325], ["M9", 132.647, 26.925], ["M9", 132.647, 28.525], ["M9", 132.647, 30.125], ["M9", 132.647, 31.725], ["M9", 132.647, 33.325], ["M9", 132.647, 34.925], ["M9", 132.647, 36.525], ["M9", 132.647, 38.125], ["M9", 138.647, 23.725], ["M9", 138.647, 25.325], ["M9", 138.647, 26.925], ["M9", 138.647, 28.525], ["M9", 138.647, 30.125], ["M9", 138.647, 31.725], ["M9", 138.647, 33.325], ["M9", 138.647, 34.925], ["M9", 138.647, 36.525], ["M9", 138.647, 38.125], ["M9", 126.647, 123.725], ["M9", 126.647, 125.325], ["M9", 126.647, 126.925], ["M9", 126.647, 128.525], ["M9", 126.647, 130.125], ["M9", 126.647, 131.725], ["M9", 126.647, 133.325], ["M9", 126.647, 134.925], ["M9", 126.647, 136.525], ["M9", 126.647, 138.125], ["M9", 132.647, 123.725], ["M9", 132.647, 125.325], ["M9", 132.647, 126.925], ["M9", 132.647, 128.525], ["M9", 132.647, 130.125], ["M9", 132.647, 131.725], ["M9", 132.647, 133.325], ["M9", 132.647, 134.925], ["M9", 132.647, 136.525], ["M9", 132.647, 138.125], ["M9", 138.647, 123.725], ["M9", 138.647, 125.325], ["M9", 138.647, 126.925], ["M9", 138.647, 128.525], ["M9", 138.647, 130.125], ["M9", 138.647, 131.725], ["M9", 138.647, 133.325], ["M9", 138.647, 134.925], ["M9", 138.647, 136.525], ["M9", 138.647, 138.125], ["M9", 126.647, 223.725], ["M9", 126.647, 225.325], ["M9", 126.647, 226.925], ["M9", 126.647, 228.525], ["M9", 126.647, 230.125], ["M9", 126.647, 231.725], ["M9", 126.647, 233.325], ["M9", 126.647, 234.925], ["M9", 126.647, 236.525], ["M9", 126.647, 238.125], ["M9", 132.647, 223.725], ["M9", 132.647, 225.325], ["M9", 132.647, 226.925], ["M9", 132.647, 228.525], ["M9", 132.647, 230.125], ["M9", 132.647, 231.725], ["M9", 132.647, 233.325], ["M9", 132.647, 234.925], ["M9", 132.647, 236.525], ["M9", 132.647, 238.125], ["M9", 138.647, 223.725], ["M9", 138.647, 225.325], ["M9", 138.647, 226.925], ["M9", 138.647, 228.525], ["M9", 138.647, 230.125], ["M9", 138.647, 231.725], ["M9", 138.647, 233.325], ["M9", 138.647, 234.925], ["M9", 138.647, 236.525], ["M9", 138.647, 238.125], ["M9", 180.647, 73.725], ["M9", 180.647, 75.325], ["M9", 180.647, 76.925], ["M9", 180.647, 78.525], ["M9", 180.647, 80.125], ["M9", 180.647, 81.725], ["M9", 180.647, 83.325], ["M9", 180.647, 84.925], ["M9", 180.647, 86.525], ["M9", 180.647, 88.125], ["M9", 186.647, 73.725], ["M9", 186.647, 75.325], ["M9", 186.647, 76.925], ["M9", 186.647, 78.525], ["M9", 186.647, 80.125], ["M9", 186.647, 81.725], ["M9", 186.647, 83.325], ["M9", 186.647, 84.925], ["M9", 186.647, 86.525], ["M9", 186.647, 88.125], ["M9", 180.647, 173.725], ["M9", 180.647, 175.325], ["M9", 180.647, 176.925], ["M9", 180.647, 178.525], ["M9", 180.647, 180.125], ["M9", 180.647, 181.725], ["M9", 180.647, 183.325], ["M9", 180.647, 184.925], ["M9", 180.647, 186.525], ["M9", 180.647, 188.125], ["M9", 186.647, 173.725], ["M9", 186.647, 175.325], ["M9", 186.647, 176.925], ["M9", 186.647, 178.525], ["M9", 186.647, 180.125], ["M9", 186.647, 181.725], ["M9", 186.647, 183.325], ["M9", 186.647, 184.925], ["M9", 186.647, 186.525], ["M9", 186.647, 188.125], ["M9", 180.647, 273.725], ["M9", 180.647, 275.325], ["M9", 180.647, 276.925], ["M9", 180.647, 278.525], ["M9", 180.647, 280.125], ["M9", 180.647, 281.725], ["M9", 180.647, 283.325], ["M9", 180.647, 284.925], ["M9", 180.647, 286.525], ["M9", 180.647, 288.125], ["M9", 186.647, 273.725], ["M9", 186.647, 275.325], ["M9", 186.647, 276.925], ["M9", 186.647, 278.525], ["M9", 186.647, 280.125], ["M9", 186.647, 281.725], ["M9", 186.647, 283.325], ["M9", 186.647, 284.925], ["M9", 186.647, 286.525], ["M9", 186.647, 288.125], ["M9", 228.647, 23.725], ["M9", 228.647, 25.325], ["M9", 228.647, 26.925], ["M9", 228.647, 28.525], ["M9", 228.647, 30.125], ["M9", 228.647, 31.725], ["M9", 228.647, 33.325], ["M9", 228.647, 34.925], ["M9", 228.647, 36.525], ["M9", 228.647, 38.125], ["M9", 234.647, 23.725], ["M9", 234.647, 25.325], ["M9", 234.647, 26.925], ["M9", 234.647, 28.525], ["M9", 234.647, 30.125], ["M9", 234.647, 31.725], ["M9", 234.647, 33.325], ["M9", 234.647, 34.925], ["M9", 234.647, 36.525], ["M9", 234.647, 38.125], ["M9", 228.647, 123.725], ["M9", 228.647, 125.325], ["M9", 228.647, 126.925], ["M9", 228.647, 128.525], ["M9", 228.647, 130.125], ["M9", 228.647, 131.725], ["M9", 228.647, 133.325], ["M9", 228.647, 134.925], ["M9", 228.647, 136.525], ["M9", 228.647, 138.125], ["M9", 234.647, 123.725], ["M9", 234.647, 125.325], ["M9", 234.647, 126.925], ["M9", 234.647, 128.525], ["M9", 234.647, 130.125], ["M9", 234.647, 131.725], ["M9", 234.647, 133.325], ["M9", 234.647, 134.925], ["M9", 234.647, 136.525], ["M9", 234.647, 138.125], ["M9", 228.647, 223.725], ["M9", 228.647, 225.325], ["M9", 228.647, 226.925], ["M9", 228.647, 228.525], ["M9", 228.647, 230.125], ["M9", 228.647, 231.725], ["M9", 228.647, 233.325], ["M9", 228.647, 234.925], ["M9", 228.647, 236.525], ["M9", 228.647, 238.125], ["M9", 234.647, 223.725], ["M9", 234.647, 225.325], ["M9", 234.647, 226.925], ["M9", 234.647, 228.525], ["M9", 234.647, 230.125], ["M9", 234.647, 231.725], ["M9", 234.647, 233.325], ["M9", 234.647, 234.925], ["M9", 234.647, 236.525], ["M9", 234.647, 238.125], ["M9", 276.647, 73.725], ["M9", 276.647, 75.325], ["M9", 276.647, 76.925], ["M9", 276.647, 78.525], ["M9", 276.647, 80.125], ["M9", 276.647, 81.725], ["M9", 276.647, 83.325], ["M9", 276.647, 84.925], ["M9", 276.647, 86.525], ["M9", 276.647, 88.125], ["M9", 282.647, 73.725], ["M9", 282.647, 75.325], ["M9", 282.647, 76.925], ["M9", 282.647, 78.525], ["M9", 282.647, 80.125], ["M9", 282.647, 81.725], ["M9", 282.647, 83.325], ["M9", 282.647, 84.925], ["M9", 282.647, 86.525], ["M9", 282.647, 88.125], ["M9", 288.647, 73.725], ["M9", 288.647, 75.325], ["M9", 288.647, 76.925], ["M9", 288.647, 78.525], ["M9", 288.647, 80.125], ["M9", 288.647, 81.725], ["M9", 288.647, 83.325], ["M9", 288.647, 84.925], ["M9", 288.647, 86.525], ["M9", 288.647, 88.125], ["M9", 276.647, 173.725], ["M9", 276.647, 175.325], ["M9", 276.647, 176.925], ["M9", 276.647, 178.525], ["M9", 276.647, 180.125], ["M9", 276.647, 181.725], ["M9", 276.647, 183.325], ["M9", 276.647, 184.925], ["M9", 276.647, 186.525], ["M9", 276.647, 188.125], ["M9", 282.647, 173.725], ["M9", 282.647, 175.325], ["M9", 282.647, 176.925], ["M9", 282.647, 178.525], ["M9", 282.647, 180.125], ["M9", 282.647, 181.725], ["M9", 282.647, 183.325], ["M9", 282.647, 184.925], ["M9", 282.647, 186.525], ["M9", 282.647, 188.125], ["M9", 288.647, 173.725], ["M9", 288.647, 175.325], ["M9", 288.647, 176.925], ["M9", 288.647, 178.525], ["M9", 288.647, 180.125], ["M9", 288.647, 181.725], ["M9", 288.647, 183.325], ["M9", 288.647, 184.925], ["M9", 288.647, 186.525], ["M9", 288.647, 188.125], ["M9", 276.647, 273.725], ["M9", 276.647, 275.325], ["M9", 276.647, 276.925], ["M9", 276.647, 278.525], ["M9", 276.647, 280.125], ["M9", 276.647, 281.725], ["M9", 276.647, 283.325], ["M9", 276.647, 284.925], ["M9", 276.647, 286.525], ["M9", 276.647, 288.125], ["M9", 282.647, 273.725], ["M9", 282.647, 275.325], ["M9", 282.647, 276.925], ["M9", 282.647, 278.525], ["M9", 282.647, 280.125], ["M9", 282.647, 281.725], ["M9", 282.647, 283.325], ["M9", 282.647, 284.925], ["M9", 282.647, 286.525], ["M9", 282.647, 288.125], ["M9", 288.647, 273.725], ["M9", 288.647, 275.325], ["M9", 288.647, 276.925], ["M9", 288.647, 278.525], ["M9", 288.647, 280.125], ["M9", 288.647, 281.725], ["M9", 288.647, 283.325], ["M9", 288.647, 284.925], ["M9", 288.647, 286.525], ["M9", 288.647, 288.125], ["M9", 330.647, 23.725], ["M9", 330.647, 25.325], ["M9", 330.647, 26.925], ["M9", 330.647, 28.525], ["M9", 330.647, 30.125], ["M9", 330.647, 31.725], ["M9", 330.647, 33.325], ["M9", 330.647, 34.925], ["M9", 330.647, 36.525], ["M9", 330.647, 38.125], ["M9", 336.647, 23.725], ["M9", 336.647, 25.325], ["M9", 336.647, 26.925], ["M9", 336.647, 28.525], ["M9", 336.647, 30.125], ["M9", 336.647, 31.725], ["M9", 336.647, 33.325], ["M9", 336.647, 34.925], ["M9", 336.647, 36.525], ["M9", 336.647, 38.125], ["M9", 330.647, 123.725], ["M9", 330.647, 125.325], ["M9", 330.647, 126.925], ["M9", 330.647, 128.525], ["M9", 330.647, 130.125], ["M9", 330.647, 131.725], ["M9", 330.647, 133.325], ["M9", 330.647, 134.925], ["M9", 330.647, 136.525], ["M9", 330.647, 138.125], ["M9", 336.647, 123.725], ["M9", 336.647, 125.325], ["M9", 336.647, 126.925], ["M9", 336.647, 128.525], ["M9", 336.647, 130.125], ["M9", 336.647, 131.725], ["M9", 336.647, 133.325], ["M9", 336.647, 134.925], ["M9", 336.647, 136.525], ["M9", 336.647, 138.125], ["M9", 330.647, 223.725], ["M9", 330.647, 225.325], ["M9", 330.647, 226.925], ["M9", 330.647, 228.525], ["M9", 330.647, 230.125], ["M9", 330.647, 231.725], ["M9", 330.647, 233.325], ["M9", 330.647, 234.925], ["M9", 330.647, 236.525], ["M9", 330.647, 238.125], ["M9", 336.647, 223.725], ["M9", 336.647, 225.325], ["M9", 336.647, 226.925], ["M9", 336.647, 228.525], ["M9", 336.647, 230.125], ["M9", 336.647, 231.725], ["M9", 336.647, 233.325], ["M9", 336.647, 234.925], ["M9", 336.647, 236.525], ["M9", 336.647, 238.125], ["M9", 378.647, 73.725], ["M9", 378.647, 75.325], ["M9", 378.647, 76.925], ["M9", 378.647, 78.525], ["M9", 378.647, 80.125], ["M9", 378.647, 81.725], ["M9", 378.647, 83.325], ["M9", 378.647, 84.925], ["M9", 378.647, 86.525], ["M9", 378.647, 88.125], ["M9", 384.647, 73.725], ["M9", 384.647, 75.325], ["M9", 384.647, 76.925], ["M9", 384.647, 78.525], ["M9", 384.647, 80.125], ["M9", 384.647, 81.725], ["M9", 384.647, 83.325], ["M9", 384.647, 84.925], ["M9", 384.647, 86.525], ["M9", 384.647, 88.125], ["M9", 378.647, 173.725], ["M9", 378.647, 175.325], ["M9", 378.647, 176.925], ["M9", 378.647, 178.525], ["M9", 378.647, 180.125], ["M9", 378.647, 181.725], ["M9", 378.647, 183.325], ["M9", 378.647, 184.925], ["M9", 378.647, 186.525], ["M9", 378.647, 188.125], ["M9", 384.647, 173.725], ["M9", 384.647, 175.325], ["M9", 384.647, 176.925], ["M9", 384.647, 178.525], ["M9", 384.647, 180.125], ["M9", 384.647, 181.725], ["M9", 384.647, 183.325], ["M9", 384.647, 184.925], ["M9", 384.647, 186.525], ["M9", 384.647, 188.125], ["M9", 378.647, 273.725], ["M9", 378.647, 275.325], ["M9", 378.647, 276.925], ["M9", 378.647, 278.525], ["M9", 378.647, 280.125], ["M9", 378.647, 281.725], ["M9", 378.647, 283.325], ["M9", 378.647, 284.925], ["M9", 378.647, 286.525], ["M9", 378.647, 288.125], ["M9", 384.647, 273.725], ["M9", 384.647, 275.325], ["M9", 384.647, 276.925], ["M9", 384.647, 278.525], ["M9", 384.647, 280.125], ["M9", 384.647, 281.725], ["M9", 384.647, 283.325], ["M9", 384.647, 284.925], ["M9", 384.647, 286.525], ["M9", 384.647, 288.125], ["M9", 426.647, 23.725], ["M9", 426.647, 25.325], ["M9", 426.647, 26.925], ["M9", 426.647, 28.525], ["M9", 426.647, 30.125], ["M9", 426.647, 31.725], ["M9", 426.647, 33.325], ["M9", 426.647, 34.925], ["M9", 426.647, 36.525], ["M9", 426.647, 38.125], ["M9", 432.647, 23.725], ["M9", 432.647, 25.325], ["M9", 432.647, 26.925], ["M9", 432.647, 28.525], ["M9", 432.647, 30.125], ["M9", 432.647, 31.725], ["M9", 432.647, 33.325], ["M9", 432.647, 34.925], ["M9", 432.647, 36.525], ["M9", 432.647, 38.125], ["M9", 438.647, 23.725], ["M9", 438.647, 25.325], ["M9", 438.647, 26.925], ["M9", 438.647, 28.525], ["M9", 438.647, 30.125], ["M9", 438.647, 31.725], ["M9", 438.647, 33.325], ["M9", 438.647, 34.925], ["M9", 438.647, 36.525], ["M9", 438.647, 38.125], ["M9", 426.647, 123.725], ["M9", 426.647, 125.325], ["M9", 426.647, 126.925], ["M9", 426.647, 128.525], ["M9", 426.647, 130.125], ["M9", 426.647, 131.725], ["M9", 426.647, 133.325], ["M9", 426.647, 134.925], ["M9", 426.647, 136.525], ["M9", 426.647, 138.125], ["M9", 432.647, 123.725], ["M9", 432.647, 125.325], ["M9", 432.647, 126.925], ["M9", 432.647, 128.525], ["M9", 432.647, 130.125], ["M9", 432.647, 131.725], ["M9", 432.647, 133.325], ["M9", 432.647, 134.925], ["M9", 432.647, 136.525], ["M9", 432.647, 138.125], ["M9", 438.647, 123.725], ["M9", 438.647, 125.325], ["M9", 438.647, 126.925], ["M9", 438.647, 128.525], ["M9", 438.647, 130.125], ["M9", 438.647, 131.725], ["M9", 438.647, 133.325], ["M9", 438.647, 134.925], ["M9", 438.647, 136.525], ["M9", 438.647, 138.125], ["M9", 426.647, 223.725], ["M9", 426.647, 225.325], ["M9", 426.647, 226.925], ["M9", 426.647, 228.525], ["M9", 426.647, 230.125], ["M9", 426.647, 231.725], ["M9", 426.647, 233.325], ["M9", 426.647, 234.925], ["M9", 426.647, 236.525], ["M9", 426.647, 238.125], ["M9", 432.647, 223.725], ["M9", 432.647, 225.325], ["M9", 432.647, 226.925], ["M9", 432.647, 228.525], ["M9", 432.647, 230.125], ["M9", 432.647, 231.725], ["M9", 432.647, 233.325], ["M9", 432.647, 234.925], ["M9", 432.647, 236.525], ["M9", 432.647, 238.125], ["M9", 438.647, 223.725], ["M9", 438.647, 225.325], ["M9", 438.647, 226.925], ["M9", 438.647, 228.525], ["M9", 438.647, 230.125], ["M9", 438.647, 231.725], ["M9", 438.647, 233.325], ["M9", 438.647, 234.925], ["M9", 438.647, 236.525], ["M9", 438.647, 238.125], ["M9", 480.647, 73.725], ["M9", 480.647, 75.325], ["M9", 480.647, 76.925], ["M9", 480.647, 78.525], ["M9", 480.647, 80.125], ["M9", 480.647, 81.725], ["M9", 480.647, 83.325], ["M9", 480.647, 84.925], ["M9", 480.647, 86.525], ["M9", 480.647, 88.125], ["M9", 486.647, 73.725], ["M9", 486.647, 75.325], ["M9", 486.647, 76.925], ["M9", 486.647, 78.525], ["M9", 486.647, 80.125], ["M9", 486.647, 81.725], ["M9", 486.647, 83.325], ["M9", 486.647, 84.925], ["M9", 486.647, 86.525], ["M9", 486.647, 88.125], ["M9", 480.647, 173.725], ["M9", 480.647, 175.325], ["M9", 480.647, 176.925], ["M9", 480.647, 178.525], ["M9", 480.647, 180.125], ["M9", 480.647, 181.725], ["M9", 480.647, 183.325], ["M9", 480.647, 184.925], ["M9", 480.647, 186.525], ["M9", 480.647, 188.125], ["M9", 486.647, 173.725], ["M9", 486.647, 175.325], ["M9", 486.647, 176.925], ["M9", 486.647, 178.525], ["M9", 486.647, 180.125], ["M9", 486.647, 181.725], ["M9", 486.647, 183.325], ["M9", 486.647, 184.925], ["M9", 486.647, 186.525], ["M9", 486.647, 188.125], ["M9", 480.647, 273.725], ["M9", 480.647, 275.325], ["M9", 480.647, 276.925], ["M9", 480.647, 278.525], ["M9", 480.647, 280.125], ["M9", 480.647, 281.725], ["M9", 480.647, 283.325], ["M9", 480.647, 284.925], ["M9", 480.647, 286.525], ["M9", 480.647, 288.125], ["M9", 486.647, 273.725], ["M9", 486.647, 275.325], ["M9", 486.647, 276.925], ["M9", 486.647, 278.525], ["M9", 486.647, 280.125], ["M9", 486.647, 281.725], ["M9", 486.647, 283.325], ["M9", 486.647, 284.925], ["M9", 486.647, 286.525], ["M9", 486.647, 288.125]]
sources.VSS = [["M9", 27.647, 73.725], ["M9", 27.647, 75.325], ["M9", 27.647, 76.925], ["M9", 27.647, 78.525], ["M9", 27.647, 80.125], ["M9", 27.647, 81.725], ["M9", 27.647, 83.325], ["M9", 27.647, 84.925], ["M9", 27.647, 86.525], ["M9", 27.647, 88.125], ["M9", 33.647, 73.725], ["M9", 33.647, 75.325], ["M9", 33.647, 76.925], ["M9", 33.647, 78.525], ["M9", 33.647, 80.125], ["M9", 33.647, 81.725], ["M9", 33.647, 83.325], ["M9", 33.647, 84.925], ["M9", 33.647, 86.525], ["M9", 33.647, 88.125], ["M9", 39.647, 73.725], ["M9", 39.647, 75.325], ["M9", 39.647, 76.925], ["M9", 39.647, 78.525], ["M9", 39.647, 80.125], ["M9", 39.647, 81.725], ["M9", 39.647, 83.325], ["M9", 39.647, 84.925], ["M9", 39.647, 86.525], ["M9", 39.647, 88.125], ["M9", 27.647, 173.725], ["M9", 27.647, 175.325], ["M9", 27.647, 176.925], ["M9", 27.647, 178.525], ["M9", 27.647, 180.125], ["M9", 27.647, 181.725], ["M9", 27.647, 183.325], ["M9", 27.647, 184.925], ["M9", 27.647, 186.525], ["M9", 27.647, 188.125], ["M9", 33.647, 173.725], ["M9", 33.647, 175.325], ["M9", 33.647, 176.925], ["M9", 33.647, 178.525], ["M9", 33.647, 180.125], ["M9", 33.647, 181.725], ["M9", 33.647, 183.325], ["M9", 33.647, 184.925], ["M9", 33.647, 186.525], ["M9", 33.647, 188.125], ["M9", 39.647, 173.725], ["M9", 39.647, 175.325], ["M9", 39.647, 176.925], ["M9", 39.647, 178.525], ["M9", 39.647, 180.125], ["M9", 39.647, 181.725], ["M9", 39.647, 183.325], ["M9", 39.647, 184.925], ["M9", 39.647, 186.525], ["M9", 39.647, 188.125], ["M9", 27.647, 273.725], ["M9", 27.647, 275.325], ["M9", 27.647, 276.925], ["M9", 27.647, 278.525], ["M9", 27.647, 280.125], ["M9", 27.647, 281.725], ["M9", 27.647, 283.325], ["M9", 27.647, 284.925], ["M9", 27.647, 286.525], ["M9", 27.647, 288.125], ["M9", 33.647, 273.725], ["M9", 33.647, 275.325], ["M9", 33.647, 276.925], ["M9", 33.647, 278.525], ["M9", 33.647, 280.125], ["M9", 33.647, 281.725], ["M9", 33.647, 283.325], ["M9", 33.647, 284.925], ["M9", 33.647, 286.525], ["M9", 33.647, 288.125], ["M9", 39.647, 273.725], ["M9", 39.647, 275.325], ["M9", 39.647, 276.925], ["M9", 39.647, 278.525], ["M9", 39.647, 280.125], ["M9", 39.647, 281.725], ["M9", 39.647, 283.325], ["M9", 39.647, 284.925], ["M9", 39.647, 286.525], ["M9", 39.647, 288.125], ["M9", 81.647, 23.725], ["M9", 81.647, 25.325], ["M9", 81.647, 26.925], ["M9", 81.647, 28.525], ["M9", 81.647, 30.125], ["M9", 81.647, 31.725], ["M9", 81.647, 33.325], ["M9", 81.647, 34.925], ["M9", 81.647, 36.525], ["M9", 81.647, 38.125], ["M9", 87.647, 23.725], ["M9", 87.647, 25.325], ["M9", 87.647, 26.925], ["M9", 87.647, 28.525], ["M9", 87.647, 30.125], ["M9", 87.647, 31.725], ["M9", 87.647, 33.325], ["M9", 87.647, 34.925], ["M9", 87.647, 36.525], ["M9", 87.647, 38.125], ["M9", 81.647, 123.725], ["M9", 81.647, 125.325], ["M9", 81.647, 126.925], ["M9", 81.647, 128.525], ["M9", 81.647, 130.125], ["M9", 81.647, 131.725], ["M9", 81.647, 133.325], ["M9", 81.647, 134.925], ["M9", 81.647, 136.525], ["M9", 81.647, 138.125], ["M9", 87.647, 123.725], ["M9", 87.647, 125.325], ["M9", 87.647, 126.925], ["M9", 87.647, 128.525], ["M9", 87.647, 130.125], ["M9", 87.647, 131.725], ["M9", 87.647, 133.325], ["M9", 87.647, 134.925], ["M9", 87.647, 136.525], ["M9", 87.647, 138.125], ["M9", 81.647, 223.725], ["M9", 81.647, 225.325], ["M9", 81.647, 226.925], ["M9", 81.647, 228.525], ["M9", 81.647, 230.125], ["M9", 81.647, 231.725], ["M9", 81.647, 233.325], ["M9", 81.647, 234.925], ["M9", 81.647, 236.525], ["M9", 81.647, 238.125], ["M9", 87.647, 223.725], ["M9", 87.647, 225.325], ["M9", 87.647, 226.925], ["M9", 87.647, 228.525], ["M9", 87.647, 230.125], ["M9", 87.647, 231.725], ["M9", 87.647, 233.325], ["M9", 87.647, 234.925], ["M9", 87.647, 236.525], ["M9", 87.647, 238.125], ["M9", 129.647, 73.725], ["M9", 129.647, 75.325], ["M9", 129.647, 76.925], ["M9", 129.647, 78.525], ["M9", 129.647, 80.125], ["M9", 129.647, 81.725], ["M9", 129.647, 83.325], ["M9", 129.647, 84.925], ["M9", 129.647, 86.525], ["M9", 129.647, 88.125], ["M9", 135.647, 73.725], ["M9", 135.647, 75.325], ["M9", 135.647, 76.925], ["M9", 135.647, 78.525], ["M9", 135.647, 80.125], ["M9", 135.647, 81.725], ["M9", 135.647, 83.325], ["M9", 135.647, 84.925], ["M9", 135.647, 86.525], ["M9", 135.647, 88.125], ["M9", 129.647, 173.725], ["M9", 129.647, 175.325], ["M9", 129.647, 176.925], ["M9", 129.647, 178.525], ["M9", 129.647, 180.125], ["M9", 129.647, 181.725], ["M9", 129.647, 183.325], ["M9", 129.647, 184.925], ["M9", 129.647, 186.525], ["M9", 129.647, 188.125], ["M9", 135.647, 173.725], ["M9", 135.647, 175.325], ["M9", 135.647, 176.925], ["M9", 135.647, 178.525], ["M9", 135.647, 180.125], ["M9", 135.647, 181.725], ["M9", 135.647, 183.325], ["M9", 135.647, 184.925], ["M9", 135.647, 186.525], ["M9", 135.647, 188.125], ["M9", 129.647, 273.725], ["M9", 129.647, 275.325], ["M9", 129.647, 276.925], ["M9", 129.647, 278.525], ["M9", 129.647, 280.125], ["M9", 129.647, 281.725], ["M9", 129.647, 283.325], ["M9", 129.647, 284.925], ["M9", 129.647, 286.525], ["M9", 129.647, 288.125], ["M9", 135.647, 273.725], ["M9", 135.647, 275.325], ["M9", 135.647, 276.925], ["M9", 135.647, 278.525], ["M9", 135.647, 280.125], ["M9", 135.647, 281.725], ["M9", 135.647, 283.325], ["M9", 135.647, 284.925], ["M9", 135.647, 286.525], ["M9", 135.647, 288.125], ["M9", 177.647, 23.725], ["M9", 177.647, 25.325], ["M9", 177.647, 26.925], ["M9", 177.647, 28.525], ["M9", 177.647, 30.125], ["M9", 177.647, 31.725], ["M9", 177.647, 33.325], ["M9", 177.647, 34.925], ["M9", 177.647, 36.525], ["M9", 177.647, 38.125], ["M9", 183.647, 23.725], ["M9", 183.647, 25.325], ["M9", 183.647, 26.925], ["M9", 183.647, 28.525], ["M9", 183.647, 30.125], ["M9", 183.647, 31.725], ["M9", 183.647, 33.325], ["M9", 183.647, 34.925], ["M9", 183.647, 36.525], ["M9", 183.647, 38.125], ["M9", 189.647, 23.725], ["M9", 189.647, 25.325], ["M9", 189.647, 26.925], ["M9", 189.647, 28.525], ["M9", 189.647, 30.125], ["M9", 189.647, 31.725], ["M9", 189.647, 33.325], ["M9", 189.647, 34.925], ["M9", 189.647, 36.525], ["M9", 189.647, 38.125], ["M9", 177.647, 123.725], ["M9", 177.647, 125.325], ["M9", 177.647, 126.925], ["M9", 177.647, 128.525], ["M9", 177.647, 130.125], ["M9", 177.647, 131.725], ["M9", 177.647, 133.325], ["M9", 177.647, 134.925], ["M9", 177.647, 136.525], ["M9", 177.647, 138.125], ["M9", 183.647, 123.725], ["M9", 183.647, 125.325], ["M9", 183.647, 126.925], ["M9", 183.647, 128.525], ["M9", 183.647, 130.125], ["M9", 183.647, 131.725], ["M9", 183.647, 133.325], ["M9", 183.647, 134.925], ["M9", 183.647, 136.525], ["M9", 183.647, 138.125], ["M9", 189.647, 123.725], ["M9", 189.647, 125.325], ["M9", 189.647, 126.925], ["M9", 189.647, 128.525], ["M9", 189.647, 130.125], ["M9", 189.647, 131.725], ["M9", 189.647, 133.325], ["M9", 189.647, 134.925], ["M9", 189.647, 136.525], ["M9", 189.647, 138.125], ["M9", 177.647, 223.725], ["M9", 177.647, 225.325], ["M9", 177.647, 226.925], ["M9", 177.647, 228.525], ["M9", 177.647, 230.125], ["M9", 177.647, 231.725], ["M9", 177.647, 233.325], ["M9", 177.647, 234.925], ["M9", 177.647, 236.525], ["M9", 177.647, 238.125], ["M9", 183.647, 223.725], ["M9", 183.647, 225.325], ["M9", 183.647, 226.925], ["M9", 183.647, 228.525], ["M9", 183.647, 230.125], ["M9", 183.647, 231.725], ["M9", 183.647, 233.325], ["M9", 183.647, 234.925], ["M9", 183.647, 236.525], ["M9", 183.647, 238.125], ["M9", 189.647, 223.725], ["M9", 189.647, 225.325], ["M9", 189.647, 226.925], ["M9", 189.647, 228.525], ["M9", 189.647, 230.125], ["M9", 189.647, 231.725], ["M9", 189.647, 233.325], ["M9", 189.647, 234.925], ["M9", 189.647, 236.525], ["M9", 189.647, 238.125], ["M9", 231.647, 73.725], ["M9", 231.647, 75.325], ["M9", 231.647, 76.925], ["M9", 231.647, 78.525], ["M9", 231.647, 80.125], ["M9", 231.647, 81.725], ["M9", 231.647, 83.325], ["M9", 231.647, 84.925], ["M9", 231.647, 86.525], ["M9", 231.647, 88.125], ["M9", 237.647, 73.725], ["M9", 237.647, 75.325], ["M9", 237.647, 76.925], ["M9", 237.647, 78.525], ["M9", 237.647, 80.125], ["M9", 237.647, 81.725], ["M9", 237.647, 83.325], ["M9", 237.647, 84.925], ["M9", 237.647, 86.525], ["M9", 237.647, 88.125], ["M9", 231.647, 173.725], ["M9", 231.647, 175.325], ["M9", 231.647, 176.925], ["M9", 231.647, 178.525], ["M9", 231.647, 180.125], ["M9", 231.647, 181.725], ["M9", 231.647, 183.325], ["M9", 231.647, 184.925], ["M9", 231.647, 186.525], ["M9", 231.647, 188.125], ["M9", 237.647, 173.725], ["M9", 237.647, 175.325], ["M9", 237.647, 176.925], ["M9", 237.647, 178.525], ["M9", 237.647, 180.125], ["M9", 237.647, 181.725], ["M9", 237.647, 183.325], ["M9", 237.647, 184.925], ["M9", 237.647, 186.525], ["M9", 237.647, 188.125], ["M9", 231.647, 273.725], ["M9", 231.647, 275.325], ["M9", 231.647, 276.925], ["M9", 231.647, 278.525], ["M9", 231.647, 280.125], ["M9", 231.647, 281.725], ["M9", 231.647, 283.325], ["M9", 231.647, 284.925], ["M9", 231.647, 286.525], ["M9", 231.647, 288.125], ["M9", 237.647, 273.725], ["M9", 237.647, 275.325], ["M9", 237.647, 276.925], ["M9", 237.647, 278.525], ["M9", 237.647, 280.125], ["M9", 237.647, 281.725], ["M9", 237.647, 283.325], ["M9", 237.647, 284.925], ["M9", 237.647, 286.525], ["M9", 237.647, 288.125], ["M9", 279.647, 23.725], ["M9", 279.647, 25.325], ["M9", 279.647, 26.925], ["M9", 279.647, 28.525], ["M9", 279.647, 30.125], ["M9", 279.647, 31.725], ["M9", 279.647, 33.325], ["M9", 279.647, 34.925], ["M9", 279.647, 36.525], ["M9", 279.647, 38.125], ["M9", 285.647, 23.725], ["M9", 285.647, 25.325], ["M9", 285.647, 26.925], ["M9", 285.647, 28.525], ["M9", 285.647, 30.125], ["M9", 285.647, 31.725], ["M9", 285.647, 33.325], ["M9", 285.647, 34.925], ["M9", 285.647, 36.525], ["M9", 285.647, 38.125], ["M9", 279.647, 123.725], ["M9", 279.647, 125.325], ["M9", 279.647, 126.925], ["M9", 279.647, 128.525], ["M9", 279.647, 130.125], ["M9", 279.647, 131.725], ["M9", 279.647, 133.325], ["M9", 279.647, 134.925], ["M9", 279.647, 136.525], ["M9", 279.647, 138.125], ["M9", 285.647, 123.725], ["M9", 285.647, 125.325], ["M9", 285.647, 126.925], ["M9", 285.647, 128.525], ["M9", 285.647, 130.125], ["M9", 285.647, 131.725], ["M9", 285.647, 133.325], ["M9", 285.647, 134.925], ["M9", 285.647, 136.525], ["M9", 285.647, 138.125], ["M9", 279.647, 223.725], ["M9", 279.647, 225.325], ["M9", 279.647, 226.925], ["M9", 279.647, 228.525], ["M9", 279.647, 230.125], ["M9", 279.647, 231.725], ["M9", 279.647, 233.325], ["M9", 279.647, 234.925], ["M9", 279.647, 236.525], ["M9", 279.647, 238.125], ["M9", 285.647, 223.725], ["M9", 285.647, 225.325], ["M9", 285.647, 226.925], ["M9", 285.647, 228.525], ["M9", 285.647, 230.125], ["M9", 285.647, 231.725], ["M9", 285.647, 233.325], ["M9", 285.647, 234.925], ["M9", 285.647, 236.525], ["M9", 285.647, 238.125], ["M9", 327.647, 73.725], ["M9", 327.647, 75.325], ["M9", 327.647, 76.925], ["M9", 327.647, 78.525], ["M9", 327.647, 80.125], ["M9", 327.647, 81.725], ["M9", 327.647, 83.325], ["M9", 327.647, 84.925], ["M9", 327.647, 86.525], ["M9", 327.647, 88.125], ["M9", 333.647, 73.725], ["M9", 333.647, 75.325], ["M9", 333.647, 76.925], ["M9", 333.647, 78.525], ["M9", 333.647, 80.125], ["M9", 333.647, 81.725], ["M9", 333.647, 83.325], ["M9", 333.647, 84.925], ["M9", 333.647, 86.525], ["M9", 333.647, 88.125], ["M9", 339.647, 73.725], ["M9", 339.647, 75.325], ["M9", 339.647, 76.925], ["M9", 339.647, 78.525], ["M9", 339.647, 80.125], ["M9", 339.647, 81.725], ["M9", 339.647, 83.325], ["M9", 339.647, 84.925], ["M9", 339.647, 86.525], ["M9", 339.647, 88.125], ["M9", 327.647, 173.725], ["M9", 327.647, 175.325], ["M9", 327.647, 176.925], ["M9", 327.647, 178.525], ["M9", 327.647, 180.125], ["M9", 327.647, 181.725], ["M9", 327.647, 183.325], ["M9", 327.647, 184.925], ["M9", 327.647, 186.525], ["M9", 327.647, 188.125], ["M9", 333.647, 173.725], ["M9", 333.647, 175.325], ["M9", 333.647, 176.925], ["M9", 333.647, 178.525], ["M9", 333.647, 180.125], ["M9", 333.647, 181.725], ["M9", 333.647, 183.325], ["M9", 333.647, 184.925], ["M9", 333.647, 186.525], ["M9", 333.647, 188.125], ["M9", 339.647, 173.725], ["M9", 339.647, 175.325], ["M9", 339.647, 176.925], ["M9", 339.647, 178.525], ["M9", 339.647, 180.125], ["M9", 339.647, 181.725], ["M9", 339.647, 183.325], ["M9", 339.647, 184.925], ["M9", 339.647, 186.525], ["M9", 339.647, 188.125], ["M9", 327.647, 273.725], ["M9", 327.647, 275.325], ["M9", 327.647, 276.925], ["M9", 327.647, 278.525], ["M9", 327.647, 280.125], ["M9", 327.647, 281.725], ["M9", 327.647, 283.325], ["M9", 327.647, 284.925], ["M9", 327.647, 286.525], ["M9", 327.647, 288.125], ["M9", 333.647, 273.725], ["M9", 333.647, 275.325], ["M9", 333.647, 276.925], ["M9", 333.647, 278.525], ["M9", 333.647, 280.125], ["M9", 333.647, 281.725], ["M9", 333.647, 283.325], ["M9", 333.647, 284.925], ["M9", 333.647, 286.525], ["M9", 333.647, 288.125], ["M9", 339.647, 273.725], ["M9", 339.647, 275.325], ["M9", 339.647, 276.925], ["M9", 339.647, 278.525], ["M9", 339.647, 280.125], ["M9", 339.647, 281.725], ["M9", 339.647, 283.325], ["M9", 339.647, 284.925], ["M9", 339.647, 286.525], ["M9", 339.647, 288.125], ["M9", 381.647, 23.725], ["M9", 381.647, 25.325], ["M9", 381.647, 26.925], ["M9", 381.647, 28.525], ["M9", 381.647, 30.125], ["M9", 381.647, 31.725], ["M9", 381.647, 33.325], ["M9", 381.647, 34.925], ["M9", 381.647, 36.525], ["M9", 381.647, 38.125], ["M9", 387.647, 23.725], ["M9", 387.647, 25.325], ["M9", 387.647, 26.925], ["M9", 387.647, 28.525], ["M9", 387.647, 30.125], ["M9", 387.647, 31.725], ["M9", 387.647, 33.325], ["M9", 387.647, 34.925], ["M9", 387.647, 36.525], ["M9", 387.647, 38.125], ["M9", 381.647, 123.725], ["M9", 381.647, 125.325], ["M9", 381.647, 126.925], ["M9", 381.647, 128.525], ["M9", 381.647, 130.125], ["M9", 381.647, 131.725], ["M9", 381.647, 133.325], ["M9", 381.647, 134.925], ["M9", 381.647, 136.525], ["M9", 381.647, 138.125], ["M9", 387.647, 123.725], ["M9", 387.647, 125.325], ["M9", 387.647, 126.925], ["M9", 387.647, 128.525], ["M9", 387.647, 130.125], ["M9", 387.647, 131.725], ["M9", 387.647, 133.325], ["M9", 387.647, 134.925], ["M9", 387.647, 136.525], ["M9", 387.647, 138.125], ["M9", 381.647, 223.725], ["M9", 381.647, 225.325], ["M9", 381.647, 226.925], ["M9", 381.647, 228.525], ["M9", 381.647, 230.125], ["M9", 381.647, 231.725], ["M9", 381.647, 233.325], ["M9", 381.647, 234.925], ["M9", 381.647, 236.525], ["M9", 381.647, 238.125], ["M9", 387.647, 223.725], ["M9", 387.647, 225.325], ["M9", 387.647, 226.925], ["M9", 387.647, 228.525], ["M9", 387.647, 230.125], ["M9", 387.647, 231.725], ["M9", 387.647, 233.325], ["M9", 387.647, 234.925], ["M9", 387.647, 236.525], ["M9", 387.647, 238.125], ["M9", 429.647, 73.725], ["M9", 429.647, 75.325], ["M9", 429.647, 76.925], ["M9", 429.647, 78.525], ["M9", 429.647, 80.125], ["M9", 429.647, 81.725], ["M9", 429.647, 83.325], ["M9", 429.647, 84.925], ["M9", 429.647, 86.525], ["M9", 429.647, 88.125], ["M9", 435.647, 73.725], ["M9", 435.647, 75.325], ["M9", 435.647, 76.925], ["M9", 435.647, 78.525], ["M9", 435.647, 80.125], ["M9", 435.647, 81.725], ["M9", 435.647, 83.325], ["M9", 435.647, 84.925], ["M9", 435.647, 86.525], ["M9", 435.647, 88.125], ["M9", 429.647, 173.725], ["M9", 429.647, 175.325], ["M9", 429.647, 176.925], ["M9", 429.647, 178.525], ["M9", 429.647, 180.125], ["M9", 429.647, 181.725], ["M9", 429.647, 183.325], ["M9", 429.647, 184.925], ["M9", 429.647, 186.525], ["M9", 429.647, 188.125], ["M9", 435.647, 173.725], ["M9", 435.647, 175.325], ["M9", 435.647, 176.925], ["M9", 435.647, 178.525], ["M9", 435.647, 180.125], ["M9", 435.647, 181.725], ["M9", 435.647, 183.325], ["M9", 435.647, 184.925], ["M9", 435.647, 186.525], ["M9", 435.647, 188.125], ["M9", 429.647, 273.725], ["M9", 429.647, 275.325], ["M9", 429.647, 276.925], ["M9", 429.647, 278.525], ["M9", 429.647, 280.125], ["M9", 429.647, 281.725], ["M9", 429.647, 283.325], ["M9", 429.647, 284.925], ["M9", 429.647, 286.525], ["M9", 429.647, 288.125], ["M9", 435.647, 273.725], ["M9", 435.647, 275.325], ["M9", 435.647, 276.925], ["M9", 435.647, 278.525], ["M9", 435.647, 280.125], ["M9", 435.647, 281.725], ["M9", 435.647, 283.325], ["M9", 435.647, 284.925], ["M9", 435.647, 286.525], ["M9", 435.647, 288.125], ["M9", 477.647, 23.725], ["M9", 477.647, 25.325], ["M9", 477.647, 26.925], ["M9", 477.647, 28.525], ["M9", 477.647, 30.125], ["M9", 477.647, 31.725], ["M9", 477.647, 33.325], ["M9", 477.647, 34.925], ["M9", 477.647, 36.525], ["M9", 477.647, 38.125], ["M9", 483.647, 23.725], ["M9", 483.647, 25.325], ["M9", 483.647, 26.925], ["M9", 483.647, 28.525], ["M9", 483.647, 30.125], ["M9", 483.647, 31.725], ["M9", 483.647, 33.325], ["M9", 483.647, 34.925], ["M9", 483.647, 36.525], ["M9", 483.647, 38.125], ["M9", 489.647, 23.725], ["M9", 489.647, 25.325], ["M9", 489.647, 26.925], ["M9", 489.647, 28.525], ["M9", 489.647, 30.125], ["M9", 489.647, 31.725], ["M9", 489.647, 33.325], ["M9", 489.647, 34.925], ["M9", 489.647, 36.525], ["M9", 489.647, 38.125], ["M9", 477.647, 123.725], ["M9", 477.647, 125.325], ["M9", 477.647, 126.925], ["M9", 477.647, 128.525], ["M9", 477.647, 130.125], ["M9", 477.647, 131.725], ["M9", 477.647, 133.325], ["M9", 477.647, 134.925], ["M9", 477.647, 136.525], ["M9", 477.647, 138.125], ["M9", 483.647, 123.725], ["M9", 483.647, 125.325], ["M9", 483.647, 126.925], ["M9", 483.647, 128.525], ["M9", 483.647, 130.125], ["M9", 483.647, 131.725], ["M9", 483.647, 133.325], ["M9", 483.647, 134.925], ["M9", 483.647, 136.525], ["M9", 483.647, 138.125], ["M9", 489.647, 123.725], ["M9", 489.647, 125.325], ["M9", 489.647, 126.925], ["M9", 489.647, 128.525], ["M9", 489.647, 130.125], ["M9", 489.647, 131.725], ["M9", 489.647, 133.325], ["M9", 489.647, 134.925], ["M9", 489.647, 136.525], ["M9", 489.647, 138.125], ["M9", 477.647, 223.725], ["M9", 477.647, 225.325], ["M9", 477.647, 226.925], ["M9", 477.647, 228.525], ["M9", 477.647, 230.125], ["M9", 477.647, 231.725], ["M9", 477.647, 233.325], ["M9", 477.647, 234.925], ["M9", 477.647, 236.525], ["M9", 477.647, 238.125], ["M9", 483.647, 223.725], ["M9", 483.647, 225.325], ["M9", 483.647, 226.925], ["M9", 483.647, 228.525], ["M9", 483.647, 230.125], ["M9", 483.647, 231.725], ["M9", 483.647, 233.325], ["M9", 483.647, 234.925], ["M9", 483.647, 236.525], ["M9", 483.647, 238.125], ["M9", 489.647, 223.725], ["M9", 489.647, 225.325], ["M9", 489.647, 226.925], ["M9", 489.647, 228.525], ["M9", 489.647, 230.125], ["M9", 489.647, 231.725], ["M9", 489.647, 233.325], ["M9", 489.647, 234.925], ["M9", 489.647, 236.525], ["M9", 489.647, 238.125]]
