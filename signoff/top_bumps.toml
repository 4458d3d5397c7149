# Feed points of the bump array, written by flow/top/power_grid.tcl as build/top/bumps.toml; copy it here
# again whenever the die changes (scripts/check_floorplan.py compares the two)
[power]
sources.VDD = [["M9", 30.875, 33.590], ["M9", 30.875, 36.590], ["M9", 30.875, 39.590], ["M9", 30.875, 42.590], ["M9", 30.875, 45.590], ["M9", 30.875, 133.590], ["M9", 30.875, 136.590], ["M9", 30.875, 139.590], ["M9", 30.875, 142.590], ["M9", 30.875, 145.590], ["M9", 30.875, 233.590], ["M9", 30.875, 236.590], ["M9", 30.875, 239.590], ["M9", 30.875, 242.590], ["M9", 30.875, 245.590], ["M9", 80.875, 83.590], ["M9", 80.875, 86.590], ["M9", 80.875, 89.590], ["M9", 80.875, 92.590], ["M9", 80.875, 95.590], ["M9", 80.875, 183.590], ["M9", 80.875, 186.590], ["M9", 80.875, 189.590], ["M9", 80.875, 192.590], ["M9", 80.875, 195.590], ["M9", 130.875, 33.590], ["M9", 130.875, 36.590], ["M9", 130.875, 39.590], ["M9", 130.875, 42.590], ["M9", 130.875, 45.590], ["M9", 130.875, 133.590], ["M9", 130.875, 136.590], ["M9", 130.875, 139.590], ["M9", 130.875, 142.590], ["M9", 130.875, 145.590], ["M9", 130.875, 233.590], ["M9", 130.875, 236.590], ["M9", 130.875, 239.590], ["M9", 130.875, 242.590], ["M9", 130.875, 245.590], ["M9", 180.875, 83.590], ["M9", 180.875, 86.590], ["M9", 180.875, 89.590], ["M9", 180.875, 92.590], ["M9", 180.875, 95.590], ["M9", 180.875, 183.590], ["M9", 180.875, 186.590], ["M9", 180.875, 189.590], ["M9", 180.875, 192.590], ["M9", 180.875, 195.590], ["M9", 230.875, 33.590], ["M9", 230.875, 36.590], ["M9", 230.875, 39.590], ["M9", 230.875, 42.590], ["M9", 230.875, 45.590], ["M9", 230.875, 133.590], ["M9", 230.875, 136.590], ["M9", 230.875, 139.590], ["M9", 230.875, 142.590], ["M9", 230.875, 145.590], ["M9", 230.875, 233.590], ["M9", 230.875, 236.590], ["M9", 230.875, 239.590], ["M9", 230.875, 242.590], ["M9", 230.875, 245.590], ["M9", 280.875, 83.590], ["M9", 280.875, 86.590], ["M9", 280.875, 89.590], ["M9", 280.875, 92.590], ["M9", 280.875, 95.590], ["M9", 280.875, 183.590], ["M9", 280.875, 186.590], ["M9", 280.875, 189.590], ["M9", 280.875, 192.590], ["M9", 280.875, 195.590], ["M9", 330.875, 33.590], ["M9", 330.875, 36.590], ["M9", 330.875, 39.590], ["M9", 330.875, 42.590], ["M9", 330.875, 45.590], ["M9", 330.875, 133.590], ["M9", 330.875, 136.590], ["M9", 330.875, 139.590], ["M9", 330.875, 142.590], ["M9", 330.875, 145.590], ["M9", 330.875, 233.590], ["M9", 330.875, 236.590], ["M9", 330.875, 239.590], ["M9", 330.875, 242.590], ["M9", 330.875, 245.590], ["M9", 380.875, 83.590], ["M9", 380.875, 86.590], ["M9", 380.875, 89.590], ["M9", 380.875, 92.590], ["M9", 380.875, 95.590], ["M9", 380.875, 183.590], ["M9", 380.875, 186.590], ["M9", 380.875, 189.590], ["M9", 380.875, 192.590], ["M9", 380.875, 195.590], ["M9", 430.875, 33.590], ["M9", 430.875, 36.590], ["M9", 430.875, 39.590], ["M9", 430.875, 42.590], ["M9", 430.875, 45.590], ["M9", 430.875, 133.590], ["M9", 430.875, 136.590], ["M9", 430.875, 139.590], ["M9", 430.875, 142.590], ["M9", 430.875, 145.590], ["M9", 430.875, 233.590], ["M9", 430.875, 236.590], ["M9", 430.875, 239.590], ["M9", 430.875, 242.590], ["M9", 430.875, 245.590]]
sources.VSS = [["M9", 34.875, 83.590], ["M9", 34.875, 86.590], ["M9", 34.875, 89.590], ["M9", 34.875, 92.590], ["M9", 34.875, 95.590], ["M9", 34.875, 183.590], ["M9", 34.875, 186.590], ["M9", 34.875, 189.590], ["M9", 34.875, 192.590], ["M9", 34.875, 195.590], ["M9", 84.875, 33.590], ["M9", 84.875, 36.590], ["M9", 84.875, 39.590], ["M9", 84.875, 42.590], ["M9", 84.875, 45.590], ["M9", 84.875, 133.590], ["M9", 84.875, 136.590], ["M9", 84.875, 139.590], ["M9", 84.875, 142.590], ["M9", 84.875, 145.590], ["M9", 84.875, 233.590], ["M9", 84.875, 236.590], ["M9", 84.875, 239.590], ["M9", 84.875, 242.590], ["M9", 84.875, 245.590], ["M9", 134.875, 83.590], ["M9", 134.875, 86.590], ["M9", 134.875, 89.590], ["M9", 134.875, 92.590], ["M9", 134.875, 95.590], ["M9", 134.875, 183.590], ["M9", 134.875, 186.590], ["M9", 134.875, 189.590], ["M9", 134.875, 192.590], ["M9", 134.875, 195.590], ["M9", 184.875, 33.590], ["M9", 184.875, 36.590], ["M9", 184.875, 39.590], ["M9", 184.875, 42.590], ["M9", 184.875, 45.590], ["M9", 184.875, 133.590], ["M9", 184.875, 136.590], ["M9", 184.875, 139.590], ["M9", 184.875, 142.590], ["M9", 184.875, 145.590], ["M9", 184.875, 233.590], ["M9", 184.875, 236.590], ["M9", 184.875, 239.590], ["M9", 184.875, 242.590], ["M9", 184.875, 245.590], ["M9", 234.875, 83.590], ["M9", 234.875, 86.590], ["M9", 234.875, 89.590], ["M9", 234.875, 92.590], ["M9", 234.875, 95.590], ["M9", 234.875, 183.590], ["M9", 234.875, 186.590], ["M9", 234.875, 189.590], ["M9", 234.875, 192.590], ["M9", 234.875, 195.590], ["M9", 284.875, 33.590], ["M9", 284.875, 36.590], ["M9", 284.875, 39.590], ["M9", 284.875, 42.590], ["M9", 284.875, 45.590], ["M9", 284.875, 133.590], ["M9", 284.875, 136.590], ["M9", 284.875, 139.590], ["M9", 284.875, 142.590], ["M9", 284.875, 145.590], ["M9", 284.875, 233.590], ["M9", 284.875, 236.590], ["M9", 284.875, 239.590], ["M9", 284.875, 242.590], ["M9", 284.875, 245.590], ["M9", 334.875, 83.590], ["M9", 334.875, 86.590], ["M9", 334.875, 89.590], ["M9", 334.875, 92.590], ["M9", 334.875, 95.590], ["M9", 334.875, 183.590], ["M9", 334.875, 186.590], ["M9", 334.875, 189.590], ["M9", 334.875, 192.590], ["M9", 334.875, 195.590], ["M9", 384.875, 33.590], ["M9", 384.875, 36.590], ["M9", 384.875, 39.590], ["M9", 384.875, 42.590], ["M9", 384.875, 45.590], ["M9", 384.875, 133.590], ["M9", 384.875, 136.590], ["M9", 384.875, 139.590], ["M9", 384.875, 142.590], ["M9", 384.875, 145.590], ["M9", 384.875, 233.590], ["M9", 384.875, 236.590], ["M9", 384.875, 239.590], ["M9", 384.875, 242.590], ["M9", 384.875, 245.590], ["M9", 434.875, 83.590], ["M9", 434.875, 86.590], ["M9", 434.875, 89.590], ["M9", 434.875, 92.590], ["M9", 434.875, 95.590], ["M9", 434.875, 183.590], ["M9", 434.875, 186.590], ["M9", 434.875, 189.590], ["M9", 434.875, 192.590], ["M9", 434.875, 195.590]]
