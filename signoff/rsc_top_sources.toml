# ============================================================================
# rsc_top_sources.toml: bump feed points, written by feed_points.tcl
# ============================================================================

# Sign-off's copy is signoff/rsc_top_sources.toml. The floorplan writes it
# afresh into its reports, to be copied again whenever the outline changes.

[power]
sources.VDD = [
  ["M9", 42.946, 14.930],
  ["M9", 42.946, 16.930],
  ["M9", 42.946, 18.930],
  ["M9", 42.946, 20.930],
  ["M9", 42.946, 22.930],
  ["M9", 42.946, 24.930],
  ["M9", 42.946, 26.930],
  ["M9", 42.946, 28.930],
  ["M9", 42.946, 30.930],
  ["M9", 42.946, 64.930],
  ["M9", 42.946, 66.930],
  ["M9", 42.946, 68.930],
  ["M9", 42.946, 70.930],
  ["M9", 42.946, 72.930],
  ["M9", 42.946, 74.930],
  ["M9", 42.946, 76.930],
  ["M9", 42.946, 78.930],
  ["M9", 42.946, 80.930],
  ["M9", 42.946, 114.930],
  ["M9", 42.946, 116.930],
  ["M9", 42.946, 118.930],
  ["M9", 42.946, 120.930],
  ["M9", 42.946, 122.930],
  ["M9", 42.946, 124.930],
  ["M9", 42.946, 126.930],
  ["M9", 42.946, 128.930],
  ["M9", 42.946, 130.930],
  ["M9", 42.946, 164.930],
  ["M9", 42.946, 166.930],
  ["M9", 42.946, 168.930],
  ["M9", 42.946, 170.930],
  ["M9", 42.946, 172.930],
  ["M9", 42.946, 174.930],
  ["M9", 42.946, 176.930],
  ["M9", 42.946, 178.930],
  ["M9", 42.946, 180.930],
  ["M9", 92.946, 14.930],
  ["M9", 92.946, 16.930],
  ["M9", 92.946, 18.930],
  ["M9", 92.946, 20.930],
  ["M9", 92.946, 22.930],
  ["M9", 92.946, 24.930],
  ["M9", 92.946, 26.930],
  ["M9", 92.946, 28.930],
  ["M9", 92.946, 30.930],
  ["M9", 92.946, 64.930],
  ["M9", 92.946, 66.930],
  ["M9", 92.946, 68.930],
  ["M9", 92.946, 70.930],
  ["M9", 92.946, 72.930],
  ["M9", 92.946, 74.930],
  ["M9", 92.946, 76.930],
  ["M9", 92.946, 78.930],
  ["M9", 92.946, 80.930],
  ["M9", 92.946, 114.930],
  ["M9", 92.946, 116.930],
  ["M9", 92.946, 118.930],
  ["M9", 92.946, 120.930],
  ["M9", 92.946, 122.930],
  ["M9", 92.946, 124.930],
  ["M9", 92.946, 126.930],
  ["M9", 92.946, 128.930],
  ["M9", 92.946, 130.930],
  ["M9", 92.946, 164.930],
  ["M9", 92.946, 166.930],
  ["M9", 92.946, 168.930],
  ["M9", 92.946, 170.930],
  ["M9", 92.946, 172.930],
  ["M9", 92.946, 174.930],
  ["M9", 92.946, 176.930],
  ["M9", 92.946, 178.930],
  ["M9", 92.946, 180.930],
  ["M9", 142.946, 14.930],
  ["M9", 142.946, 16.930],
  ["M9", 142.946, 18.930],
  ["M9", 142.946, 20.930],
  ["M9", 142.946, 22.930],
  ["M9", 142.946, 24.930],
  ["M9", 142.946, 26.930],
  ["M9", 142.946, 28.930],
  ["M9", 142.946, 30.930],
  ["M9", 142.946, 64.930],
  ["M9", 142.946, 66.930],
  ["M9", 142.946, 68.930],
  ["M9", 142.946, 70.930],
  ["M9", 142.946, 72.930],
  ["M9", 142.946, 74.930],
  ["M9", 142.946, 76.930],
  ["M9", 142.946, 78.930],
  ["M9", 142.946, 80.930],
  ["M9", 142.946, 114.930],
  ["M9", 142.946, 116.930],
  ["M9", 142.946, 118.930],
  ["M9", 142.946, 120.930],
  ["M9", 142.946, 122.930],
  ["M9", 142.946, 124.930],
  ["M9", 142.946, 126.930],
  ["M9", 142.946, 128.930],
  ["M9", 142.946, 130.930],
  ["M9", 142.946, 164.930],
  ["M9", 142.946, 166.930],
  ["M9", 142.946, 168.930],
  ["M9", 142.946, 170.930],
  ["M9", 142.946, 172.930],
  ["M9", 142.946, 174.930],
  ["M9", 142.946, 176.930],
  ["M9", 142.946, 178.930],
  ["M9", 142.946, 180.930],
  ["M9", 192.946, 14.930],
  ["M9", 192.946, 16.930],
  ["M9", 192.946, 18.930],
  ["M9", 192.946, 20.930],
  ["M9", 192.946, 22.930],
  ["M9", 192.946, 24.930],
  ["M9", 192.946, 26.930],
  ["M9", 192.946, 28.930],
  ["M9", 192.946, 30.930],
  ["M9", 192.946, 64.930],
  ["M9", 192.946, 66.930],
  ["M9", 192.946, 68.930],
  ["M9", 192.946, 70.930],
  ["M9", 192.946, 72.930],
  ["M9", 192.946, 74.930],
  ["M9", 192.946, 76.930],
  ["M9", 192.946, 78.930],
  ["M9", 192.946, 80.930],
  ["M9", 192.946, 114.930],
  ["M9", 192.946, 116.930],
  ["M9", 192.946, 118.930],
  ["M9", 192.946, 120.930],
  ["M9", 192.946, 122.930],
  ["M9", 192.946, 124.930],
  ["M9", 192.946, 126.930],
  ["M9", 192.946, 128.930],
  ["M9", 192.946, 130.930],
  ["M9", 192.946, 164.930],
  ["M9", 192.946, 166.930],
  ["M9", 192.946, 168.930],
  ["M9", 192.946, 170.930],
  ["M9", 192.946, 172.930],
  ["M9", 192.946, 174.930],
  ["M9", 192.946, 176.930],
  ["M9", 192.946, 178.930],
  ["M9", 192.946, 180.930],
  ["M9", 242.946, 14.930],
  ["M9", 242.946, 16.930],
  ["M9", 242.946, 18.930],
  ["M9", 242.946, 20.930],
  ["M9", 242.946, 22.930],
  ["M9", 242.946, 24.930],
  ["M9", 242.946, 26.930],
  ["M9", 242.946, 28.930],
  ["M9", 242.946, 30.930],
  ["M9", 242.946, 64.930],
  ["M9", 242.946, 66.930],
  ["M9", 242.946, 68.930],
  ["M9", 242.946, 70.930],
  ["M9", 242.946, 72.930],
  ["M9", 242.946, 74.930],
  ["M9", 242.946, 76.930],
  ["M9", 242.946, 78.930],
  ["M9", 242.946, 80.930],
  ["M9", 242.946, 114.930],
  ["M9", 242.946, 116.930],
  ["M9", 242.946, 118.930],
  ["M9", 242.946, 120.930],
  ["M9", 242.946, 122.930],
  ["M9", 242.946, 124.930],
  ["M9", 242.946, 126.930],
  ["M9", 242.946, 128.930],
  ["M9", 242.946, 130.930],
  ["M9", 242.946, 164.930],
  ["M9", 242.946, 166.930],
  ["M9", 242.946, 168.930],
  ["M9", 242.946, 170.930],
  ["M9", 242.946, 172.930],
  ["M9", 242.946, 174.930],
  ["M9", 242.946, 176.930],
  ["M9", 242.946, 178.930],
  ["M9", 242.946, 180.930],
  ["M9", 292.946, 14.930],
  ["M9", 292.946, 16.930],
  ["M9", 292.946, 18.930],
  ["M9", 292.946, 20.930],
  ["M9", 292.946, 22.930],
  ["M9", 292.946, 24.930],
  ["M9", 292.946, 26.930],
  ["M9", 292.946, 28.930],
  ["M9", 292.946, 30.930],
  ["M9", 292.946, 64.930],
  ["M9", 292.946, 66.930],
  ["M9", 292.946, 68.930],
  ["M9", 292.946, 70.930],
  ["M9", 292.946, 72.930],
  ["M9", 292.946, 74.930],
  ["M9", 292.946, 76.930],
  ["M9", 292.946, 78.930],
  ["M9", 292.946, 80.930],
  ["M9", 292.946, 114.930],
  ["M9", 292.946, 116.930],
  ["M9", 292.946, 118.930],
  ["M9", 292.946, 120.930],
  ["M9", 292.946, 122.930],
  ["M9", 292.946, 124.930],
  ["M9", 292.946, 126.930],
  ["M9", 292.946, 128.930],
  ["M9", 292.946, 130.930],
  ["M9", 292.946, 164.930],
  ["M9", 292.946, 166.930],
  ["M9", 292.946, 168.930],
  ["M9", 292.946, 170.930],
  ["M9", 292.946, 172.930],
  ["M9", 292.946, 174.930],
  ["M9", 292.946, 176.930],
  ["M9", 292.946, 178.930],
  ["M9", 292.946, 180.930],
  ["M9", 342.946, 14.930],
  ["M9", 342.946, 16.930],
  ["M9", 342.946, 18.930],
  ["M9", 342.946, 20.930],
  ["M9", 342.946, 22.930],
  ["M9", 342.946, 24.930],
  ["M9", 342.946, 26.930],
  ["M9", 342.946, 28.930],
  ["M9", 342.946, 30.930],
  ["M9", 342.946, 64.930],
  ["M9", 342.946, 66.930],
  ["M9", 342.946, 68.930],
  ["M9", 342.946, 70.930],
  ["M9", 342.946, 72.930],
  ["M9", 342.946, 74.930],
  ["M9", 342.946, 76.930],
  ["M9", 342.946, 78.930],
  ["M9", 342.946, 80.930],
  ["M9", 342.946, 114.930],
  ["M9", 342.946, 116.930],
  ["M9", 342.946, 118.930],
  ["M9", 342.946, 120.930],
  ["M9", 342.946, 122.930],
  ["M9", 342.946, 124.930],
  ["M9", 342.946, 126.930],
  ["M9", 342.946, 128.930],
  ["M9", 342.946, 130.930],
  ["M9", 342.946, 164.930],
  ["M9", 342.946, 166.930],
  ["M9", 342.946, 168.930],
  ["M9", 342.946, 170.930],
  ["M9", 342.946, 172.930],
  ["M9", 342.946, 174.930],
  ["M9", 342.946, 176.930],
  ["M9", 342.946, 178.930],
  ["M9", 342.946, 180.930],
  ["M9", 392.946, 14.930],
  ["M9", 392.946, 16.930],
  ["M9", 392.946, 18.930],
  ["M9", 392.946, 20.930],
  ["M9", 392.946, 22.930],
  ["M9", 392.946, 24.930],
  ["M9", 392.946, 26.930],
  ["M9", 392.946, 28.930],
  ["M9", 392.946, 30.930],
  ["M9", 392.946, 64.930],
  ["M9", 392.946, 66.930],
  ["M9", 392.946, 68.930],
  ["M9", 392.946, 70.930],
  ["M9", 392.946, 72.930],
  ["M9", 392.946, 74.930],
  ["M9", 392.946, 76.930],
  ["M9", 392.946, 78.930],
  ["M9", 392.946, 80.930],
  ["M9", 392.946, 114.930],
  ["M9", 392.946, 116.930],
  ["M9", 392.946, 118.930],
  ["M9", 392.946, 120.930],
  ["M9", 392.946, 122.930],
  ["M9", 392.946, 124.930],
  ["M9", 392.946, 126.930],
  ["M9", 392.946, 128.930],
  ["M9", 392.946, 130.930],
  ["M9", 392.946, 164.930],
  ["M9", 392.946, 166.930],
  ["M9", 392.946, 168.930],
  ["M9", 392.946, 170.930],
  ["M9", 392.946, 172.930],
  ["M9", 392.946, 174.930],
  ["M9", 392.946, 176.930],
  ["M9", 392.946, 178.930],
  ["M9", 392.946, 180.930],
  ["M9", 442.946, 14.930],
  ["M9", 442.946, 16.930],
  ["M9", 442.946, 18.930],
  ["M9", 442.946, 20.930],
  ["M9", 442.946, 22.930],
  ["M9", 442.946, 24.930],
  ["M9", 442.946, 26.930],
  ["M9", 442.946, 28.930],
  ["M9", 442.946, 30.930],
  ["M9", 442.946, 64.930],
  ["M9", 442.946, 66.930],
  ["M9", 442.946, 68.930],
  ["M9", 442.946, 70.930],
  ["M9", 442.946, 72.930],
  ["M9", 442.946, 74.930],
  ["M9", 442.946, 76.930],
  ["M9", 442.946, 78.930],
  ["M9", 442.946, 80.930],
  ["M9", 442.946, 114.930],
  ["M9", 442.946, 116.930],
  ["M9", 442.946, 118.930],
  ["M9", 442.946, 120.930],
  ["M9", 442.946, 122.930],
  ["M9", 442.946, 124.930],
  ["M9", 442.946, 126.930],
  ["M9", 442.946, 128.930],
  ["M9", 442.946, 130.930],
  ["M9", 442.946, 164.930],
  ["M9", 442.946, 166.930],
  ["M9", 442.946, 168.930],
  ["M9", 442.946, 170.930],
  ["M9", 442.946, 172.930],
  ["M9", 442.946, 174.930],
  ["M9", 442.946, 176.930],
  ["M9", 442.946, 178.930],
  ["M9", 442.946, 180.930],
]
sources.VSS = [
  ["M9", 17.946, 39.930],
  ["M9", 17.946, 41.930],
  ["M9", 17.946, 43.930],
  ["M9", 17.946, 45.930],
  ["M9", 17.946, 47.930],
  ["M9", 17.946, 49.930],
  ["M9", 17.946, 51.930],
  ["M9", 17.946, 53.930],
  ["M9", 17.946, 55.930],
  ["M9", 17.946, 89.930],
  ["M9", 17.946, 91.930],
  ["M9", 17.946, 93.930],
  ["M9", 17.946, 95.930],
  ["M9", 17.946, 97.930],
  ["M9", 17.946, 99.930],
  ["M9", 17.946, 101.930],
  ["M9", 17.946, 103.930],
  ["M9", 17.946, 105.930],
  ["M9", 17.946, 139.930],
  ["M9", 17.946, 141.930],
  ["M9", 17.946, 143.930],
  ["M9", 17.946, 145.930],
  ["M9", 17.946, 147.930],
  ["M9", 17.946, 149.930],
  ["M9", 17.946, 151.930],
  ["M9", 17.946, 153.930],
  ["M9", 17.946, 155.930],
  ["M9", 17.946, 189.930],
  ["M9", 17.946, 191.930],
  ["M9", 17.946, 193.930],
  ["M9", 17.946, 195.930],
  ["M9", 17.946, 197.930],
  ["M9", 17.946, 199.930],
  ["M9", 17.946, 201.930],
  ["M9", 17.946, 203.930],
  ["M9", 17.946, 205.930],
  ["M9", 67.946, 39.930],
  ["M9", 67.946, 41.930],
  ["M9", 67.946, 43.930],
  ["M9", 67.946, 45.930],
  ["M9", 67.946, 47.930],
  ["M9", 67.946, 49.930],
  ["M9", 67.946, 51.930],
  ["M9", 67.946, 53.930],
  ["M9", 67.946, 55.930],
  ["M9", 67.946, 89.930],
  ["M9", 67.946, 91.930],
  ["M9", 67.946, 93.930],
  ["M9", 67.946, 95.930],
  ["M9", 67.946, 97.930],
  ["M9", 67.946, 99.930],
  ["M9", 67.946, 101.930],
  ["M9", 67.946, 103.930],
  ["M9", 67.946, 105.930],
  ["M9", 67.946, 139.930],
  ["M9", 67.946, 141.930],
  ["M9", 67.946, 143.930],
  ["M9", 67.946, 145.930],
  ["M9", 67.946, 147.930],
  ["M9", 67.946, 149.930],
  ["M9", 67.946, 151.930],
  ["M9", 67.946, 153.930],
  ["M9", 67.946, 155.930],
  ["M9", 67.946, 189.930],
  ["M9", 67.946, 191.930],
  ["M9", 67.946, 193.930],
  ["M9", 67.946, 195.930],
  ["M9", 67.946, 197.930],
  ["M9", 67.946, 199.930],
  ["M9", 67.946, 201.930],
  ["M9", 67.946, 203.930],
  ["M9", 67.946, 205.930],
  ["M9", 117.946, 39.930],
  ["M9", 117.946, 41.930],
  ["M9", 117.946, 43.930],
  ["M9", 117.946, 45.930],
  ["M9", 117.946, 47.930],
  ["M9", 117.946, 49.930],
  ["M9", 117.946, 51.930],
  ["M9", 117.946, 53.930],
  ["M9", 117.946, 55.930],
  ["M9", 117.946, 89.930],
  ["M9", 117.946, 91.930],
  ["M9", 117.946, 93.930],
  ["M9", 117.946, 95.930],
  ["M9", 117.946, 97.930],
  ["M9", 117.946, 99.930],
  ["M9", 117.946, 101.930],
  ["M9", 117.946, 103.930],
  ["M9", 117.946, 105.930],
  ["M9", 117.946, 139.930],
  ["M9", 117.946, 141.930],
  ["M9", 117.946, 143.930],
  ["M9", 117.946, 145.930],
  ["M9", 117.946, 147.930],
  ["M9", 117.946, 149.930],
  ["M9", 117.946, 151.930],
  ["M9", 117.946, 153.930],
  ["M9", 117.946, 155.930],
  ["M9", 117.946, 189.930],
  ["M9", 117.946, 191.930],
  ["M9", 117.946, 193.930],
  ["M9", 117.946, 195.930],
  ["M9", 117.946, 197.930],
  ["M9", 117.946, 199.930],
  ["M9", 117.946, 201.930],
  ["M9", 117.946, 203.930],
  ["M9", 117.946, 205.930],
  ["M9", 167.946, 39.930],
  ["M9", 167.946, 41.930],
  ["M9", 167.946, 43.930],
  ["M9", 167.946, 45.930],
  ["M9", 167.946, 47.930],
  ["M9", 167.946, 49.930],
  ["M9", 167.946, 51.930],
  ["M9", 167.946, 53.930],
  ["M9", 167.946, 55.930],
  ["M9", 167.946, 89.930],
  ["M9", 167.946, 91.930],
  ["M9", 167.946, 93.930],
  ["M9", 167.946, 95.930],
  ["M9", 167.946, 97.930],
  ["M9", 167.946, 99.930],
  ["M9", 167.946, 101.930],
  ["M9", 167.946, 103.930],
  ["M9", 167.946, 105.930],
  ["M9", 167.946, 139.930],
  ["M9", 167.946, 141.930],
  ["M9", 167.946, 143.930],
  ["M9", 167.946, 145.930],
  ["M9", 167.946, 147.930],
  ["M9", 167.946, 149.930],
  ["M9", 167.946, 151.930],
  ["M9", 167.946, 153.930],
  ["M9", 167.946, 155.930],
  ["M9", 167.946, 189.930],
  ["M9", 167.946, 191.930],
  ["M9", 167.946, 193.930],
  ["M9", 167.946, 195.930],
  ["M9", 167.946, 197.930],
  ["M9", 167.946, 199.930],
  ["M9", 167.946, 201.930],
  ["M9", 167.946, 203.930],
  ["M9", 167.946, 205.930],
  ["M9", 217.946, 39.930],
  ["M9", 217.946, 41.930],
  ["M9", 217.946, 43.930],
  ["M9", 217.946, 45.930],
  ["M9", 217.946, 47.930],
  ["M9", 217.946, 49.930],
  ["M9", 217.946, 51.930],
  ["M9", 217.946, 53.930],
  ["M9", 217.946, 55.930],
  ["M9", 217.946, 89.930],
  ["M9", 217.946, 91.930],
  ["M9", 217.946, 93.930],
  ["M9", 217.946, 95.930],
  ["M9", 217.946, 97.930],
  ["M9", 217.946, 99.930],
  ["M9", 217.946, 101.930],
  ["M9", 217.946, 103.930],
  ["M9", 217.946, 105.930],
  ["M9", 217.946, 139.930],
  ["M9", 217.946, 141.930],
  ["M9", 217.946, 143.930],
  ["M9", 217.946, 145.930],
  ["M9", 217.946, 147.930],
  ["M9", 217.946, 149.930],
  ["M9", 217.946, 151.930],
  ["M9", 217.946, 153.930],
  ["M9", 217.946, 155.930],
  ["M9", 217.946, 189.930],
  ["M9", 217.946, 191.930],
  ["M9", 217.946, 193.930],
  ["M9", 217.946, 195.930],
  ["M9", 217.946, 197.930],
  ["M9", 217.946, 199.930],
  ["M9", 217.946, 201.930],
  ["M9", 217.946, 203.930],
  ["M9", 217.946, 205.930],
  ["M9", 267.946, 39.930],
  ["M9", 267.946, 41.930],
  ["M9", 267.946, 43.930],
  ["M9", 267.946, 45.930],
  ["M9", 267.946, 47.930],
  ["M9", 267.946, 49.930],
  ["M9", 267.946, 51.930],
  ["M9", 267.946, 53.930],
  ["M9", 267.946, 55.930],
  ["M9", 267.946, 89.930],
  ["M9", 267.946, 91.930],
  ["M9", 267.946, 93.930],
  ["M9", 267.946, 95.930],
  ["M9", 267.946, 97.930],
  ["M9", 267.946, 99.930],
  ["M9", 267.946, 101.930],
  ["M9", 267.946, 103.930],
  ["M9", 267.946, 105.930],
  ["M9", 267.946, 139.930],
  ["M9", 267.946, 141.930],
  ["M9", 267.946, 143.930],
  ["M9", 267.946, 145.930],
  ["M9", 267.946, 147.930],
  ["M9", 267.946, 149.930],
  ["M9", 267.946, 151.930],
  ["M9", 267.946, 153.930],
  ["M9", 267.946, 155.930],
  ["M9", 267.946, 189.930],
  ["M9", 267.946, 191.930],
  ["M9", 267.946, 193.930],
  ["M9", 267.946, 195.930],
  ["M9", 267.946, 197.930],
  ["M9", 267.946, 199.930],
  ["M9", 267.946, 201.930],
  ["M9", 267.946, 203.930],
  ["M9", 267.946, 205.930],
  ["M9", 317.946, 39.930],
  ["M9", 317.946, 41.930],
  ["M9", 317.946, 43.930],
  ["M9", 317.946, 45.930],
  ["M9", 317.946, 47.930],
  ["M9", 317.946, 49.930],
  ["M9", 317.946, 51.930],
  ["M9", 317.946, 53.930],
  ["M9", 317.946, 55.930],
  ["M9", 317.946, 89.930],
  ["M9", 317.946, 91.930],
  ["M9", 317.946, 93.930],
  ["M9", 317.946, 95.930],
  ["M9", 317.946, 97.930],
  ["M9", 317.946, 99.930],
  ["M9", 317.946, 101.930],
  ["M9", 317.946, 103.930],
  ["M9", 317.946, 105.930],
  ["M9", 317.946, 139.930],
  ["M9", 317.946, 141.930],
  ["M9", 317.946, 143.930],
  ["M9", 317.946, 145.930],
  ["M9", 317.946, 147.930],
  ["M9", 317.946, 149.930],
  ["M9", 317.946, 151.930],
  ["M9", 317.946, 153.930],
  ["M9", 317.946, 155.930],
  ["M9", 317.946, 189.930],
  ["M9", 317.946, 191.930],
  ["M9", 317.946, 193.930],
  ["M9", 317.946, 195.930],
  ["M9", 317.946, 197.930],
  ["M9", 317.946, 199.930],
  ["M9", 317.946, 201.930],
  ["M9", 317.946, 203.930],
  ["M9", 317.946, 205.930],
  ["M9", 367.946, 39.930],
  ["M9", 367.946, 41.930],
  ["M9", 367.946, 43.930],
  ["M9", 367.946, 45.930],
  ["M9", 367.946, 47.930],
  ["M9", 367.946, 49.930],
  ["M9", 367.946, 51.930],
  ["M9", 367.946, 53.930],
  ["M9", 367.946, 55.930],
  ["M9", 367.946, 89.930],
  ["M9", 367.946, 91.930],
  ["M9", 367.946, 93.930],
  ["M9", 367.946, 95.930],
  ["M9", 367.946, 97.930],
  ["M9", 367.946, 99.930],
  ["M9", 367.946, 101.930],
  ["M9", 367.946, 103.930],
  ["M9", 367.946, 105.930],
  ["M9", 367.946, 139.930],
  ["M9", 367.946, 141.930],
  ["M9", 367.946, 143.930],
  ["M9", 367.946, 145.930],
  ["M9", 367.946, 147.930],
  ["M9", 367.946, 149.930],
  ["M9", 367.946, 151.930],
  ["M9", 367.946, 153.930],
  ["M9", 367.946, 155.930],
  ["M9", 367.946, 189.930],
  ["M9", 367.946, 191.930],
  ["M9", 367.946, 193.930],
  ["M9", 367.946, 195.930],
  ["M9", 367.946, 197.930],
  ["M9", 367.946, 199.930],
  ["M9", 367.946, 201.930],
  ["M9", 367.946, 203.930],
  ["M9", 367.946, 205.930],
  ["M9", 417.946, 39.930],
  ["M9", 417.946, 41.930],
  ["M9", 417.946, 43.930],
  ["M9", 417.946, 45.930],
  ["M9", 417.946, 47.930],
  ["M9", 417.946, 49.930],
  ["M9", 417.946, 51.930],
  ["M9", 417.946, 53.930],
  ["M9", 417.946, 55.930],
  ["M9", 417.946, 89.930],
  ["M9", 417.946, 91.930],
  ["M9", 417.946, 93.930],
  ["M9", 417.946, 95.930],
  ["M9", 417.946, 97.930],
  ["M9", 417.946, 99.930],
  ["M9", 417.946, 101.930],
  ["M9", 417.946, 103.930],
  ["M9", 417.946, 105.930],
  ["M9", 417.946, 139.930],
  ["M9", 417.946, 141.930],
  ["M9", 417.946, 143.930],
  ["M9", 417.946, 145.930],
  ["M9", 417.946, 147.930],
  ["M9", 417.946, 149.930],
  ["M9", 417.946, 151.930],
  ["M9", 417.946, 153.930],
  ["M9", 417.946, 155.930],
  ["M9", 417.946, 189.930],
  ["M9", 417.946, 191.930],
  ["M9", 417.946, 193.930],
  ["M9", 417.946, 195.930],
  ["M9", 417.946, 197.930],
  ["M9", 417.946, 199.930],
  ["M9", 417.946, 201.930],
  ["M9", 417.946, 203.930],
  ["M9", 417.946, 205.930],
  ["M9", 467.946, 39.930],
  ["M9", 467.946, 41.930],
  ["M9", 467.946, 43.930],
  ["M9", 467.946, 45.930],
  ["M9", 467.946, 47.930],
  ["M9", 467.946, 49.930],
  ["M9", 467.946, 51.930],
  ["M9", 467.946, 53.930],
  ["M9", 467.946, 55.930],
  ["M9", 467.946, 89.930],
  ["M9", 467.946, 91.930],
  ["M9", 467.946, 93.930],
  ["M9", 467.946, 95.930],
  ["M9", 467.946, 97.930],
  ["M9", 467.946, 99.930],
  ["M9", 467.946, 101.930],
  ["M9", 467.946, 103.930],
  ["M9", 467.946, 105.930],
  ["M9", 467.946, 139.930],
  ["M9", 467.946, 141.930],
  ["M9", 467.946, 143.930],
  ["M9", 467.946, 145.930],
  ["M9", 467.946, 147.930],
  ["M9", 467.946, 149.930],
  ["M9", 467.946, 151.930],
  ["M9", 467.946, 153.930],
  ["M9", 467.946, 155.930],
  ["M9", 467.946, 189.930],
  ["M9", 467.946, 191.930],
  ["M9", 467.946, 193.930],
  ["M9", 467.946, 195.930],
  ["M9", 467.946, 197.930],
  ["M9", 467.946, 199.930],
  ["M9", 467.946, 201.930],
  ["M9", 467.946, 203.930],
  ["M9", 467.946, 205.930],
]
