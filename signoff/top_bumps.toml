# Feed points of the bump array, written by flow/top/power_grid.tcl as build/top/bumps.toml; copy it here
# again whenever the die changes (scripts/check_floorplan.py compares the two)
[power]
sources.VDD = [["M9", 29.419, 23.440], ["M9", 29.419, 26.440], ["M9", 29.419, 29.440], ["M9", 29.419, 32.440], ["M9", 29.419, 35.440], ["M9", 29.419, 123.440], ["M9", 29.419, 126.440], ["M9", 29.419, 129.440], ["M9", 29.419, 132.440], ["M9", 29.419, 135.440], ["M9", 29.419, 223.440], ["M9", 29.419, 226.440], ["M9", 29.419, 229.440], ["M9", 29.419, 232.440], ["M9", 29.419, 235.440], ["M9", 79.419, 73.440], ["M9", 79.419, 76.440], ["M9", 79.419, 79.440], ["M9", 79.419, 82.440], ["M9", 79.419, 85.440], ["M9", 79.419, 173.440], ["M9", 79.419, 176.440], ["M9", 79.419, 179.440], ["M9", 79.419, 182.440], ["M9", 79.419, 185.440], ["M9", 79.419, 273.440], ["M9", 79.419, 276.440], ["M9", 79.419, 279.440], ["M9", 79.419, 282.440], ["M9", 79.419, 285.440], ["M9", 129.419, 23.440], ["M9", 129.419, 26.440], ["M9", 129.419, 29.440], ["M9", 129.419, 32.440], ["M9", 129.419, 35.440], ["M9", 129.419, 123.440], ["M9", 129.419, 126.440], ["M9", 129.419, 129.440], ["M9", 129.419, 132.440], ["M9", 129.419, 135.440], ["M9", 129.419, 223.440], ["M9", 129.419, 226.440], ["M9", 129.419, 229.440], ["M9", 129.419, 232.440], ["M9", 129.419, 235.440], ["M9", 179.419, 73.440], ["M9", 179.419, 76.440], ["M9", 179.419, 79.440], ["M9", 179.419, 82.440], ["M9", 179.419, 85.440], ["M9", 179.419, 173.440], ["M9", 179.419, 176.440], ["M9", 179.419, 179.440], ["M9", 179.419, 182.440], ["M9", 179.419, 185.440], ["M9", 179.419, 273.440], ["M9", 179.419, 276.440], ["M9", 179.419, 279.440], ["M9", 179.419, 282.440], ["M9", 179.419, 285.440], ["M9", 229.419, 23.440], ["M9", 229.419, 26.440], ["M9", 229.419, 29.440], ["M9", 229.419, 32.440], ["M9", 229.419, 35.440], ["M9", 229.419, 123.440], ["M9", 229.419, 126.440], ["M9", 229.419, 129.440], ["M9", 229.419, 132.440], ["M9", 229.419, 135.440], ["M9", 229.419, 223.440], ["M9", 229.419, 226.440], ["M9", 229.419, 229.440], ["M9", 229.419, 232.440], ["M9", 229.419, 235.440], ["M9", 279.419, 73.440], ["M9", 279.419, 76.440], ["M9", 279.419, 79.440], ["M9", 279.419, 82.440], ["M9", 279.419, 85.440], ["M9", 279.419, 173.440], ["M9", 279.419, 176.440], ["M9", 279.419, 179.440], ["M9", 279.419, 182.440], ["M9", 279.419, 185.440], ["M9", 279.419, 273.440], ["M9", 279.419, 276.440], ["M9", 279.419, 279.440], ["M9", 279.419, 282.440], ["M9", 279.419, 285.440], ["M9", 329.419, 23.440], ["M9", 329.419, 26.440], ["M9", 329.419, 29.440], ["M9", 329.419, 32.440], ["M9", 329.419, 35.440], ["M9", 329.419, 123.440], ["M9", 329.419, 126.440], ["M9", 329.419, 129.440], ["M9", 329.419, 132.440], ["M9", 329.419, 135.440], ["M9", 329.419, 223.440], ["M9", 329.419, 226.440], ["M9", 329.419, 229.440], ["M9", 329.419, 232.440], ["M9", 329.419, 235.440], ["M9", 379.419, 73.440], ["M9", 379.419, 76.440], ["M9", 379.419, 79.440], ["M9", 379.419, 82.440], ["M9", 379.419, 85.440], ["M9", 379.419, 173.440], ["M9", 379.419, 176.440], ["M9", 379.419, 179.440], ["M9", 379.419, 182.440], ["M9", 379.419, 185.440], ["M9", 379.419, 273.440], ["M9", 379.419, 276.440], ["M9", 379.419, 279.440], ["M9", 379.419, 282.440], ["M9", 379.419, 285.440], ["M9", 429.419, 23.440], ["M9", 429.419, 26.440], ["M9", 429.419, 29.440], ["M9", 429.419, 32.440], ["M9", 429.419, 35.440], ["M9", 429.419, 123.440], ["M9", 429.419, 126.440], ["M9", 429.419, 129.440], ["M9", 429.419, 132.440], ["M9", 429.419, 135.440], ["M9", 429.419, 223.440], ["M9", 429.419, 226.440], ["M9", 429.419, 229.440], ["M9", 429.419, 232.440], ["M9", 429.419, 235.440], ["M9", 479.419, 73.440], ["M9", 479.419, 76.440], ["M9", 479.419, 79.440], ["M9", 479.419, 82.440], ["M9", 479.419, 85.440], ["M9", 479.419, 173.440], ["M9", 479.419, 176.440], ["M9", 479.419, 179.440], ["M9", 479.419, 182.440], ["M9", 479.419, 185.440], ["M9", 479.419, 273.440], ["M9", 479.419, 276.440], ["M9", 479.419, 279.440], ["M9", 479.419, 282.440], ["M9", 479.419, 285.440]]
sources.VSS = [["M9", 33.419, 73.440], ["M9", 33.419, 76.440], ["M9", 33.419, 79.440], ["M9", 33.419, 82.440], ["M9", 33.419, 85.440], ["M9", 33.419, 173.440], ["M9", 33.419, 176.440], ["M9", 33.419, 179.440], ["M9", 33.419, 182.440], ["M9", 33.419, 185.440], ["M9", 33.419, 273.440], ["M9", 33.419, 276.440], ["M9", 33.419, 279.440], ["M9", 33.419, 282.440], ["M9", 33.419, 285.440], ["M9", 83.419, 23.440], ["M9", 83.419, 26.440], ["M9", 83.419, 29.440], ["M9", 83.419, 32.440], ["M9", 83.419, 35.440], ["M9", 83.419, 123.440], ["M9", 83.419, 126.440], ["M9", 83.419, 129.440], ["M9", 83.419, 132.440], ["M9", 83.419, 135.440], ["M9", 83.419, 223.440], ["M9", 83.419, 226.440], ["M9", 83.419, 229.440], ["M9", 83.419, 232.440], ["M9", 83.419, 235.440], ["M9", 133.419, 73.440], ["M9", 133.419, 76.440], ["M9", 133.419, 79.440], ["M9", 133.419, 82.440], ["M9", 133.419, 85.440], ["M9", 133.419, 173.440], ["M9", 133.419, 176.440], ["M9", 133.419, 179.440], ["M9", 133.419, 182.440], ["M9", 133.419, 185.440], ["M9", 133.419, 273.440], ["M9", 133.419, 276.440], ["M9", 133.419, 279.440], ["M9", 133.419, 282.440], ["M9", 133.419, 285.440], ["M9", 183.419, 23.440], ["M9", 183.419, 26.440], ["M9", 183.419, 29.440], ["M9", 183.419, 32.440], ["M9", 183.419, 35.440], ["M9", 183.419, 123.440], ["M9", 183.419, 126.440], ["M9", 183.419, 129.440], ["M9", 183.419, 132.440], ["M9", 183.419, 135.440], ["M9", 183.419, 223.440], ["M9", 183.419, 226.440], ["M9", 183.419, 229.440], ["M9", 183.419, 232.440], ["M9", 183.419, 235.440], ["M9", 233.419, 73.440], ["M9", 233.419, 76.440], ["M9", 233.419, 79.440], ["M9", 233.419, 82.440], ["M9", 233.419, 85.440], ["M9", 233.419, 173.440], ["M9", 233.419, 176.440], ["M9", 233.419, 179.440], ["M9", 233.419, 182.440], ["M9", 233.419, 185.440], ["M9", 233.419, 273.440], ["M9", 233.419, 276.440], ["M9", 233.419, 279.440], ["M9", 233.419, 282.440], ["M9", 233.419, 285.440], ["M9", 283.419, 23.440], ["M9", 283.419, 26.440], ["M9", 283.419, 29.440], ["M9", 283.419, 32.440], ["M9", 283.419, 35.440], ["M9", 283.419, 123.440], ["M9", 283.419, 126.440], ["M9", 283.419, 129.440], ["M9", 283.419, 132.440], ["M9", 283.419, 135.440], ["M9", 283.419, 223.440], ["M9", 283.419, 226.440], ["M9", 283.419, 229.440], ["M9", 283.419, 232.440], ["M9", 283.419, 235.440], ["M9", 333.419, 73.440], ["M9", 333.419, 76.440], ["M9", 333.419, 79.440], ["M9", 333.419, 82.440], ["M9", 333.419, 85.440], ["M9", 333.419, 173.440], ["M9", 333.419, 176.440], ["M9", 333.419, 179.440], ["M9", 333.419, 182.440], ["M9", 333.419, 185.440], ["M9", 333.419, 273.440], ["M9", 333.419, 276.440], ["M9", 333.419, 279.440], ["M9", 333.419, 282.440], ["M9", 333.419, 285.440], ["M9", 383.419, 23.440], ["M9", 383.419, 26.440], ["M9", 383.419, 29.440], ["M9", 383.419, 32.440], ["M9", 383.419, 35.440], ["M9", 383.419, 123.440], ["M9", 383.419, 126.440], ["M9", 383.419, 129.440], ["M9", 383.419, 132.440], ["M9", 383.419, 135.440], ["M9", 383.419, 223.440], ["M9", 383.419, 226.440], ["M9", 383.419, 229.440], ["M9", 383.419, 232.440], ["M9", 383.419, 235.440], ["M9", 433.419, 73.440], ["M9", 433.419, 76.440], ["M9", 433.419, 79.440], ["M9", 433.419, 82.440], ["M9", 433.419, 85.440], ["M9", 433.419, 173.440], ["M9", 433.419, 176.440], ["M9", 433.419, 179.440], ["M9", 433.419, 182.440], ["M9", 433.419, 185.440], ["M9", 433.419, 273.440], ["M9", 433.419, 276.440], ["M9", 433.419, 279.440], ["M9", 433.419, 282.440], ["M9", 433.419, 285.440], ["M9", 483.419, 23.440], ["M9", 483.419, 26.440], ["M9", 483.419, 29.440], ["M9", 483.419, 32.440], ["M9", 483.419, 35.440], ["M9", 483.419, 123.440], ["M9", 483.419, 126.440], ["M9", 483.419, 129.440], ["M9", 483.419, 132.440], ["M9", 483.419, 135.440], ["M9", 483.419, 223.440], ["M9", 483.419, 226.440], ["M9", 483.419, 229.440], ["M9", 483.419, 232.440], ["M9", 483.419, 235.440]]
