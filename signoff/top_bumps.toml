# Feed points of the bump array, written by flow/top/power_grid.tcl as build/top/bumps.toml; copy it here
# again whenever the die changes (scripts/check_floorplan.py compares the two)
[power]
sources.VDD = [["M9", 29.095, 22.765], ["M9", 29.095, 25.765], ["M9", 29.095, 28.765], ["M9", 29.095, 31.765], ["M9", 29.095, 34.765], ["M9", 29.095, 122.765], ["M9", 29.095, 125.765], ["M9", 29.095, 128.765], ["M9", 29.095, 131.765], ["M9", 29.095, 134.765], ["M9", 29.095, 222.765], ["M9", 29.095, 225.765], ["M9", 29.095, 228.765], ["M9", 29.095, 231.765], ["M9", 29.095, 234.765], ["M9", 79.095, 72.765], ["M9", 79.095, 75.765], ["M9", 79.095, 78.765], ["M9", 79.095, 81.765], ["M9", 79.095, 84.765], ["M9", 79.095, 172.765], ["M9", 79.095, 175.765], ["M9", 79.095, 178.765], ["M9", 79.095, 181.765], ["M9", 79.095, 184.765], ["M9", 79.095, 272.765], ["M9", 79.095, 275.765], ["M9", 79.095, 278.765], ["M9", 79.095, 281.765], ["M9", 79.095, 284.765], ["M9", 129.095, 22.765], ["M9", 129.095, 25.765], ["M9", 129.095, 28.765], ["M9", 129.095, 31.765], ["M9", 129.095, 34.765], ["M9", 129.095, 122.765], ["M9", 129.095, 125.765], ["M9", 129.095, 128.765], ["M9", 129.095, 131.765], ["M9", 129.095, 134.765], ["M9", 129.095, 222.765], ["M9", 129.095, 225.765], ["M9", 129.095, 228.765], ["M9", 129.095, 231.765], ["M9", 129.095, 234.765], ["M9", 179.095, 72.765], ["M9", 179.095, 75.765], ["M9", 179.095, 78.765], ["M9", 179.095, 81.765], ["M9", 179.095, 84.765], ["M9", 179.095, 172.765], ["M9", 179.095, 175.765], ["M9", 179.095, 178.765], ["M9", 179.095, 181.765], ["M9", 179.095, 184.765], ["M9", 179.095, 272.765], ["M9", 179.095, 275.765], ["M9", 179.095, 278.765], ["M9", 179.095, 281.765], ["M9", 179.095, 284.765], ["M9", 229.095, 22.765], ["M9", 229.095, 25.765], ["M9", 229.095, 28.765], ["M9", 229.095, 31.765], ["M9", 229.095, 34.765], ["M9", 229.095, 122.765], ["M9", 229.095, 125.765], ["M9", 229.095, 128.765], ["M9", 229.095, 131.765], ["M9", 229.095, 134.765], ["M9", 229.095, 222.765], ["M9", 229.095, 225.765], ["M9", 229.095, 228.765], ["M9", 229.095, 231.765], ["M9", 229.095, 234.765], ["M9", 279.095, 72.765], ["M9", 279.095, 75.765], ["M9", 279.095, 78.765], ["M9", 279.095, 81.765], ["M9", 279.095, 84.765], ["M9", 279.095, 172.765], ["M9", 279.095, 175.765], ["M9", 279.095, 178.765], ["M9", 279.095, 181.765], ["M9", 279.095, 184.765], ["M9", 279.095, 272.765], ["M9", 279.095, 275.765], ["M9", 279.095, 278.765], ["M9", 279.095, 281.765], ["M9", 279.095, 284.765], ["M9", 329.095, 22.765], ["M9", 329.095, 25.765], ["M9", 329.095, 28.765], ["M9", 329.095, 31.765], ["M9", 329.095, 34.765], ["M9", 329.095, 122.765], ["M9", 329.095, 125.765], ["M9", 329.095, 128.765], ["M9", 329.095, 131.765], ["M9", 329.095, 134.765], ["M9", 329.095, 222.765], ["M9", 329.095, 225.765], ["M9", 329.095, 228.765], ["M9", 329.095, 231.765], ["M9", 329.095, 234.765], ["M9", 379.095, 72.765], ["M9", 379.095, 75.765], ["M9", 379.095, 78.765], ["M9", 379.095, 81.765], ["M9", 379.095, 84.765], ["M9", 379.095, 172.765], ["M9", 379.095, 175.765], ["M9", 379.095, 178.765], ["M9", 379.095, 181.765], ["M9", 379.095, 184.765], ["M9", 379.095, 272.765], ["M9", 379.095, 275.765], ["M9", 379.095, 278.765], ["M9", 379.095, 281.765], ["M9", 379.095, 284.765], ["M9", 429.095, 22.765], ["M9", 429.095, 25.765], ["M9", 429.095, 28.765], ["M9", 429.095, 31.765], ["M9", 429.095, 34.765], ["M9", 429.095, 122.765], ["M9", 429.095, 125.765], ["M9", 429.095, 128.765], ["M9", 429.095, 131.765], ["M9", 429.095, 134.765], ["M9", 429.095, 222.765], ["M9", 429.095, 225.765], ["M9", 429.095, 228.765], ["M9", 429.095, 231.765], ["M9", 429.095, 234.765], ["M9", 479.095, 72.765], ["M9", 479.095, 75.765], ["M9", 479.095, 78.765], ["M9", 479.095, 81.765], ["M9", 479.095, 84.765], ["M9", 479.095, 172.765], ["M9", 479.095, 175.765], ["M9", 479.095, 178.765], ["M9", 479.095, 181.765], ["M9", 479.095, 184.765], ["M9", 479.095, 272.765], ["M9", 479.095, 275.765], ["M9", 479.095, 278.765], ["M9", 479.095, 281.765], ["M9", 479.095, 284.765]]
sources.VSS = [["M9", 33.095, 72.765], ["M9", 33.095, 75.765], ["M9", 33.095, 78.765], ["M9", 33.095, 81.765], ["M9", 33.095, 84.765], ["M9", 33.095, 172.765], ["M9", 33.095, 175.765], ["M9", 33.095, 178.765], ["M9", 33.095, 181.765], ["M9", 33.095, 184.765], ["M9", 33.095, 272.765], ["M9", 33.095, 275.765], ["M9", 33.095, 278.765], ["M9", 33.095, 281.765], ["M9", 33.095, 284.765], ["M9", 83.095, 22.765], ["M9", 83.095, 25.765], ["M9", 83.095, 28.765], ["M9", 83.095, 31.765], ["M9", 83.095, 34.765], ["M9", 83.095, 122.765], ["M9", 83.095, 125.765], ["M9", 83.095, 128.765], ["M9", 83.095, 131.765], ["M9", 83.095, 134.765], ["M9", 83.095, 222.765], ["M9", 83.095, 225.765], ["M9", 83.095, 228.765], ["M9", 83.095, 231.765], ["M9", 83.095, 234.765], ["M9", 133.095, 72.765], ["M9", 133.095, 75.765], ["M9", 133.095, 78.765], ["M9", 133.095, 81.765], ["M9", 133.095, 84.765], ["M9", 133.095, 172.765], ["M9", 133.095, 175.765], ["M9", 133.095, 178.765], ["M9", 133.095, 181.765], ["M9", 133.095, 184.765], ["M9", 133.095, 272.765], ["M9", 133.095, 275.765], ["M9", 133.095, 278.765], ["M9", 133.095, 281.765], ["M9", 133.095, 284.765], ["M9", 183.095, 22.765], ["M9", 183.095, 25.765], ["M9", 183.095, 28.765], ["M9", 183.095, 31.765], ["M9", 183.095, 34.765], ["M9", 183.095, 122.765], ["M9", 183.095, 125.765], ["M9", 183.095, 128.765], ["M9", 183.095, 131.765], ["M9", 183.095, 134.765], ["M9", 183.095, 222.765], ["M9", 183.095, 225.765], ["M9", 183.095, 228.765], ["M9", 183.095, 231.765], ["M9", 183.095, 234.765], ["M9", 233.095, 72.765], ["M9", 233.095, 75.765], ["M9", 233.095, 78.765], ["M9", 233.095, 81.765], ["M9", 233.095, 84.765], ["M9", 233.095, 172.765], ["M9", 233.095, 175.765], ["M9", 233.095, 178.765], ["M9", 233.095, 181.765], ["M9", 233.095, 184.765], ["M9", 233.095, 272.765], ["M9", 233.095, 275.765], ["M9", 233.095, 278.765], ["M9", 233.095, 281.765], ["M9", 233.095, 284.765], ["M9", 283.095, 22.765], ["M9", 283.095, 25.765], ["M9", 283.095, 28.765], ["M9", 283.095, 31.765], ["M9", 283.095, 34.765], ["M9", 283.095, 122.765], ["M9", 283.095, 125.765], ["M9", 283.095, 128.765], ["M9", 283.095, 131.765], ["M9", 283.095, 134.765], ["M9", 283.095, 222.765], ["M9", 283.095, 225.765], ["M9", 283.095, 228.765], ["M9", 283.095, 231.765], ["M9", 283.095, 234.765], ["M9", 333.095, 72.765], ["M9", 333.095, 75.765], ["M9", 333.095, 78.765], ["M9", 333.095, 81.765], ["M9", 333.095, 84.765], ["M9", 333.095, 172.765], ["M9", 333.095, 175.765], ["M9", 333.095, 178.765], ["M9", 333.095, 181.765], ["M9", 333.095, 184.765], ["M9", 333.095, 272.765], ["M9", 333.095, 275.765], ["M9", 333.095, 278.765], ["M9", 333.095, 281.765], ["M9", 333.095, 284.765], ["M9", 383.095, 22.765], ["M9", 383.095, 25.765], ["M9", 383.095, 28.765], ["M9", 383.095, 31.765], ["M9", 383.095, 34.765], ["M9", 383.095, 122.765], ["M9", 383.095, 125.765], ["M9", 383.095, 128.765], ["M9", 383.095, 131.765], ["M9", 383.095, 134.765], ["M9", 383.095, 222.765], ["M9", 383.095, 225.765], ["M9", 383.095, 228.765], ["M9", 383.095, 231.765], ["M9", 383.095, 234.765], ["M9", 433.095, 72.765], ["M9", 433.095, 75.765], ["M9", 433.095, 78.765], ["M9", 433.095, 81.765], ["M9", 433.095, 84.765], ["M9", 433.095, 172.765], ["M9", 433.095, 175.765], ["M9", 433.095, 178.765], ["M9", 433.095, 181.765], ["M9", 433.095, 184.765], ["M9", 433.095, 272.765], ["M9", 433.095, 275.765], ["M9", 433.095, 278.765], ["M9", 433.095, 281.765], ["M9", 433.095, 284.765], ["M9", 483.095, 22.765], ["M9", 483.095, 25.765], ["M9", 483.095, 28.765], ["M9", 483.095, 31.765], ["M9", 483.095, 34.765], ["M9", 483.095, 122.765], ["M9", 483.095, 125.765], ["M9", 483.095, 128.765], ["M9", 483.095, 131.765], ["M9", 483.095, 134.765], ["M9", 483.095, 222.765], ["M9", 483.095, 225.765], ["M9", 483.095, 228.765], ["M9", 483.095, 231.765], ["M9", 483.095, 234.765]]
