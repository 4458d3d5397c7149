# Feed points of the bump array, written by flow/top/power_grid.tcl as build/top/bumps.toml; copy it here
# again whenever the die or the mesh changes (scripts/check_floorplan.py compares the two)
[power]
sources.VDD = [["M9", 28.919, 22.240], ["M9", 28.919, 23.840], ["M9", 28.919, 25.440], ["M9", 28.919, 27.040], ["M9", 28.919, 28.640], ["M9", 28.919, 30.240], ["M9", 28.919, 31.840], ["M9", 28.919, 33.440], ["M9", 28.919, 35.040], ["M9", 28.919, 36.640], ["M9", 34.919, 22.240], ["M9", 34.919, 23.840], ["M9", 34.919, 25.440], ["M9", 34.919, 27.040], ["M9", 34.919, 28.640], ["M9", 34.919, 30.240], ["M9", 34.919, 31.840], ["M9", 34.919, 33.440], ["M9", 34.919, 35.040], ["M9", 34.919, 36.640], ["M9", 28.919, 122.240], ["M9", 28.919, 123.840], ["M9", 28.919, 125.440], ["M9", 28.919, 127.040], ["M9", 28.919, 128.640], ["M9", 28.919, 130.240], ["M9", 28.919, 131.840], ["M9", 28.919, 133.440], ["M9", 28.919, 135.040], ["M9", 28.919, 136.640], ["M9", 34.919, 122.240], ["M9", 34.919, 123.840], ["M9", 34.919, 125.440], ["M9", 34.919, 127.040], ["M9", 34.919, 128.640], ["M9", 34.919, 130.240], ["M9", 34.919, 131.840], ["M9", 34.919, 133.440], ["M9", 34.919, 135.040], ["M9", 34.919, 136.640], ["M9", 28.919, 222.240], ["M9", 28.919, 223.840], ["M9", 28.919, 225.440], ["M9", 28.919, 227.040], ["M9", 28.919, 228.640], ["M9", 28.919, 230.240], ["M9", 28.919, 231.840], ["M9", 28.919, 233.440], ["M9", 28.919, 235.040], ["M9", 28.919, 236.640], ["M9", 34.919, 222.240], ["M9", 34.919, 223.840], ["M9", 34.919, 225.440], ["M9", 34.919, 227.040], ["M9", 34.919, 228.640], ["M9", 34.919, 230.240], ["M9", 34.919, 231.840], ["M9", 34.919, 233.440], ["M9", 34.919, 235.040], ["M9", 34.919, 236.640], ["M9", 76.919, 72.240], ["M9", 76.919, 73.840], ["M9", 76.919, 75.440], ["M9", 76.919, 77.040], ["M9", 76.919, 78.640], ["M9", 76.919, 80.240], ["M9", 76.919, 81.840], ["M9", 76.919, 83.440], ["M9", 76.919, 85.040], ["M9", 76.919, 86.640], ["M9", 82.919, 72.240], ["M9", 82.919, 73.840], ["M9", 82.919, 75.440], ["M9", 82.919, 77.040], ["M9", 82.919, 78.640], ["M9", 82.919, 80.240], ["M9", 82.919, 81.840], ["M9", 82.919, 83.440], ["M9", 82.919, 85.040], ["M9", 82.919, 86.640], ["M9", 76.919, 172.240], ["M9", 76.919, 173.840], ["M9", 76.919, 175.440], ["M9", 76.919, 177.040], ["M9", 76.919, 178.640], ["M9", 76.919, 180.240], ["M9", 76.919, 181.840], ["M9", 76.919, 183.440], ["M9", 76.919, 185.040], ["M9", 76.919, 186.640], ["M9", 82.919, 172.240], ["M9", 82.919, 173.840], ["M9", 82.919, 175.440], ["M9", 82.919, 177.040], ["M9", 82.919, 178.640], ["M9", 82.919, 180.240], ["M9", 82.919, 181.840], ["M9", 82.919, 183.440], ["M9", 82.919, 185.040], ["M9", 82.919, 186.640], ["M9", 76.919, 272.240], ["M9", 76.919, 273.840], ["M9", 76.919, 275.440], ["M9", 76.919, 277.040], ["M9", 76.919, 278.640], ["M9", 76.919, 280.240], ["M9", 76.919, 281.840], ["M9", 76.919, 283.440], ["M9", 76.919, 285.040], ["M9", 76.919, 286.640], ["M9", 82.919, 272.240], ["M9", 82.919, 273.840], ["M9", 82.919, 275.440], ["M9", 82.919, 277.040], ["M9", 82.919, 278.640], ["M9", 82.919, 280.240], ["M9", 82.919, 281.840], ["M9", 82.919, 283.440], ["M9", 82.919, 285.040], ["M9", 82.919, 286.640], ["M9", 124.919, 22.240], ["M9", 124.919, 23.840], ["M9", 124.919, 25.440], ["M9", 124.919, 27.040], ["M9", 124.919, 28.640], ["M9", 124.919, 30.240], ["M9", 124.919, 31.840], ["M9", 124.919, 33.440], ["M9", 124.919, 35.040], ["M9", 124.919, 36.640], ["M9", 130.919, 22.240], ["M9", 130.919, 23.840], ["M9", 130.919, 25.440], ["M9", 130.919, 27.040], ["M9", 130.919, 28.640], ["M9", 130.919, 30.240], ["M9", 130.919, 31.840], ["M9", 130.919, 33.440], ["M9", 130.919, 35.040], ["M9", 130.919, 36.640], ["M9", 136.919, 22.240], ["M9", 136.919, 23.840], ["M9", 136.919, 25.440], ["M9", 136.919, 27.040], ["M9", 136.919, 28.640], ["M9", 136.919, 30.240], ["M9", 136.919, 31.840], ["M9", 136.919, 33.440], ["M9", 136.919, 35.040], ["M9", 136.919, 36.640], ["M9", 124.919, 122.240], ["M9", 124.919, 123.840], ["M9", 124.919, 125.440], ["M9", 124.919, 127.040], ["M9", 124.919, 128.640], ["M9", 124.919, 130.240], ["M9", 124.919, 131.840], ["M9", 124.919, 133.440], ["M9", 124.919, 135.040], ["M9", 124.919, 136.640], ["M9", 130.919, 122.240], ["M9", 130.919, 123.840], ["M9", 130.919, 125.440], ["M9", 130.919, 127.040], ["M9", 130.919, 128.640], ["M9", 130.919, 130.240], ["M9", 130.919, 131.840], ["M9", 130.919, 133.440], ["M9", 130.919, 135.040], ["M9", 130.919, 136.640], ["M9", 136.919, 122.240], ["M9", 136.919, 123.840], ["M9", 136.919, 125.440], ["M9", 136.919, 127.040], ["M9", 136.919, 128.640], ["M9", 136.919, 130.240], ["M9", 136.919, 131.840], ["M9", 136.919, 133.440], ["M9", 136.919, 135.040], ["M9", 136.919, 136.640], ["M9", 124.919, 222.240], ["M9", 124.919, 223.840], ["M9", 124.919, 225.440], ["M9", 124.919, 227.040], ["M9", 124.919, 228.640], ["M9", 124.919, 230.240], ["M9", 124.919, 231.840], ["M9", 124.919, 233.440], ["M9", 124.919, 235.040], ["M9", 124.919, 236.640], ["M9", 130.919, 222.240], ["M9", 130.919, 223.840], ["M9", 130.919, 225.440], ["M9", 130.919, 227.040], ["M9", 130.919, 228.640], ["M9", 130.919, 230.240], ["M9", 130.919, 231.840], ["M9", 130.919, 233.440], ["M9", 130.919, 235.040], ["M9", 130.919, 236.640], ["M9", 136.919, 222.240], ["M9", 136.919, 223.840], ["M9", 136.919, 225.440], ["M9", 136.919, 227.040], ["M9", 136.919, 228.640], ["M9", 136.919, 230.240], ["M9", 136.919, 231.840], ["M9", 136.919, 233.440], ["M9", 136.919, 235.040], ["M9", 136.919, 236.640], ["M9", 178.919, 72.240], ["M9", 178.919, 73.840], ["M9", 178.919, 75.440], ["M9", 178.919, 77.040], ["M9", 178.919, 78.640], ["M9", 178.919, 80.240], ["M9", 178.919, 81.840], ["M9", 178.919, 83.440], ["M9", 178.919, 85.040], ["M9", 178.919, 86.640], ["M9", 184.919, 72.240], ["M9", 184.919, 73.840], ["M9", 184.919, 75.440], ["M9", 184.919, 77.040], ["M9", 184.919, 78.640], ["M9", 184.919, 80.240], ["M9", 184.919, 81.840], ["M9", 184.919, 83.440], ["M9", 184.919, 85.040], ["M9", 184.919, 86.640], ["M9", 178.919, 172.240], ["M9", 178.919, 173.840], ["M9", 178.919, 175.440], ["M9", 178.919, 177.040], ["M9", 178.919, 178.640], ["M9", 178.919, 180.240], ["M9", 178.919, 181.840], ["M9", 178.919, 183.440], ["M9", 178.919, 185.040], ["M9", 178.919, 186.640], ["M9", 184.919, 172.240], ["M9", 184.919, 173.840], ["M9", 184.919, 175.440], ["M9", 184.919, 177.040], ["M9", 184.919, 178.640], ["M9", 184.919, 180.240], ["M9", 184.919, 181.840], ["M9", 184.919, 183.440], ["M9", 184.919, 185.040], ["M9", 184.919, 186.640], ["M9", 178.919, 272.240], ["M9", 178.919, 273.840], ["M9", 178.919, 275.440], ["M9", 178.919, 277.040], ["M9", 178.919, 278.640], ["M9", 178.919, 280.240], ["M9", 178.919, 281.840], ["M9", 178.919, 283.440], ["M9", 178.919, 285.040], ["M9", 178.919, 286.640], ["M9", 184.919, 272.240], ["M9", 184.919, 273.840], ["M9", 184.919, 275.440], ["M9", 184.919, 277.040], ["M9", 184.919, 278.640], ["M9", 184.919, 280.240], ["M9", 184.919, 281.840], ["M9", 184.919, 283.440], ["M9", 184.919, 285.040], ["M9", 184.919, 286.640], ["M9", 226.919, 22.240], ["M9", 226.919, 23.840], ["M9", 226.919, 25.440], ["M9", 226.919, 27.040], ["M9", 226.919, 28.640], ["M9", 226.919, 30.240], ["M9", 226.919, 31.840], ["M9", 226.919, 33.440], ["M9", 226.919, 35.040], ["M9", 226.919, 36.640], ["M9", 232.919, 22.240], ["M9", 232.919, 23.840], ["M9", 232.919, 25.440], ["M9", 232.919, 27.040], ["M9", 232.919, 28.640], ["M9", 232.919, 30.240], ["M9", 232.919, 31.840], ["M9", 232.919, 33.440], ["M9", 232.919, 35.040], ["M9", 232.919, 36.640], ["M9", 226.919, 122.240], ["M9", 226.919, 123.840], ["M9", 226.919, 125.440], ["M9", 226.919, 127.040], ["M9", 226.919, 128.640], ["M9", 226.919, 130.240], ["M9", 226.919, 131.840], ["M9", 226.919, 133.440], ["M9", 226.919, 135.040], ["M9", 226.919, 136.640], ["M9", 232.919, 122.240], ["M9", 232.919, 123.840], ["M9", 232.919, 125.440], ["M9", 232.919, 127.040], ["M9", 232.919, 128.640], ["M9", 232.919, 130.240], ["M9", 232.919, 131.840], ["M9", 232.919, 133.440], ["M9", 232.919, 135.040], ["M9", 232.919, 136.640], ["M9", 226.919, 222.240], ["M9", 226.919, 223.840], ["M9", 226.919, 225.440], ["M9", 226.919, 227.040], ["M9", 226.919, 228.640], ["M9", 226.919, 230.240], ["M9", 226.919, 231.840], ["M9", 226.919, 233.440], ["M9", 226.919, 235.040], ["M9", 226.919, 236.640], ["M9", 232.919, 222.240], ["M9", 232.919, 223.840], ["M9", 232.919, 225.440], ["M9", 232.919, 227.040], ["M9", 232.919, 228.640], ["M9", 232.919, 230.240], ["M9", 232.919, 231.840], ["M9", 232.919, 233.440], ["M9", 232.919, 235.040], ["M9", 232.919, 236.640], ["M9", 274.919, 72.240], ["M9", 274.919, 73.840], ["M9", 274.919, 75.440], ["M9", 274.919, 77.040], ["M9", 274.919, 78.640], ["M9", 274.919, 80.240], ["M9", 274.919, 81.840], ["M9", 274.919, 83.440], ["M9", 274.919, 85.040], ["M9", 274.919, 86.640], ["M9", 280.919, 72.240], ["M9", 280.919, 73.840], ["M9", 280.919, 75.440], ["M9", 280.919, 77.040], ["M9", 280.919, 78.640], ["M9", 280.919, 80.240], ["M9", 280.919, 81.840], ["M9", 280.919, 83.440], ["M9", 280.919, 85.040], ["M9", 280.919, 86.640], ["M9", 286.919, 72.240], ["M9", 286.919, 73.840], ["M9", 286.919, 75.440], ["M9", 286.919, 77.040], ["M9", 286.919, 78.640], ["M9", 286.919, 80.240], ["M9", 286.919, 81.840], ["M9", 286.919, 83.440], ["M9", 286.919, 85.040], ["M9", 286.919, 86.640], ["M9", 274.919, 172.240], ["M9", 274.919, 173.840], ["M9", 274.919, 175.440], ["M9", 274.919, 177.040], ["M9", 274.919, 178.640], ["M9", 274.919, 180.240], ["M9", 274.919, 181.840], ["M9", 274.919, 183.440], ["M9", 274.919, 185.040], ["M9", 274.919, 186.640], ["M9", 280.919, 172.240], ["M9", 280.919, 173.840], ["M9", 280.919, 175.440], ["M9", 280.919, 177.040], ["M9", 280.919, 178.640], ["M9", 280.919, 180.240], ["M9", 280.919, 181.840], ["M9", 280.919, 183.440], ["M9", 280.919, 185.040], ["M9", 280.919, 186.640], ["M9", 286.919, 172.240], ["M9", 286.919, 173.840], ["M9", 286.919, 175.440], ["M9", 286.919, 177.040], ["M9", 286.919, 178.640], ["M9", 286.919, 180.240], ["M9", 286.919, 181.840], ["M9", 286.919, 183.440], ["M9", 286.919, 185.040], ["M9", 286.919, 186.640], ["M9", 274.919, 272.240], ["M9", 274.919, 273.840], ["M9", 274.919, 275.440], ["M9", 274.919, 277.040], ["M9", 274.919, 278.640], ["M9", 274.919, 280.240], ["M9", 274.919, 281.840], ["M9", 274.919, 283.440], ["M9", 274.919, 285.040], ["M9", 274.919, 286.640], ["M9", 280.919, 272.240], ["M9", 280.919, 273.840], ["M9", 280.919, 275.440], ["M9", 280.919, 277.040], ["M9", 280.919, 278.640], ["M9", 280.919, 280.240], ["M9", 280.919, 281.840], ["M9", 280.919, 283.440], ["M9", 280.919, 285.040], ["M9", 280.919, 286.640], ["M9", 286.919, 272.240], ["M9", 286.919, 273.840], ["M9", 286.919, 275.440], ["M9", 286.919, 277.040], ["M9", 286.919, 278.640], ["M9", 286.919, 280.240], ["M9", 286.919, 281.840], ["M9", 286.919, 283.440], ["M9", 286.919, 285.040], ["M9", 286.919, 286.640], ["M9", 328.919, 22.240], ["M9", 328.919, 23.840], ["M9", 328.919, 25.440], ["M9", 328.919, 27.040], ["M9", 328.919, 28.640], ["M9", 328.919, 30.240], ["M9", 328.919, 31.840], ["M9", 328.919, 33.440], ["M9", 328.919, 35.040], ["M9", 328.919, 36.640], ["M9", 334.919, 22.240], ["M9", 334.919, 23.840], ["M9", 334.919, 25.440], ["M9", 334.919, 27.040], ["M9", 334.919, 28.640], ["M9", 334.919, 30.240], ["M9", 334.919, 31.840], ["M9", 334.919, 33.440], ["M9", 334.919, 35.040], ["M9", 334.919, 36.640], ["M9", 328.919, 122.240], ["M9", 328.919, 123.840], ["M9", 328.919, 125.440], ["M9", 328.919, 127.040], ["M9", 328.919, 128.640], ["M9", 328.919, 130.240], ["M9", 328.919, 131.840], ["M9", 328.919, 133.440], ["M9", 328.919, 135.040], ["M9", 328.919, 136.640], ["M9", 334.919, 122.240], ["M9", 334.919, 123.840], ["M9", 334.919, 125.440], ["M9", 334.919, 127.040], ["M9", 334.919, 128.640], ["M9", 334.919, 130.240], ["M9", 334.919, 131.840], ["M9", 334.919, 133.440], ["M9", 334.919, 135.040], ["M9", 334.919, 136.640], ["M9", 328.919, 222.240], ["M9", 328.919, 223.840], ["M9", 328.919, 225.440], ["M9", 328.919, 227.040], ["M9", 328.919, 228.640], ["M9", 328.919, 230.240], ["M9", 328.919, 231.840], ["M9", 328.919, 233.440], ["M9", 328.919, 235.040], ["M9", 328.919, 236.640], ["M9", 334.919, 222.240], ["M9", 334.919, 223.840], ["M9", 334.919, 225.440], ["M9", 334.919, 227.040], ["M9", 334.919, 228.640], ["M9", 334.919, 230.240], ["M9", 334.919, 231.840], ["M9", 334.919, 233.440], ["M9", 334.919, 235.040], ["M9", 334.919, 236.640], ["M9", 376.919, 72.240], ["M9", 376.919, 73.840], ["M9", 376.919, 75.440], ["M9", 376.919, 77.040], ["M9", 376.919, 78.640], ["M9", 376.919, 80.240], ["M9", 376.919, 81.840], ["M9", 376.919, 83.440], ["M9", 376.919, 85.040], ["M9", 376.919, 86.640], ["M9", 382.919, 72.240], ["M9", 382.919, 73.840], ["M9", 382.919, 75.440], ["M9", 382.919, 77.040], ["M9", 382.919, 78.640], ["M9", 382.919, 80.240], ["M9", 382.919, 81.840], ["M9", 382.919, 83.440], ["M9", 382.919, 85.040], ["M9", 382.919, 86.640], ["M9", 376.919, 172.240], ["M9", 376.919, 173.840], ["M9", 376.919, 175.440], ["M9", 376.919, 177.040], ["M9", 376.919, 178.640], ["M9", 376.919, 180.240], ["M9", 376.919, 181.840], ["M9", 376.919, 183.440], ["M9", 376.919, 185.040], ["M9", 376.919, 186.640], ["M9", 382.919, 172.240], ["M9", 382.919, 173.840], ["M9", 382.919, 175.440], ["M9", 382.919, 177.040], ["M9", 382.919, 178.640], ["M9", 382.919, 180.240], ["M9", 382.919, 181.840], ["M9", 382.919, 183.440], ["M9", 382.919, 185.040], ["M9", 382.919, 186.640], ["M9", 376.919, 272.240], ["M9", 376.919, 273.840], ["M9", 376.919, 275.440], ["M9", 376.919, 277.040], ["M9", 376.919, 278.640], ["M9", 376.919, 280.240], ["M9", 376.919, 281.840], ["M9", 376.919, 283.440], ["M9", 376.919, 285.040], ["M9", 376.919, 286.640], ["M9", 382.919, 272.240], ["M9", 382.919, 273.840], ["M9", 382.919, 275.440], ["M9", 382.919, 277.040], ["M9", 382.919, 278.640], ["M9", 382.919, 280.240], ["M9", 382.919, 281.840], ["M9", 382.919, 283.440], ["M9", 382.919, 285.040], ["M9", 382.919, 286.640], ["M9", 424.919, 22.240], ["M9", 424.919, 23.840], ["M9", 424.919, 25.440], ["M9", 424.919, 27.040], ["M9", 424.919, 28.640], ["M9", 424.919, 30.240], ["M9", 424.919, 31.840], ["M9", 424.919, 33.440], ["M9", 424.919, 35.040], ["M9", 424.919, 36.640], ["M9", 430.919, 22.240], ["M9", 430.919, 23.840], ["M9", 430.919, 25.440], ["M9", 430.919, 27.040], ["M9", 430.919, 28.640], ["M9", 430.919, 30.240], ["M9", 430.919, 31.840], ["M9", 430.919, 33.440], ["M9", 430.919, 35.040], ["M9", 430.919, 36.640], ["M9", 436.919, 22.240], ["M9", 436.919, 23.840], ["M9", 436.919, 25.440], ["M9", 436.919, 27.040], ["M9", 436.919, 28.640], ["M9", 436.919, 30.240], ["M9", 436.919, 31.840], ["M9", 436.919, 33.440], ["M9", 436.919, 35.040], ["M9", 436.919, 36.640], ["M9", 424.919, 122.240], ["M9", 424.919, 123.840], ["M9", 424.919, 125.440], ["M9", 424.919, 127.040], ["M9", 424.919, 128.640], ["M9", 424.919, 130.240], ["M9", 424.919, 131.840], ["M9", 424.919, 133.440], ["M9", 424.919, 135.040], ["M9", 424.919, 136.640], ["M9", 430.919, 122.240], ["M9", 430.919, 123.840], ["M9", 430.919, 125.440], ["M9", 430.919, 127.040], ["M9", 430.919, 128.640], ["M9", 430.919, 130.240], ["M9", 430.919, 131.840], ["M9", 430.919, 133.440], ["M9", 430.919, 135.040], ["M9", 430.919, 136.640], ["M9", 436.919, 122.240], ["M9", 436.919, 123.840], ["M9", 436.919, 125.440], ["M9", 436.919, 127.040], ["M9", 436.919, 128.640], ["M9", 436.919, 130.240], ["M9", 436.919, 131.840], ["M9", 436.919, 133.440], ["M9", 436.919, 135.040], ["M9", 436.919, 136.640], ["M9", 424.919, 222.240], ["M9", 424.919, 223.840], ["M9", 424.919, 225.440], ["M9", 424.919, 227.040], ["M9", 424.919, 228.640], ["M9", 424.919, 230.240], ["M9", 424.919, 231.840], ["M9", 424.919, 233.440], ["M9", 424.919, 235.040], ["M9", 424.919, 236.640], ["M9", 430.919, 222.240], ["M9", 430.919, 223.840], ["M9", 430.919, 225.440], ["M9", 430.919, 227.040], ["M9", 430.919, 228.640], ["M9", 430.919, 230.240], ["M9", 430.919, 231.840], ["M9", 430.919, 233.440], ["M9", 430.919, 235.040], ["M9", 430.919, 236.640], ["M9", 436.919, 222.240], ["M9", 436.919, 223.840], ["M9", 436.919, 225.440], ["M9", 436.919, 227.040], ["M9", 436.919, 228.640], ["M9", 436.919, 230.240], ["M9", 436.919, 231.840], ["M9", 436.919, 233.440], ["M9", 436.919, 235.040], ["M9", 436.919, 236.640], ["M9", 478.919, 72.240], ["M9", 478.919, 73.840], ["M9", 478.919, 75.440], ["M9", 478.919, 77.040], ["M9", 478.919, 78.640], ["M9", 478.919, 80.240], ["M9", 478.919, 81.840], ["M9", 478.919, 83.440], ["M9", 478.919, 85.040], ["M9", 478.919, 86.640], ["M9", 484.919, 72.240], ["M9", 484.919, 73.840], ["M9", 484.919, 75.440], ["M9", 484.919, 77.040], ["M9", 484.919, 78.640], ["M9", 484.919, 80.240], ["M9", 484.919, 81.840], ["M9", 484.919, 83.440], ["M9", 484.919, 85.040], ["M9", 484.919, 86.640], ["M9", 478.919, 172.240], ["M9", 478.919, 173.840], ["M9", 478.919, 175.440], ["M9", 478.919, 177.040], ["M9", 478.919, 178.640], ["M9", 478.919, 180.240], ["M9", 478.919, 181.840], ["M9", 478.919, 183.440], ["M9", 478.919, 185.040], ["M9", 478.919, 186.640], ["M9", 484.919, 172.240], ["M9", 484.919, 173.840], ["M9", 484.919, 175.440], ["M9", 484.919, 177.040], ["M9", 484.919, 178.640], ["M9", 484.919, 180.240], ["M9", 484.919, 181.840], ["M9", 484.919, 183.440], ["M9", 484.919, 185.040], ["M9", 484.919, 186.640], ["M9", 478.919, 272.240], ["M9", 478.919, 273.840], ["M9", 478.919, 275.440], ["M9", 478.919, 277.040], ["M9", 478.919, 278.640], ["M9", 478.919, 280.240], ["M9", 478.919, 281.840], ["M9", 478.919, 283.440], ["M9", 478.919, 285.040], ["M9", 478.919, 286.640], ["M9", 484.919, 272.240], ["M9", 484.919, 273.840], ["M9", 484.919, 275.440], ["M9", 484.919, 277.040], ["M9", 484.919, 278.640], ["M9", 484.919, 280.240], ["M9", 484.919, 281.840], ["M9", 484.919, 283.440], ["M9", 484.919, 285.040], ["M9", 484.919, 286.640]]
sources.VSS = [["M9", 25.919, 72.240], ["M9", 25.919, 73.840], ["M9", 25.919, 75.440], ["M9", 25.919, 77.040], ["M9", 25.919, 78.640], ["M9", 25.919, 80.240], ["M9", 25.919, 81.840], ["M9", 25.919, 83.440], ["M9", 25.919, 85.040], ["M9", 25.919, 86.640], ["M9", 31.919, 72.240], ["M9", 31.919, 73.840], ["M9", 31.919, 75.440], ["M9", 31.919, 77.040], ["M9", 31.919, 78.640], ["M9", 31.919, 80.240], ["M9", 31.919, 81.840], ["M9", 31.919, 83.440], ["M9", 31.919, 85.040], ["M9", 31.919, 86.640], ["M9", 37.919, 72.240], ["M9", 37.919, 73.840], ["M9", 37.919, 75.440], ["M9", 37.919, 77.040], ["M9", 37.919, 78.640], ["M9", 37.919, 80.240], ["M9", 37.919, 81.840], ["M9", 37.919, 83.440], ["M9", 37.919, 85.040], ["M9", 37.919, 86.640], ["M9", 25.919, 172.240], ["M9", 25.919, 173.840], ["M9", 25.919, 175.440], ["M9", 25.919, 177.040], ["M9", 25.919, 178.640], ["M9", 25.919, 180.240], ["M9", 25.919, 181.840], ["M9", 25.919, 183.440], ["M9", 25.919, 185.040], ["M9", 25.919, 186.640], ["M9", 31.919, 172.240], ["M9", 31.919, 173.840], ["M9", 31.919, 175.440], ["M9", 31.919, 177.040], ["M9", 31.919, 178.640], ["M9", 31.919, 180.240], ["M9", 31.919, 181.840], ["M9", 31.919, 183.440], ["M9", 31.919, 185.040], ["M9", 31.919, 186.640], ["M9", 37.919, 172.240], ["M9", 37.919, 173.840], ["M9", 37.919, 175.440], ["M9", 37.919, 177.040], ["M9", 37.919, 178.640], ["M9", 37.919, 180.240], ["M9", 37.919, 181.840], ["M9", 37.919, 183.440], ["M9", 37.919, 185.040], ["M9", 37.919, 186.640], ["M9", 25.919, 272.240], ["M9", 25.919, 273.840], ["M9", 25.919, 275.440], ["M9", 25.919, 277.040], ["M9", 25.919, 278.640], ["M9", 25.919, 280.240], ["M9", 25.919, 281.840], ["M9", 25.919, 283.440], ["M9", 25.919, 285.040], ["M9", 25.919, 286.640], ["M9", 31.919, 272.240], ["M9", 31.919, 273.840], ["M9", 31.919, 275.440], ["M9", 31.919, 277.040], ["M9", 31.919, 278.640], ["M9", 31.919, 280.240], ["M9", 31.919, 281.840], ["M9", 31.919, 283.440], ["M9", 31.919, 285.040], ["M9", 31.919, 286.640], ["M9", 37.919, 272.240], ["M9", 37.919, 273.840], ["M9", 37.919, 275.440], ["M9", 37.919, 277.040], ["M9", 37.919, 278.640], ["M9", 37.919, 280.240], ["M9", 37.919, 281.840], ["M9", 37.919, 283.440], ["M9", 37.919, 285.040], ["M9", 37.919, 286.640], ["M9", 79.919, 22.240], ["M9", 79.919, 23.840], ["M9", 79.919, 25.440], ["M9", 79.919, 27.040], ["M9", 79.919, 28.640], ["M9", 79.919, 30.240], ["M9", 79.919, 31.840], ["M9", 79.919, 33.440], ["M9", 79.919, 35.040], ["M9", 79.919, 36.640], ["M9", 85.919, 22.240], ["M9", 85.919, 23.840], ["M9", 85.919, 25.440], ["M9", 85.919, 27.040], ["M9", 85.919, 28.640], ["M9", 85.919, 30.240], ["M9", 85.919, 31.840], ["M9", 85.919, 33.440], ["M9", 85.919, 35.040], ["M9", 85.919, 36.640], ["M9", 79.919, 122.240], ["M9", 79.919, 123.840], ["M9", 79.919, 125.440], ["M9", 79.919, 127.040], ["M9", 79.919, 128.640], ["M9", 79.919, 130.240], ["M9", 79.919, 131.840], ["M9", 79.919, 133.440], ["M9", 79.919, 135.040], ["M9", 79.919, 136.640], ["M9", 85.919, 122.240], ["M9", 85.919, 123.840], ["M9", 85.919, 125.440], ["M9", 85.919, 127.040], ["M9", 85.919, 128.640], ["M9", 85.919, 130.240], ["M9", 85.919, 131.840], ["M9", 85.919, 133.440], ["M9", 85.919, 135.040], ["M9", 85.919, 136.640], ["M9", 79.919, 222.240], ["M9", 79.919, 223.840], ["M9", 79.919, 225.440], ["M9", 79.919, 227.040], ["M9", 79.919, 228.640], ["M9", 79.919, 230.240], ["M9", 79.919, 231.840], ["M9", 79.919, 233.440], ["M9", 79.919, 235.040], ["M9", 79.919, 236.640], ["M9", 85.919, 222.240], ["M9", 85.919, 223.840], ["M9", 85.919, 225.440], ["M9", 85.919, 227.040], ["M9", 85.919, 228.640], ["M9", 85.919, 230.240], ["M9", 85.919, 231.840], ["M9", 85.919, 233.440], ["M9", 85.919, 235.040], ["M9", 85.919, 236.640], ["M9", 127.919, 72.240], ["M9", 127.919, 73.840], ["M9", 127.919, 75.440], ["M9", 127.919, 77.040], ["M9", 127.919, 78.640], ["M9", 127.919, 80.240], ["M9", 127.919, 81.840], ["M9", 127.919, 83.440], ["M9", 127.919, 85.040], ["M9", 127.919, 86.640], ["M9", 133.919, 72.240], ["M9", 133.919, 73.840], ["M9", 133.919, 75.440], ["M9", 133.919, 77.040], ["M9", 133.919, 78.640], ["M9", 133.919, 80.240], ["M9", 133.919, 81.840], ["M9", 133.919, 83.440], ["M9", 133.919, 85.040], ["M9", 133.919, 86.640], ["M9", 127.919, 172.240], ["M9", 127.919, 173.840], ["M9", 127.919, 175.440], ["M9", 127.919, 177.040], ["M9", 127.919, 178.640], ["M9", 127.919, 180.240], ["M9", 127.919, 181.840], ["M9", 127.919, 183.440], ["M9", 127.919, 185.040], ["M9", 127.919, 186.640], ["M9", 133.919, 172.240], ["M9", 133.919, 173.840], ["M9", 133.919, 175.440], ["M9", 133.919, 177.040], ["M9", 133.919, 178.640], ["M9", 133.919, 180.240], ["M9", 133.919, 181.840], ["M9", 133.919, 183.440], ["M9", 133.919, 185.040], ["M9", 133.919, 186.640], ["M9", 127.919, 272.240], ["M9", 127.919, 273.840], ["M9", 127.919, 275.440], ["M9", 127.919, 277.040], ["M9", 127.919, 278.640], ["M9", 127.919, 280.240], ["M9", 127.919, 281.840], ["M9", 127.919, 283.440], ["M9", 127.919, 285.040], ["M9", 127.919, 286.640], ["M9", 133.919, 272.240], ["M9", 133.919, 273.840], ["M9", 133.919, 275.440], ["M9", 133.919, 277.040], ["M9", 133.919, 278.640], ["M9", 133.919, 280.240], ["M9", 133.919, 281.840], ["M9", 133.919, 283.440], ["M9", 133.919, 285.040], ["M9", 133.919, 286.640], ["M9", 175.919, 22.240], ["M9", 175.919, 23.840], ["M9", 175.919, 25.440], ["M9", 175.919, 27.040], ["M9", 175.919, 28.640], ["M9", 175.919, 30.240], ["M9", 175.919, 31.840], ["M9", 175.919, 33.440], ["M9", 175.919, 35.040], ["M9", 175.919, 36.640], ["M9", 181.919, 22.240], ["M9", 181.919, 23.840], ["M9", 181.919, 25.440], ["M9", 181.919, 27.040], ["M9", 181.919, 28.640], ["M9", 181.919, 30.240], ["M9", 181.919, 31.840], ["M9", 181.919, 33.440], ["M9", 181.919, 35.040], ["M9", 181.919, 36.640], ["M9", 187.919, 22.240], ["M9", 187.919, 23.840], ["M9", 187.919, 25.440], ["M9", 187.919, 27.040], ["M9", 187.919, 28.640], ["M9", 187.919, 30.240], ["M9", 187.919, 31.840], ["M9", 187.919, 33.440], ["M9", 187.919, 35.040], ["M9", 187.919, 36.640], ["M9", 175.919, 122.240], ["M9", 175.919, 123.840], ["M9", 175.919, 125.440], ["M9", 175.919, 127.040], ["M9", 175.919, 128.640], ["M9", 175.919, 130.240], ["M9", 175.919, 131.840], ["M9", 175.919, 133.440], ["M9", 175.919, 135.040], ["M9", 175.919, 136.640], ["M9", 181.919, 122.240], ["M9", 181.919, 123.840], ["M9", 181.919, 125.440], ["M9", 181.919, 127.040], ["M9", 181.919, 128.640], ["M9", 181.919, 130.240], ["M9", 181.919, 131.840], ["M9", 181.919, 133.440], ["M9", 181.919, 135.040], ["M9", 181.919, 136.640], ["M9", 187.919, 122.240], ["M9", 187.919, 123.840], ["M9", 187.919, 125.440], ["M9", 187.919, 127.040], ["M9", 187.919, 128.640], ["M9", 187.919, 130.240], ["M9", 187.919, 131.840], ["M9", 187.919, 133.440], ["M9", 187.919, 135.040], ["M9", 187.919, 136.640], ["M9", 175.919, 222.240], ["M9", 175.919, 223.840], ["M9", 175.919, 225.440], ["M9", 175.919, 227.040], ["M9", 175.919, 228.640], ["M9", 175.919, 230.240], ["M9", 175.919, 231.840], ["M9", 175.919, 233.440], ["M9", 175.919, 235.040], ["M9", 175.919, 236.640], ["M9", 181.919, 222.240], ["M9", 181.919, 223.840], ["M9", 181.919, 225.440], ["M9", 181.919, 227.040], ["M9", 181.919, 228.640], ["M9", 181.919, 230.240], ["M9", 181.919, 231.840], ["M9", 181.919, 233.440], ["M9", 181.919, 235.040], ["M9", 181.919, 236.640], ["M9", 187.919, 222.240], ["M9", 187.919, 223.840], ["M9", 187.919, 225.440], ["M9", 187.919, 227.040], ["M9", 187.919, 228.640], ["M9", 187.919, 230.240], ["M9", 187.919, 231.840], ["M9", 187.919, 233.440], ["M9", 187.919, 235.040], ["M9", 187.919, 236.640], ["M9", 229.919, 72.240], ["M9", 229.919, 73.840], ["M9", 229.919, 75.440], ["M9", 229.919, 77.040], ["M9", 229.919, 78.640], ["M9", 229.919, 80.240], ["M9", 229.919, 81.840], ["M9", 229.919, 83.440], ["M9", 229.919, 85.040], ["M9", 229.919, 86.640], ["M9", 235.919, 72.240], ["M9", 235.919, 73.840], ["M9", 235.919, 75.440], ["M9", 235.919, 77.040], ["M9", 235.919, 78.640], ["M9", 235.919, 80.240], ["M9", 235.919, 81.840], ["M9", 235.919, 83.440], ["M9", 235.919, 85.040], ["M9", 235.919, 86.640], ["M9", 229.919, 172.240], ["M9", 229.919, 173.840], ["M9", 229.919, 175.440], ["M9", 229.919, 177.040], ["M9", 229.919, 178.640], ["M9", 229.919, 180.240], ["M9", 229.919, 181.840], ["M9", 229.919, 183.440], ["M9", 229.919, 185.040], ["M9", 229.919, 186.640], ["M9", 235.919, 172.240], ["M9", 235.919, 173.840], ["M9", 235.919, 175.440], ["M9", 235.919, 177.040], ["M9", 235.919, 178.640], ["M9", 235.919, 180.240], ["M9", 235.919, 181.840], ["M9", 235.919, 183.440], ["M9", 235.919, 185.040], ["M9", 235.919, 186.640], ["M9", 229.919, 272.240], ["M9", 229.919, 273.840], ["M9", 229.919, 275.440], ["M9", 229.919, 277.040], ["M9", 229.919, 278.640], ["M9", 229.919, 280.240], ["M9", 229.919, 281.840], ["M9", 229.919, 283.440], ["M9", 229.919, 285.040], ["M9", 229.919, 286.640], ["M9", 235.919, 272.240], ["M9", 235.919, 273.840], ["M9", 235.919, 275.440], ["M9", 235.919, 277.040], ["M9", 235.919, 278.640], ["M9", 235.919, 280.240], ["M9", 235.919, 281.840], ["M9", 235.919, 283.440], ["M9", 235.919, 285.040], ["M9", 235.919, 286.640], ["M9", 277.919, 22.240], ["M9", 277.919, 23.840], ["M9", 277.919, 25.440], ["M9", 277.919, 27.040], ["M9", 277.919, 28.640], ["M9", 277.919, 30.240], ["M9", 277.919, 31.840], ["M9", 277.919, 33.440], ["M9", 277.919, 35.040], ["M9", 277.919, 36.640], ["M9", 283.919, 22.240], ["M9", 283.919, 23.840], ["M9", 283.919, 25.440], ["M9", 283.919, 27.040], ["M9", 283.919, 28.640], ["M9", 283.919, 30.240], ["M9", 283.919, 31.840], ["M9", 283.919, 33.440], ["M9", 283.919, 35.040], ["M9", 283.919, 36.640], ["M9", 277.919, 122.240], ["M9", 277.919, 123.840], ["M9", 277.919, 125.440], ["M9", 277.919, 127.040], ["M9", 277.919, 128.640], ["M9", 277.919, 130.240], ["M9", 277.919, 131.840], ["M9", 277.919, 133.440], ["M9", 277.919, 135.040], ["M9", 277.919, 136.640], ["M9", 283.919, 122.240], ["M9", 283.919, 123.840], ["M9", 283.919, 125.440], ["M9", 283.919, 127.040], ["M9", 283.919, 128.640], ["M9", 283.919, 130.240], ["M9", 283.919, 131.840], ["M9", 283.919, 133.440], ["M9", 283.919, 135.040], ["M9", 283.919, 136.640], ["M9", 277.919, 222.240], ["M9", 277.919, 223.840], ["M9", 277.919, 225.440], ["M9", 277.919, 227.040], ["M9", 277.919, 228.640], ["M9", 277.919, 230.240], ["M9", 277.919, 231.840], ["M9", 277.919, 233.440], ["M9", 277.919, 235.040], ["M9", 277.919, 236.640], ["M9", 283.919, 222.240], ["M9", 283.919, 223.840], ["M9", 283.919, 225.440], ["M9", 283.919, 227.040], ["M9", 283.919, 228.640], ["M9", 283.919, 230.240], ["M9", 283.919, 231.840], ["M9", 283.919, 233.440], ["M9", 283.919, 235.040], ["M9", 283.919, 236.640], ["M9", 325.919, 72.240], ["M9", 325.919, 73.840], ["M9", 325.919, 75.440], ["M9", 325.919, 77.040], ["M9", 325.919, 78.640], ["M9", 325.919, 80.240], ["M9", 325.919, 81.840], ["M9", 325.919, 83.440], ["M9", 325.919, 85.040], ["M9", 325.919, 86.640], ["M9", 331.919, 72.240], ["M9", 331.919, 73.840], ["M9", 331.919, 75.440], ["M9", 331.919, 77.040], ["M9", 331.919, 78.640], ["M9", 331.919, 80.240], ["M9", 331.919, 81.840], ["M9", 331.919, 83.440], ["M9", 331.919, 85.040], ["M9", 331.919, 86.640], ["M9", 337.919, 72.240], ["M9", 337.919, 73.840], ["M9", 337.919, 75.440], ["M9", 337.919, 77.040], ["M9", 337.919, 78.640], ["M9", 337.919, 80.240], ["M9", 337.919, 81.840], ["M9", 337.919, 83.440], ["M9", 337.919, 85.040], ["M9", 337.919, 86.640], ["M9", 325.919, 172.240], ["M9", 325.919, 173.840], ["M9", 325.919, 175.440], ["M9", 325.919, 177.040], ["M9", 325.919, 178.640], ["M9", 325.919, 180.240], ["M9", 325.919, 181.840], ["M9", 325.919, 183.440], ["M9", 325.919, 185.040], ["M9", 325.919, 186.640], ["M9", 331.919, 172.240], ["M9", 331.919, 173.840], ["M9", 331.919, 175.440], ["M9", 331.919, 177.040], ["M9", 331.919, 178.640], ["M9", 331.919, 180.240], ["M9", 331.919, 181.840], ["M9", 331.919, 183.440], ["M9", 331.919, 185.040], ["M9", 331.919, 186.640], ["M9", 337.919, 172.240], ["M9", 337.919, 173.840], ["M9", 337.919, 175.440], ["M9", 337.919, 177.040], ["M9", 337.919, 178.640], ["M9", 337.919, 180.240], ["M9", 337.919, 181.840], ["M9", 337.919, 183.440], ["M9", 337.919, 185.040], ["M9", 337.919, 186.640], ["M9", 325.919, 272.240], ["M9", 325.919, 273.840], ["M9", 325.919, 275.440], ["M9", 325.919, 277.040], ["M9", 325.919, 278.640], ["M9", 325.919, 280.240], ["M9", 325.919, 281.840], ["M9", 325.919, 283.440], ["M9", 325.919, 285.040], ["M9", 325.919, 286.640], ["M9", 331.919, 272.240], ["M9", 331.919, 273.840], ["M9", 331.919, 275.440], ["M9", 331.919, 277.040], ["M9", 331.919, 278.640], ["M9", 331.919, 280.240], ["M9", 331.919, 281.840], ["M9", 331.919, 283.440], ["M9", 331.919, 285.040], ["M9", 331.919, 286.640], ["M9", 337.919, 272.240], ["M9", 337.919, 273.840], ["M9", 337.919, 275.440], ["M9", 337.919, 277.040], ["M9", 337.919, 278.640], ["M9", 337.919, 280.240], ["M9", 337.919, 281.840], ["M9", 337.919, 283.440], ["M9", 337.919, 285.040], ["M9", 337.919, 286.640], ["M9", 379.919, 22.240], ["M9", 379.919, 23.840], ["M9", 379.919, 25.440], ["M9", 379.919, 27.040], ["M9", 379.919, 28.640], ["M9", 379.919, 30.240], ["M9", 379.919, 31.840], ["M9", 379.919, 33.440], ["M9", 379.919, 35.040], ["M9", 379.919, 36.640], ["M9", 385.919, 22.240], ["M9", 385.919, 23.840], ["M9", 385.919, 25.440], ["M9", 385.919, 27.040], ["M9", 385.919, 28.640], ["M9", 385.919, 30.240], ["M9", 385.919, 31.840], ["M9", 385.919, 33.440], ["M9", 385.919, 35.040], ["M9", 385.919, 36.640], ["M9", 379.919, 122.240], ["M9", 379.919, 123.840], ["M9", 379.919, 125.440], ["M9", 379.919, 127.040], ["M9", 379.919, 128.640], ["M9", 379.919, 130.240], ["M9", 379.919, 131.840], ["M9", 379.919, 133.440], ["M9", 379.919, 135.040], ["M9", 379.919, 136.640], ["M9", 385.919, 122.240], ["M9", 385.919, 123.840], ["M9", 385.919, 125.440], ["M9", 385.919, 127.040], ["M9", 385.919, 128.640], ["M9", 385.919, 130.240], ["M9", 385.919, 131.840], ["M9", 385.919, 133.440], ["M9", 385.919, 135.040], ["M9", 385.919, 136.640], ["M9", 379.919, 222.240], ["M9", 379.919, 223.840], ["M9", 379.919, 225.440], ["M9", 379.919, 227.040], ["M9", 379.919, 228.640], ["M9", 379.919, 230.240], ["M9", 379.919, 231.840], ["M9", 379.919, 233.440], ["M9", 379.919, 235.040], ["M9", 379.919, 236.640], ["M9", 385.919, 222.240], ["M9", 385.919, 223.840], ["M9", 385.919, 225.440], ["M9", 385.919, 227.040], ["M9", 385.919, 228.640], ["M9", 385.919, 230.240], ["M9", 385.919, 231.840], ["M9", 385.919, 233.440], ["M9", 385.919, 235.040], ["M9", 385.919, 236.640], ["M9", 427.919, 72.240], ["M9", 427.919, 73.840], ["M9", 427.919, 75.440], ["M9", 427.919, 77.040], ["M9", 427.919, 78.640], ["M9", 427.919, 80.240], ["M9", 427.919, 81.840], ["M9", 427.919, 83.440], ["M9", 427.919, 85.040], ["M9", 427.919, 86.640], ["M9", 433.919, 72.240], ["M9", 433.919, 73.840], ["M9", 433.919, 75.440], ["M9", 433.919, 77.040], ["M9", 433.919, 78.640], ["M9", 433.919, 80.240], ["M9", 433.919, 81.840], ["M9", 433.919, 83.440], ["M9", 433.919, 85.040], ["M9", 433.919, 86.640], ["M9", 427.919, 172.240], ["M9", 427.919, 173.840], ["M9", 427.919, 175.440], ["M9", 427.919, 177.040], ["M9", 427.919, 178.640], ["M9", 427.919, 180.240], ["M9", 427.919, 181.840], ["M9", 427.919, 183.440], ["M9", 427.919, 185.040], ["M9", 427.919, 186.640], ["M9", 433.919, 172.240], ["M9", 433.919, 173.840], ["M9", 433.919, 175.440], ["M9", 433.919, 177.040], ["M9", 433.919, 178.640], ["M9", 433.919, 180.240], ["M9", 433.919, 181.840], ["M9", 433.919, 183.440], ["M9", 433.919, 185.040], ["M9", 433.919, 186.640], ["M9", 427.919, 272.240], ["M9", 427.919, 273.840], ["M9", 427.919, 275.440], ["M9", 427.919, 277.040], ["M9", 427.919, 278.640], ["M9", 427.919, 280.240], ["M9", 427.919, 281.840], ["M9", 427.919, 283.440], ["M9", 427.919, 285.040], ["M9", 427.919, 286.640], ["M9", 433.919, 272.240], ["M9", 433.919, 273.840], ["M9", 433.919, 275.440], ["M9", 433.919, 277.040], ["M9", 433.919, 278.640], ["M9", 433.919, 280.240], ["M9", 433.919, 281.840], ["M9", 433.919, 283.440], ["M9", 433.919, 285.040], ["M9", 433.919, 286.640], ["M9", 475.919, 22.240], ["M9", 475.919, 23.840], ["M9", 475.919, 25.440], ["M9", 475.919, 27.040], ["M9", 475.919, 28.640], ["M9", 475.919, 30.240], ["M9", 475.919, 31.840], ["M9", 475.919, 33.440], ["M9", 475.919, 35.040], ["M9", 475.919, 36.640], ["M9", 481.919, 22.240], ["M9", 481.919, 23.840], ["M9", 481.919, 25.440], ["M9", 481.919, 27.040], ["M9", 481.919, 28.640], ["M9", 481.919, 30.240], ["M9", 481.919, 31.840], ["M9", 481.919, 33.440], ["M9", 481.919, 35.040], ["M9", 481.919, 36.640], ["M9", 487.919, 22.240], ["M9", 487.919, 23.840], ["M9", 487.919, 25.440], ["M9", 487.919, 27.040], ["M9", 487.919, 28.640], ["M9", 487.919, 30.240], ["M9", 487.919, 31.840], ["M9", 487.919, 33.440], ["M9", 487.919, 35.040], ["M9", 487.919, 36.640], ["M9", 475.919, 122.240], ["M9", 475.919, 123.840], ["M9", 475.919, 125.440], ["M9", 475.919, 127.040], ["M9", 475.919, 128.640], ["M9", 475.919, 130.240], ["M9", 475.919, 131.840], ["M9", 475.919, 133.440], ["M9", 475.919, 135.040], ["M9", 475.919, 136.640], ["M9", 481.919, 122.240], ["M9", 481.919, 123.840], ["M9", 481.919, 125.440], ["M9", 481.919, 127.040], ["M9", 481.919, 128.640], ["M9", 481.919, 130.240], ["M9", 481.919, 131.840], ["M9", 481.919, 133.440], ["M9", 481.919, 135.040], ["M9", 481.919, 136.640], ["M9", 487.919, 122.240], ["M9", 487.919, 123.840], ["M9", 487.919, 125.440], ["M9", 487.919, 127.040], ["M9", 487.919, 128.640], ["M9", 487.919, 130.240], ["M9", 487.919, 131.840], ["M9", 487.919, 133.440], ["M9", 487.919, 135.040], ["M9", 487.919, 136.640], ["M9", 475.919, 222.240], ["M9", 475.919, 223.840], ["M9", 475.919, 225.440], ["M9", 475.919, 227.040], ["M9", 475.919, 228.640], ["M9", 475.919, 230.240], ["M9", 475.919, 231.840], ["M9", 475.919, 233.440], ["M9", 475.919, 235.040], ["M9", 475.919, 236.640], ["M9", 481.919, 222.240], ["M9", 481.919, 223.840], ["M9", 481.919, 225.440], ["M9", 481.919, 227.040], ["M9", 481.919, 228.640], ["M9", 481.919, 230.240], ["M9", 481.919, 231.840], ["M9", 481.919, 233.440], ["M9", 481.919, 235.040], ["M9", 481.919, 236.640], ["M9", 487.919, 222.240], ["M9", 487.919, 223.840], ["M9", 487.919, 225.440], ["M9", 487.919, 227.040], ["M9", 487.919, 228.640], ["M9", 487.919, 230.240], ["M9", 487.919, 231.840], ["M9", 487.919, 233.440], ["M9", 487.919, 235.040], ["M9", 487.919, 236.640]]
