# Feed points of the bump array, written by flow/top/power_grid.tcl as build/top/bumps.toml; copy it here
# again whenever the die changes (scripts/check_floorplan.py compares the two)
[power]
sources.VDD = [["M9", 44.595, 22.065], ["M9", 44.595, 25.065], ["M9", 44.595, 28.065], ["M9", 44.595, 31.065], ["M9", 44.595, 34.065], ["M9", 44.595, 122.065], ["M9", 44.595, 125.065], ["M9", 44.595, 128.065], ["M9", 44.595, 131.065], ["M9", 44.595, 134.065], ["M9", 44.595, 222.065], ["M9", 44.595, 225.065], ["M9", 44.595, 228.065], ["M9", 44.595, 231.065], ["M9", 44.595, 234.065], ["M9", 44.595, 322.065], ["M9", 44.595, 325.065], ["M9", 44.595, 328.065], ["M9", 44.595, 331.065], ["M9", 44.595, 334.065], ["M9", 94.595, 72.065], ["M9", 94.595, 75.065], ["M9", 94.595, 78.065], ["M9", 94.595, 81.065], ["M9", 94.595, 84.065], ["M9", 94.595, 172.065], ["M9", 94.595, 175.065], ["M9", 94.595, 178.065], ["M9", 94.595, 181.065], ["M9", 94.595, 184.065], ["M9", 94.595, 272.065], ["M9", 94.595, 275.065], ["M9", 94.595, 278.065], ["M9", 94.595, 281.065], ["M9", 94.595, 284.065], ["M9", 144.595, 22.065], ["M9", 144.595, 25.065], ["M9", 144.595, 28.065], ["M9", 144.595, 31.065], ["M9", 144.595, 34.065], ["M9", 144.595, 122.065], ["M9", 144.595, 125.065], ["M9", 144.595, 128.065], ["M9", 144.595, 131.065], ["M9", 144.595, 134.065], ["M9", 144.595, 222.065], ["M9", 144.595, 225.065], ["M9", 144.595, 228.065], ["M9", 144.595, 231.065], ["M9", 144.595, 234.065], ["M9", 144.595, 322.065], ["M9", 144.595, 325.065], ["M9", 144.595, 328.065], ["M9", 144.595, 331.065], ["M9", 144.595, 334.065], ["M9", 194.595, 72.065], ["M9", 194.595, 75.065], ["M9", 194.595, 78.065], ["M9", 194.595, 81.065], ["M9", 194.595, 84.065], ["M9", 194.595, 172.065], ["M9", 194.595, 175.065], ["M9", 194.595, 178.065], ["M9", 194.595, 181.065], ["M9", 194.595, 184.065], ["M9", 194.595, 272.065], ["M9", 194.595, 275.065], ["M9", 194.595, 278.065], ["M9", 194.595, 281.065], ["M9", 194.595, 284.065], ["M9", 244.595, 22.065], ["M9", 244.595, 25.065], ["M9", 244.595, 28.065], ["M9", 244.595, 31.065], ["M9", 244.595, 34.065], ["M9", 244.595, 122.065], ["M9", 244.595, 125.065], ["M9", 244.595, 128.065], ["M9", 244.595, 131.065], ["M9", 244.595, 134.065], ["M9", 244.595, 222.065], ["M9", 244.595, 225.065], ["M9", 244.595, 228.065], ["M9", 244.595, 231.065], ["M9", 244.595, 234.065], ["M9", 244.595, 322.065], ["M9", 244.595, 325.065], ["M9", 244.595, 328.065], ["M9", 244.595, 331.065], ["M9", 244.595, 334.065], ["M9", 294.595, 72.065], ["M9", 294.595, 75.065], ["M9", 294.595, 78.065], ["M9", 294.595, 81.065], ["M9", 294.595, 84.065], ["M9", 294.595, 172.065], ["M9", 294.595, 175.065], ["M9", 294.595, 178.065], ["M9", 294.595, 181.065], ["M9", 294.595, 184.065], ["M9", 294.595, 272.065], ["M9", 294.595, 275.065], ["M9", 294.595, 278.065], ["M9", 294.595, 281.065], ["M9", 294.595, 284.065], ["M9", 344.595, 22.065], ["M9", 344.595, 25.065], ["M9", 344.595, 28.065], ["M9", 344.595, 31.065], ["M9", 344.595, 34.065], ["M9", 344.595, 122.065], ["M9", 344.595, 125.065], ["M9", 344.595, 128.065], ["M9", 344.595, 131.065], ["M9", 344.595, 134.065], ["M9", 344.595, 222.065], ["M9", 344.595, 225.065], ["M9", 344.595, 228.065], ["M9", 344.595, 231.065], ["M9", 344.595, 234.065], ["M9", 344.595, 322.065], ["M9", 344.595, 325.065], ["M9", 344.595, 328.065], ["M9", 344.595, 331.065], ["M9", 344.595, 334.065], ["M9", 394.595, 72.065], ["M9", 394.595, 75.065], ["M9", 394.595, 78.065], ["M9", 394.595, 81.065], ["M9", 394.595, 84.065], ["M9", 394.595, 172.065], ["M9", 394.595, 175.065], ["M9", 394.595, 178.065], ["M9", 394.595, 181.065], ["M9", 394.595, 184.065], ["M9", 394.595, 272.065], ["M9", 394.595, 275.065], ["M9", 394.595, 278.065], ["M9", 394.595, 281.065], ["M9", 394.595, 284.065], ["M9", 444.595, 22.065], ["M9", 444.595, 25.065], ["M9", 444.595, 28.065], ["M9", 444.595, 31.065], ["M9", 444.595, 34.065], ["M9", 444.595, 122.065], ["M9", 444.595, 125.065], ["M9", 444.595, 128.065], ["M9", 444.595, 131.065], ["M9", 444.595, 134.065], ["M9", 444.595, 222.065], ["M9", 444.595, 225.065], ["M9", 444.595, 228.065], ["M9", 444.595, 231.065], ["M9", 444.595, 234.065], ["M9", 444.595, 322.065], ["M9", 444.595, 325.065], ["M9", 444.595, 328.065], ["M9", 444.595, 331.065], ["M9", 444.595, 334.065], ["M9", 494.595, 72.065], ["M9", 494.595, 75.065], ["M9", 494.595, 78.065], ["M9", 494.595, 81.065], ["M9", 494.595, 84.065], ["M9", 494.595, 172.065], ["M9", 494.595, 175.065], ["M9", 494.595, 178.065], ["M9", 494.595, 181.065], ["M9", 494.595, 184.065], ["M9", 494.595, 272.065], ["M9", 494.595, 275.065], ["M9", 494.595, 278.065], ["M9", 494.595, 281.065], ["M9", 494.595, 284.065], ["M9", 544.595, 22.065], ["M9", 544.595, 25.065], ["M9", 544.595, 28.065], ["M9", 544.595, 31.065], ["M9", 544.595, 34.065], ["M9", 544.595, 122.065], ["M9", 544.595, 125.065], ["M9", 544.595, 128.065], ["M9", 544.595, 131.065], ["M9", 544.595, 134.065], ["M9", 544.595, 222.065], ["M9", 544.595, 225.065], ["M9", 544.595, 228.065], ["M9", 544.595, 231.065], ["M9", 544.595, 234.065], ["M9", 544.595, 322.065], ["M9", 544.595, 325.065], ["M9", 544.595, 328.065], ["M9", 544.595, 331.065], ["M9", 544.595, 334.065]]
sources.VSS = [["M9", 48.595, 72.065], ["M9", 48.595, 75.065], ["M9", 48.595, 78.065], ["M9", 48.595, 81.065], ["M9", 48.595, 84.065], ["M9", 48.595, 172.065], ["M9", 48.595, 175.065], ["M9", 48.595, 178.065], ["M9", 48.595, 181.065], ["M9", 48.595, 184.065], ["M9", 48.595, 272.065], ["M9", 48.595, 275.065], ["M9", 48.595, 278.065], ["M9", 48.595, 281.065], ["M9", 48.595, 284.065], ["M9", 98.595, 22.065], ["M9", 98.595, 25.065], ["M9", 98.595, 28.065], ["M9", 98.595, 31.065], ["M9", 98.595, 34.065], ["M9", 98.595, 122.065], ["M9", 98.595, 125.065], ["M9", 98.595, 128.065], ["M9", 98.595, 131.065], ["M9", 98.595, 134.065], ["M9", 98.595, 222.065], ["M9", 98.595, 225.065], ["M9", 98.595, 228.065], ["M9", 98.595, 231.065], ["M9", 98.595, 234.065], ["M9", 98.595, 322.065], ["M9", 98.595, 325.065], ["M9", 98.595, 328.065], ["M9", 98.595, 331.065], ["M9", 98.595, 334.065], ["M9", 148.595, 72.065], ["M9", 148.595, 75.065], ["M9", 148.595, 78.065], ["M9", 148.595, 81.065], ["M9", 148.595, 84.065], ["M9", 148.595, 172.065], ["M9", 148.595, 175.065], ["M9", 148.595, 178.065], ["M9", 148.595, 181.065], ["M9", 148.595, 184.065], ["M9", 148.595, 272.065], ["M9", 148.595, 275.065], ["M9", 148.595, 278.065], ["M9", 148.595, 281.065], ["M9", 148.595, 284.065], ["M9", 198.595, 22.065], ["M9", 198.595, 25.065], ["M9", 198.595, 28.065], ["M9", 198.595, 31.065], ["M9", 198.595, 34.065], ["M9", 198.595, 122.065], ["M9", 198.595, 125.065], ["M9", 198.595, 128.065], ["M9", 198.595, 131.065], ["M9", 198.595, 134.065], ["M9", 198.595, 222.065], ["M9", 198.595, 225.065], ["M9", 198.595, 228.065], ["M9", 198.595, 231.065], ["M9", 198.595, 234.065], ["M9", 198.595, 322.065], ["M9", 198.595, 325.065], ["M9", 198.595, 328.065], ["M9", 198.595, 331.065], ["M9", 198.595, 334.065], ["M9", 248.595, 72.065], ["M9", 248.595, 75.065], ["M9", 248.595, 78.065], ["M9", 248.595, 81.065], ["M9", 248.595, 84.065], ["M9", 248.595, 172.065], ["M9", 248.595, 175.065], ["M9", 248.595, 178.065], ["M9", 248.595, 181.065], ["M9", 248.595, 184.065], ["M9", 248.595, 272.065], ["M9", 248.595, 275.065], ["M9", 248.595, 278.065], ["M9", 248.595, 281.065], ["M9", 248.595, 284.065], ["M9", 298.595, 22.065], ["M9", 298.595, 25.065], ["M9", 298.595, 28.065], ["M9", 298.595, 31.065], ["M9", 298.595, 34.065], ["M9", 298.595, 122.065], ["M9", 298.595, 125.065], ["M9", 298.595, 128.065], ["M9", 298.595, 131.065], ["M9", 298.595, 134.065], ["M9", 298.595, 222.065], ["M9", 298.595, 225.065], ["M9", 298.595, 228.065], ["M9", 298.595, 231.065], ["M9", 298.595, 234.065], ["M9", 298.595, 322.065], ["M9", 298.595, 325.065], ["M9", 298.595, 328.065], ["M9", 298.595, 331.065], ["M9", 298.595, 334.065], ["M9", 348.595, 72.065], ["M9", 348.595, 75.065], ["M9", 348.595, 78.065], ["M9", 348.595, 81.065], ["M9", 348.595, 84.065], ["M9", 348.595, 172.065], ["M9", 348.595, 175.065], ["M9", 348.595, 178.065], ["M9", 348.595, 181.065], ["M9", 348.595, 184.065], ["M9", 348.595, 272.065], ["M9", 348.595, 275.065], ["M9", 348.595, 278.065], ["M9", 348.595, 281.065], ["M9", 348.595, 284.065], ["M9", 398.595, 22.065], ["M9", 398.595, 25.065], ["M9", 398.595, 28.065], ["M9", 398.595, 31.065], ["M9", 398.595, 34.065], ["M9", 398.595, 122.065], ["M9", 398.595, 125.065], ["M9", 398.595, 128.065], ["M9", 398.595, 131.065], ["M9", 398.595, 134.065], ["M9", 398.595, 222.065], ["M9", 398.595, 225.065], ["M9", 398.595, 228.065], ["M9", 398.595, 231.065], ["M9", 398.595, 234.065], ["M9", 398.595, 322.065], ["M9", 398.595, 325.065], ["M9", 398.595, 328.065], ["M9", 398.595, 331.065], ["M9", 398.595, 334.065], ["M9", 448.595, 72.065], ["M9", 448.595, 75.065], ["M9", 448.595, 78.065], ["M9", 448.595, 81.065], ["M9", 448.595, 84.065], ["M9", 448.595, 172.065], ["M9", 448.595, 175.065], ["M9", 448.595, 178.065], ["M9", 448.595, 181.065], ["M9", 448.595, 184.065], ["M9", 448.595, 272.065], ["M9", 448.595, 275.065], ["M9", 448.595, 278.065], ["M9", 448.595, 281.065], ["M9", 448.595, 284.065], ["M9", 498.595, 22.065], ["M9", 498.595, 25.065], ["M9", 498.595, 28.065], ["M9", 498.595, 31.065], ["M9", 498.595, 34.065], ["M9", 498.595, 122.065], ["M9", 498.595, 125.065], ["M9", 498.595, 128.065], ["M9", 498.595, 131.065], ["M9", 498.595, 134.065], ["M9", 498.595, 222.065], ["M9", 498.595, 225.065], ["M9", 498.595, 228.065], ["M9", 498.595, 231.065], ["M9", 498.595, 234.065], ["M9", 498.595, 322.065], ["M9", 498.595, 325.065], ["M9", 498.595, 328.065], ["M9", 498.595, 331.065], ["M9", 498.595, 334.065], ["M9", 548.595, 72.065], ["M9", 548.595, 75.065], ["M9", 548.595, 78.065], ["M9", 548.595, 81.065], ["M9", 548.595, 84.065], ["M9", 548.595, 172.065], ["M9", 548.595, 175.065], ["M9", 548.595, 178.065], ["M9", 548.595, 181.065], ["M9", 548.595, 184.065], ["M9", 548.595, 272.065], ["M9", 548.595, 275.065], ["M9", 548.595, 278.065], ["M9", 548.595, 281.065], ["M9", 548.595, 284.065]]
