# ============================================================================
# rsc_top_sources.toml: bump feed points, written by feed_points.tcl
# ============================================================================

# Sign-off's copy is signoff/rsc_top_sources.toml. The floorplan writes it
# afresh into its reports, to be copied again whenever the outline changes.

[power]
sources.VDD = [
  ["M9", 42.649, 14.795],
  ["M9", 42.649, 16.795],
  ["M9", 42.649, 18.795],
  ["M9", 42.649, 20.795],
  ["M9", 42.649, 22.795],
  ["M9", 42.649, 24.795],
  ["M9", 42.649, 26.795],
  ["M9", 42.649, 28.795],
  ["M9", 42.649, 30.795],
  ["M9", 42.649, 64.795],
  ["M9", 42.649, 66.795],
  ["M9", 42.649, 68.795],
  ["M9", 42.649, 70.795],
  ["M9", 42.649, 72.795],
  ["M9", 42.649, 74.795],
  ["M9", 42.649, 76.795],
  ["M9", 42.649, 78.795],
  ["M9", 42.649, 80.795],
  ["M9", 42.649, 114.795],
  ["M9", 42.649, 116.795],
  ["M9", 42.649, 118.795],
  ["M9", 42.649, 120.795],
  ["M9", 42.649, 122.795],
  ["M9", 42.649, 124.795],
  ["M9", 42.649, 126.795],
  ["M9", 42.649, 128.795],
  ["M9", 42.649, 130.795],
  ["M9", 42.649, 164.795],
  ["M9", 42.649, 166.795],
  ["M9", 42.649, 168.795],
  ["M9", 42.649, 170.795],
  ["M9", 42.649, 172.795],
  ["M9", 42.649, 174.795],
  ["M9", 42.649, 176.795],
  ["M9", 42.649, 178.795],
  ["M9", 42.649, 180.795],
  ["M9", 92.649, 14.795],
  ["M9", 92.649, 16.795],
  ["M9", 92.649, 18.795],
  ["M9", 92.649, 20.795],
  ["M9", 92.649, 22.795],
  ["M9", 92.649, 24.795],
  ["M9", 92.649, 26.795],
  ["M9", 92.649, 28.795],
  ["M9", 92.649, 30.795],
  ["M9", 92.649, 64.795],
  ["M9", 92.649, 66.795],
  ["M9", 92.649, 68.795],
  ["M9", 92.649, 70.795],
  ["M9", 92.649, 72.795],
  ["M9", 92.649, 74.795],
  ["M9", 92.649, 76.795],
  ["M9", 92.649, 78.795],
  ["M9", 92.649, 80.795],
  ["M9", 92.649, 114.795],
  ["M9", 92.649, 116.795],
  ["M9", 92.649, 118.795],
  ["M9", 92.649, 120.795],
  ["M9", 92.649, 122.795],
  ["M9", 92.649, 124.795],
  ["M9", 92.649, 126.795],
  ["M9", 92.649, 128.795],
  ["M9", 92.649, 130.795],
  ["M9", 92.649, 164.795],
  ["M9", 92.649, 166.795],
  ["M9", 92.649, 168.795],
  ["M9", 92.649, 170.795],
  ["M9", 92.649, 172.795],
  ["M9", 92.649, 174.795],
  ["M9", 92.649, 176.795],
  ["M9", 92.649, 178.795],
  ["M9", 92.649, 180.795],
  ["M9", 142.649, 14.795],
  ["M9", 142.649, 16.795],
  ["M9", 142.649, 18.795],
  ["M9", 142.649, 20.795],
  ["M9", 142.649, 22.795],
  ["M9", 142.649, 24.795],
  ["M9", 142.649, 26.795],
  ["M9", 142.649, 28.795],
  ["M9", 142.649, 30.795],
  ["M9", 142.649, 64.795],
  ["M9", 142.649, 66.795],
  ["M9", 142.649, 68.795],
  ["M9", 142.649, 70.795],
  ["M9", 142.649, 72.795],
  ["M9", 142.649, 74.795],
  ["M9", 142.649, 76.795],
  ["M9", 142.649, 78.795],
  ["M9", 142.649, 80.795],
  ["M9", 142.649, 114.795],
  ["M9", 142.649, 116.795],
  ["M9", 142.649, 118.795],
  ["M9", 142.649, 120.795],
  ["M9", 142.649, 122.795],
  ["M9", 142.649, 124.795],
  ["M9", 142.649, 126.795],
  ["M9", 142.649, 128.795],
  ["M9", 142.649, 130.795],
  ["M9", 142.649, 164.795],
  ["M9", 142.649, 166.795],
  ["M9", 142.649, 168.795],
  ["M9", 142.649, 170.795],
  ["M9", 142.649, 172.795],
  ["M9", 142.649, 174.795],
  ["M9", 142.649, 176.795],
  ["M9", 142.649, 178.795],
  ["M9", 142.649, 180.795],
  ["M9", 192.649, 14.795],
  ["M9", 192.649, 16.795],
  ["M9", 192.649, 18.795],
  ["M9", 192.649, 20.795],
  ["M9", 192.649, 22.795],
  ["M9", 192.649, 24.795],
  ["M9", 192.649, 26.795],
  ["M9", 192.649, 28.795],
  ["M9", 192.649, 30.795],
  ["M9", 192.649, 64.795],
  ["M9", 192.649, 66.795],
  ["M9", 192.649, 68.795],
  ["M9", 192.649, 70.795],
  ["M9", 192.649, 72.795],
  ["M9", 192.649, 74.795],
  ["M9", 192.649, 76.795],
  ["M9", 192.649, 78.795],
  ["M9", 192.649, 80.795],
  ["M9", 192.649, 114.795],
  ["M9", 192.649, 116.795],
  ["M9", 192.649, 118.795],
  ["M9", 192.649, 120.795],
  ["M9", 192.649, 122.795],
  ["M9", 192.649, 124.795],
  ["M9", 192.649, 126.795],
  ["M9", 192.649, 128.795],
  ["M9", 192.649, 130.795],
  ["M9", 192.649, 164.795],
  ["M9", 192.649, 166.795],
  ["M9", 192.649, 168.795],
  ["M9", 192.649, 170.795],
  ["M9", 192.649, 172.795],
  ["M9", 192.649, 174.795],
  ["M9", 192.649, 176.795],
  ["M9", 192.649, 178.795],
  ["M9", 192.649, 180.795],
  ["M9", 242.649, 14.795],
  ["M9", 242.649, 16.795],
  ["M9", 242.649, 18.795],
  ["M9", 242.649, 20.795],
  ["M9", 242.649, 22.795],
  ["M9", 242.649, 24.795],
  ["M9", 242.649, 26.795],
  ["M9", 242.649, 28.795],
  ["M9", 242.649, 30.795],
  ["M9", 242.649, 64.795],
  ["M9", 242.649, 66.795],
  ["M9", 242.649, 68.795],
  ["M9", 242.649, 70.795],
  ["M9", 242.649, 72.795],
  ["M9", 242.649, 74.795],
  ["M9", 242.649, 76.795],
  ["M9", 242.649, 78.795],
  ["M9", 242.649, 80.795],
  ["M9", 242.649, 114.795],
  ["M9", 242.649, 116.795],
  ["M9", 242.649, 118.795],
  ["M9", 242.649, 120.795],
  ["M9", 242.649, 122.795],
  ["M9", 242.649, 124.795],
  ["M9", 242.649, 126.795],
  ["M9", 242.649, 128.795],
  ["M9", 242.649, 130.795],
  ["M9", 242.649, 164.795],
  ["M9", 242.649, 166.795],
  ["M9", 242.649, 168.795],
  ["M9", 242.649, 170.795],
  ["M9", 242.649, 172.795],
  ["M9", 242.649, 174.795],
  ["M9", 242.649, 176.795],
  ["M9", 242.649, 178.795],
  ["M9", 242.649, 180.795],
  ["M9", 292.649, 14.795],
  ["M9", 292.649, 16.795],
  ["M9", 292.649, 18.795],
  ["M9", 292.649, 20.795],
  ["M9", 292.649, 22.795],
  ["M9", 292.649, 24.795],
  ["M9", 292.649, 26.795],
  ["M9", 292.649, 28.795],
  ["M9", 292.649, 30.795],
  ["M9", 292.649, 64.795],
  ["M9", 292.649, 66.795],
  ["M9", 292.649, 68.795],
  ["M9", 292.649, 70.795],
  ["M9", 292.649, 72.795],
  ["M9", 292.649, 74.795],
  ["M9", 292.649, 76.795],
  ["M9", 292.649, 78.795],
  ["M9", 292.649, 80.795],
  ["M9", 292.649, 114.795],
  ["M9", 292.649, 116.795],
  ["M9", 292.649, 118.795],
  ["M9", 292.649, 120.795],
  ["M9", 292.649, 122.795],
  ["M9", 292.649, 124.795],
  ["M9", 292.649, 126.795],
  ["M9", 292.649, 128.795],
  ["M9", 292.649, 130.795],
  ["M9", 292.649, 164.795],
  ["M9", 292.649, 166.795],
  ["M9", 292.649, 168.795],
  ["M9", 292.649, 170.795],
  ["M9", 292.649, 172.795],
  ["M9", 292.649, 174.795],
  ["M9", 292.649, 176.795],
  ["M9", 292.649, 178.795],
  ["M9", 292.649, 180.795],
  ["M9", 342.649, 14.795],
  ["M9", 342.649, 16.795],
  ["M9", 342.649, 18.795],
  ["M9", 342.649, 20.795],
  ["M9", 342.649, 22.795],
  ["M9", 342.649, 24.795],
  ["M9", 342.649, 26.795],
  ["M9", 342.649, 28.795],
  ["M9", 342.649, 30.795],
  ["M9", 342.649, 64.795],
  ["M9", 342.649, 66.795],
  ["M9", 342.649, 68.795],
  ["M9", 342.649, 70.795],
  ["M9", 342.649, 72.795],
  ["M9", 342.649, 74.795],
  ["M9", 342.649, 76.795],
  ["M9", 342.649, 78.795],
  ["M9", 342.649, 80.795],
  ["M9", 342.649, 114.795],
  ["M9", 342.649, 116.795],
  ["M9", 342.649, 118.795],
  ["M9", 342.649, 120.795],
  ["M9", 342.649, 122.795],
  ["M9", 342.649, 124.795],
  ["M9", 342.649, 126.795],
  ["M9", 342.649, 128.795],
  ["M9", 342.649, 130.795],
  ["M9", 342.649, 164.795],
  ["M9", 342.649, 166.795],
  ["M9", 342.649, 168.795],
  ["M9", 342.649, 170.795],
  ["M9", 342.649, 172.795],
  ["M9", 342.649, 174.795],
  ["M9", 342.649, 176.795],
  ["M9", 342.649, 178.795],
  ["M9", 342.649, 180.795],
  ["M9", 392.649, 14.795],
  ["M9", 392.649, 16.795],
  ["M9", 392.649, 18.795],
  ["M9", 392.649, 20.795],
  ["M9", 392.649, 22.795],
  ["M9", 392.649, 24.795],
  ["M9", 392.649, 26.795],
  ["M9", 392.649, 28.795],
  ["M9", 392.649, 30.795],
  ["M9", 392.649, 64.795],
  ["M9", 392.649, 66.795],
  ["M9", 392.649, 68.795],
  ["M9", 392.649, 70.795],
  ["M9", 392.649, 72.795],
  ["M9", 392.649, 74.795],
  ["M9", 392.649, 76.795],
  ["M9", 392.649, 78.795],
  ["M9", 392.649, 80.795],
  ["M9", 392.649, 114.795],
  ["M9", 392.649, 116.795],
  ["M9", 392.649, 118.795],
  ["M9", 392.649, 120.795],
  ["M9", 392.649, 122.795],
  ["M9", 392.649, 124.795],
  ["M9", 392.649, 126.795],
  ["M9", 392.649, 128.795],
  ["M9", 392.649, 130.795],
  ["M9", 392.649, 164.795],
  ["M9", 392.649, 166.795],
  ["M9", 392.649, 168.795],
  ["M9", 392.649, 170.795],
  ["M9", 392.649, 172.795],
  ["M9", 392.649, 174.795],
  ["M9", 392.649, 176.795],
  ["M9", 392.649, 178.795],
  ["M9", 392.649, 180.795],
  ["M9", 442.649, 14.795],
  ["M9", 442.649, 16.795],
  ["M9", 442.649, 18.795],
  ["M9", 442.649, 20.795],
  ["M9", 442.649, 22.795],
  ["M9", 442.649, 24.795],
  ["M9", 442.649, 26.795],
  ["M9", 442.649, 28.795],
  ["M9", 442.649, 30.795],
  ["M9", 442.649, 64.795],
  ["M9", 442.649, 66.795],
  ["M9", 442.649, 68.795],
  ["M9", 442.649, 70.795],
  ["M9", 442.649, 72.795],
  ["M9", 442.649, 74.795],
  ["M9", 442.649, 76.795],
  ["M9", 442.649, 78.795],
  ["M9", 442.649, 80.795],
  ["M9", 442.649, 114.795],
  ["M9", 442.649, 116.795],
  ["M9", 442.649, 118.795],
  ["M9", 442.649, 120.795],
  ["M9", 442.649, 122.795],
  ["M9", 442.649, 124.795],
  ["M9", 442.649, 126.795],
  ["M9", 442.649, 128.795],
  ["M9", 442.649, 130.795],
  ["M9", 442.649, 164.795],
  ["M9", 442.649, 166.795],
  ["M9", 442.649, 168.795],
  ["M9", 442.649, 170.795],
  ["M9", 442.649, 172.795],
  ["M9", 442.649, 174.795],
  ["M9", 442.649, 176.795],
  ["M9", 442.649, 178.795],
  ["M9", 442.649, 180.795],
]
sources.VSS = [
  ["M9", 17.649, 39.795],
  ["M9", 17.649, 41.795],
  ["M9", 17.649, 43.795],
  ["M9", 17.649, 45.795],
  ["M9", 17.649, 47.795],
  ["M9", 17.649, 49.795],
  ["M9", 17.649, 51.795],
  ["M9", 17.649, 53.795],
  ["M9", 17.649, 55.795],
  ["M9", 17.649, 89.795],
  ["M9", 17.649, 91.795],
  ["M9", 17.649, 93.795],
  ["M9", 17.649, 95.795],
  ["M9", 17.649, 97.795],
  ["M9", 17.649, 99.795],
  ["M9", 17.649, 101.795],
  ["M9", 17.649, 103.795],
  ["M9", 17.649, 105.795],
  ["M9", 17.649, 139.795],
  ["M9", 17.649, 141.795],
  ["M9", 17.649, 143.795],
  ["M9", 17.649, 145.795],
  ["M9", 17.649, 147.795],
  ["M9", 17.649, 149.795],
  ["M9", 17.649, 151.795],
  ["M9", 17.649, 153.795],
  ["M9", 17.649, 155.795],
  ["M9", 17.649, 189.795],
  ["M9", 17.649, 191.795],
  ["M9", 17.649, 193.795],
  ["M9", 17.649, 195.795],
  ["M9", 17.649, 197.795],
  ["M9", 17.649, 199.795],
  ["M9", 17.649, 201.795],
  ["M9", 17.649, 203.795],
  ["M9", 17.649, 205.795],
  ["M9", 67.649, 39.795],
  ["M9", 67.649, 41.795],
  ["M9", 67.649, 43.795],
  ["M9", 67.649, 45.795],
  ["M9", 67.649, 47.795],
  ["M9", 67.649, 49.795],
  ["M9", 67.649, 51.795],
  ["M9", 67.649, 53.795],
  ["M9", 67.649, 55.795],
  ["M9", 67.649, 89.795],
  ["M9", 67.649, 91.795],
  ["M9", 67.649, 93.795],
  ["M9", 67.649, 95.795],
  ["M9", 67.649, 97.795],
  ["M9", 67.649, 99.795],
  ["M9", 67.649, 101.795],
  ["M9", 67.649, 103.795],
  ["M9", 67.649, 105.795],
  ["M9", 67.649, 139.795],
  ["M9", 67.649, 141.795],
  ["M9", 67.649, 143.795],
  ["M9", 67.649, 145.795],
  ["M9", 67.649, 147.795],
  ["M9", 67.649, 149.795],
  ["M9", 67.649, 151.795],
  ["M9", 67.649, 153.795],
  ["M9", 67.649, 155.795],
  ["M9", 67.649, 189.795],
  ["M9", 67.649, 191.795],
  ["M9", 67.649, 193.795],
  ["M9", 67.649, 195.795],
  ["M9", 67.649, 197.795],
  ["M9", 67.649, 199.795],
  ["M9", 67.649, 201.795],
  ["M9", 67.649, 203.795],
  ["M9", 67.649, 205.795],
  ["M9", 117.649, 39.795],
  ["M9", 117.649, 41.795],
  ["M9", 117.649, 43.795],
  ["M9", 117.649, 45.795],
  ["M9", 117.649, 47.795],
  ["M9", 117.649, 49.795],
  ["M9", 117.649, 51.795],
  ["M9", 117.649, 53.795],
  ["M9", 117.649, 55.795],
  ["M9", 117.649, 89.795],
  ["M9", 117.649, 91.795],
  ["M9", 117.649, 93.795],
  ["M9", 117.649, 95.795],
  ["M9", 117.649, 97.795],
  ["M9", 117.649, 99.795],
  ["M9", 117.649, 101.795],
  ["M9", 117.649, 103.795],
  ["M9", 117.649, 105.795],
  ["M9", 117.649, 139.795],
  ["M9", 117.649, 141.795],
  ["M9", 117.649, 143.795],
  ["M9", 117.649, 145.795],
  ["M9", 117.649, 147.795],
  ["M9", 117.649, 149.795],
  ["M9", 117.649, 151.795],
  ["M9", 117.649, 153.795],
  ["M9", 117.649, 155.795],
  ["M9", 117.649, 189.795],
  ["M9", 117.649, 191.795],
  ["M9", 117.649, 193.795],
  ["M9", 117.649, 195.795],
  ["M9", 117.649, 197.795],
  ["M9", 117.649, 199.795],
  ["M9", 117.649, 201.795],
  ["M9", 117.649, 203.795],
  ["M9", 117.649, 205.795],
  ["M9", 167.649, 39.795],
  ["M9", 167.649, 41.795],
  ["M9", 167.649, 43.795],
  ["M9", 167.649, 45.795],
  ["M9", 167.649, 47.795],
  ["M9", 167.649, 49.795],
  ["M9", 167.649, 51.795],
  ["M9", 167.649, 53.795],
  ["M9", 167.649, 55.795],
  ["M9", 167.649, 89.795],
  ["M9", 167.649, 91.795],
  ["M9", 167.649, 93.795],
  ["M9", 167.649, 95.795],
  ["M9", 167.649, 97.795],
  ["M9", 167.649, 99.795],
  ["M9", 167.649, 101.795],
  ["M9", 167.649, 103.795],
  ["M9", 167.649, 105.795],
  ["M9", 167.649, 139.795],
  ["M9", 167.649, 141.795],
  ["M9", 167.649, 143.795],
  ["M9", 167.649, 145.795],
  ["M9", 167.649, 147.795],
  ["M9", 167.649, 149.795],
  ["M9", 167.649, 151.795],
  ["M9", 167.649, 153.795],
  ["M9", 167.649, 155.795],
  ["M9", 167.649, 189.795],
  ["M9", 167.649, 191.795],
  ["M9", 167.649, 193.795],
  ["M9", 167.649, 195.795],
  ["M9", 167.649, 197.795],
  ["M9", 167.649, 199.795],
  ["M9", 167.649, 201.795],
  ["M9", 167.649, 203.795],
  ["M9", 167.649, 205.795],
  ["M9", 217.649, 39.795],
  ["M9", 217.649, 41.795],
  ["M9", 217.649, 43.795],
  ["M9", 217.649, 45.795],
  ["M9", 217.649, 47.795],
  ["M9", 217.649, 49.795],
  ["M9", 217.649, 51.795],
  ["M9", 217.649, 53.795],
  ["M9", 217.649, 55.795],
  ["M9", 217.649, 89.795],
  ["M9", 217.649, 91.795],
  ["M9", 217.649, 93.795],
  ["M9", 217.649, 95.795],
  ["M9", 217.649, 97.795],
  ["M9", 217.649, 99.795],
  ["M9", 217.649, 101.795],
  ["M9", 217.649, 103.795],
  ["M9", 217.649, 105.795],
  ["M9", 217.649, 139.795],
  ["M9", 217.649, 141.795],
  ["M9", 217.649, 143.795],
  ["M9", 217.649, 145.795],
  ["M9", 217.649, 147.795],
  ["M9", 217.649, 149.795],
  ["M9", 217.649, 151.795],
  ["M9", 217.649, 153.795],
  ["M9", 217.649, 155.795],
  ["M9", 217.649, 189.795],
  ["M9", 217.649, 191.795],
  ["M9", 217.649, 193.795],
  ["M9", 217.649, 195.795],
  ["M9", 217.649, 197.795],
  ["M9", 217.649, 199.795],
  ["M9", 217.649, 201.795],
  ["M9", 217.649, 203.795],
  ["M9", 217.649, 205.795],
  ["M9", 267.649, 39.795],
  ["M9", 267.649, 41.795],
  ["M9", 267.649, 43.795],
  ["M9", 267.649, 45.795],
  ["M9", 267.649, 47.795],
  ["M9", 267.649, 49.795],
  ["M9", 267.649, 51.795],
  ["M9", 267.649, 53.795],
  ["M9", 267.649, 55.795],
  ["M9", 267.649, 89.795],
  ["M9", 267.649, 91.795],
  ["M9", 267.649, 93.795],
  ["M9", 267.649, 95.795],
  ["M9", 267.649, 97.795],
  ["M9", 267.649, 99.795],
  ["M9", 267.649, 101.795],
  ["M9", 267.649, 103.795],
  ["M9", 267.649, 105.795],
  ["M9", 267.649, 139.795],
  ["M9", 267.649, 141.795],
  ["M9", 267.649, 143.795],
  ["M9", 267.649, 145.795],
  ["M9", 267.649, 147.795],
  ["M9", 267.649, 149.795],
  ["M9", 267.649, 151.795],
  ["M9", 267.649, 153.795],
  ["M9", 267.649, 155.795],
  ["M9", 267.649, 189.795],
  ["M9", 267.649, 191.795],
  ["M9", 267.649, 193.795],
  ["M9", 267.649, 195.795],
  ["M9", 267.649, 197.795],
  ["M9", 267.649, 199.795],
  ["M9", 267.649, 201.795],
  ["M9", 267.649, 203.795],
  ["M9", 267.649, 205.795],
  ["M9", 317.649, 39.795],
  ["M9", 317.649, 41.795],
  ["M9", 317.649, 43.795],
  ["M9", 317.649, 45.795],
  ["M9", 317.649, 47.795],
  ["M9", 317.649, 49.795],
  ["M9", 317.649, 51.795],
  ["M9", 317.649, 53.795],
  ["M9", 317.649, 55.795],
  ["M9", 317.649, 89.795],
  ["M9", 317.649, 91.795],
  ["M9", 317.649, 93.795],
  ["M9", 317.649, 95.795],
  ["M9", 317.649, 97.795],
  ["M9", 317.649, 99.795],
  ["M9", 317.649, 101.795],
  ["M9", 317.649, 103.795],
  ["M9", 317.649, 105.795],
  ["M9", 317.649, 139.795],
  ["M9", 317.649, 141.795],
  ["M9", 317.649, 143.795],
  ["M9", 317.649, 145.795],
  ["M9", 317.649, 147.795],
  ["M9", 317.649, 149.795],
  ["M9", 317.649, 151.795],
  ["M9", 317.649, 153.795],
  ["M9", 317.649, 155.795],
  ["M9", 317.649, 189.795],
  ["M9", 317.649, 191.795],
  ["M9", 317.649, 193.795],
  ["M9", 317.649, 195.795],
  ["M9", 317.649, 197.795],
  ["M9", 317.649, 199.795],
  ["M9", 317.649, 201.795],
  ["M9", 317.649, 203.795],
  ["M9", 317.649, 205.795],
  ["M9", 367.649, 39.795],
  ["M9", 367.649, 41.795],
  ["M9", 367.649, 43.795],
  ["M9", 367.649, 45.795],
  ["M9", 367.649, 47.795],
  ["M9", 367.649, 49.795],
  ["M9", 367.649, 51.795],
  ["M9", 367.649, 53.795],
  ["M9", 367.649, 55.795],
  ["M9", 367.649, 89.795],
  ["M9", 367.649, 91.795],
  ["M9", 367.649, 93.795],
  ["M9", 367.649, 95.795],
  ["M9", 367.649, 97.795],
  ["M9", 367.649, 99.795],
  ["M9", 367.649, 101.795],
  ["M9", 367.649, 103.795],
  ["M9", 367.649, 105.795],
  ["M9", 367.649, 139.795],
  ["M9", 367.649, 141.795],
  ["M9", 367.649, 143.795],
  ["M9", 367.649, 145.795],
  ["M9", 367.649, 147.795],
  ["M9", 367.649, 149.795],
  ["M9", 367.649, 151.795],
  ["M9", 367.649, 153.795],
  ["M9", 367.649, 155.795],
  ["M9", 367.649, 189.795],
  ["M9", 367.649, 191.795],
  ["M9", 367.649, 193.795],
  ["M9", 367.649, 195.795],
  ["M9", 367.649, 197.795],
  ["M9", 367.649, 199.795],
  ["M9", 367.649, 201.795],
  ["M9", 367.649, 203.795],
  ["M9", 367.649, 205.795],
  ["M9", 417.649, 39.795],
  ["M9", 417.649, 41.795],
  ["M9", 417.649, 43.795],
  ["M9", 417.649, 45.795],
  ["M9", 417.649, 47.795],
  ["M9", 417.649, 49.795],
  ["M9", 417.649, 51.795],
  ["M9", 417.649, 53.795],
  ["M9", 417.649, 55.795],
  ["M9", 417.649, 89.795],
  ["M9", 417.649, 91.795],
  ["M9", 417.649, 93.795],
  ["M9", 417.649, 95.795],
  ["M9", 417.649, 97.795],
  ["M9", 417.649, 99.795],
  ["M9", 417.649, 101.795],
  ["M9", 417.649, 103.795],
  ["M9", 417.649, 105.795],
  ["M9", 417.649, 139.795],
  ["M9", 417.649, 141.795],
  ["M9", 417.649, 143.795],
  ["M9", 417.649, 145.795],
  ["M9", 417.649, 147.795],
  ["M9", 417.649, 149.795],
  ["M9", 417.649, 151.795],
  ["M9", 417.649, 153.795],
  ["M9", 417.649, 155.795],
  ["M9", 417.649, 189.795],
  ["M9", 417.649, 191.795],
  ["M9", 417.649, 193.795],
  ["M9", 417.649, 195.795],
  ["M9", 417.649, 197.795],
  ["M9", 417.649, 199.795],
  ["M9", 417.649, 201.795],
  ["M9", 417.649, 203.795],
  ["M9", 417.649, 205.795],
  ["M9", 467.649, 39.795],
  ["M9", 467.649, 41.795],
  ["M9", 467.649, 43.795],
  ["M9", 467.649, 45.795],
  ["M9", 467.649, 47.795],
  ["M9", 467.649, 49.795],
  ["M9", 467.649, 51.795],
  ["M9", 467.649, 53.795],
  ["M9", 467.649, 55.795],
  ["M9", 467.649, 89.795],
  ["M9", 467.649, 91.795],
  ["M9", 467.649, 93.795],
  ["M9", 467.649, 95.795],
  ["M9", 467.649, 97.795],
  ["M9", 467.649, 99.795],
  ["M9", 467.649, 101.795],
  ["M9", 467.649, 103.795],
  ["M9", 467.649, 105.795],
  ["M9", 467.649, 139.795],
  ["M9", 467.649, 141.795],
  ["M9", 467.649, 143.795],
  ["M9", 467.649, 145.795],
  ["M9", 467.649, 147.795],
  ["M9", 467.649, 149.795],
  ["M9", 467.649, 151.795],
  ["M9", 467.649, 153.795],
  ["M9", 467.649, 155.795],
  ["M9", 467.649, 189.795],
  ["M9", 467.649, 191.795],
  ["M9", 467.649, 193.795],
  ["M9", 467.649, 195.795],
  ["M9", 467.649, 197.795],
  ["M9", 467.649, 199.795],
  ["M9", 467.649, 201.795],
  ["M9", 467.649, 203.795],
  ["M9", 467.649, 205.795],
]
