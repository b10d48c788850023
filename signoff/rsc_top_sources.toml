# ============================================================================
# rsc_top_sources.toml: bump feed points, written by feed_points.tcl
# ============================================================================

# Sign-off's copy is signoff/rsc_top_sources.toml. The floorplan writes it
# afresh into its reports, to be copied again whenever the outline changes.

[power]
sources.VDD = [
  ["M9", 44.728, 15.740],
  ["M9", 44.728, 17.740],
  ["M9", 44.728, 19.740],
  ["M9", 44.728, 21.740],
  ["M9", 44.728, 23.740],
  ["M9", 44.728, 25.740],
  ["M9", 44.728, 27.740],
  ["M9", 44.728, 29.740],
  ["M9", 44.728, 31.740],
  ["M9", 44.728, 65.740],
  ["M9", 44.728, 67.740],
  ["M9", 44.728, 69.740],
  ["M9", 44.728, 71.740],
  ["M9", 44.728, 73.740],
  ["M9", 44.728, 75.740],
  ["M9", 44.728, 77.740],
  ["M9", 44.728, 79.740],
  ["M9", 44.728, 81.740],
  ["M9", 44.728, 115.740],
  ["M9", 44.728, 117.740],
  ["M9", 44.728, 119.740],
  ["M9", 44.728, 121.740],
  ["M9", 44.728, 123.740],
  ["M9", 44.728, 125.740],
  ["M9", 44.728, 127.740],
  ["M9", 44.728, 129.740],
  ["M9", 44.728, 131.740],
  ["M9", 44.728, 165.740],
  ["M9", 44.728, 167.740],
  ["M9", 44.728, 169.740],
  ["M9", 44.728, 171.740],
  ["M9", 44.728, 173.740],
  ["M9", 44.728, 175.740],
  ["M9", 44.728, 177.740],
  ["M9", 44.728, 179.740],
  ["M9", 44.728, 181.740],
  ["M9", 94.728, 15.740],
  ["M9", 94.728, 17.740],
  ["M9", 94.728, 19.740],
  ["M9", 94.728, 21.740],
  ["M9", 94.728, 23.740],
  ["M9", 94.728, 25.740],
  ["M9", 94.728, 27.740],
  ["M9", 94.728, 29.740],
  ["M9", 94.728, 31.740],
  ["M9", 94.728, 65.740],
  ["M9", 94.728, 67.740],
  ["M9", 94.728, 69.740],
  ["M9", 94.728, 71.740],
  ["M9", 94.728, 73.740],
  ["M9", 94.728, 75.740],
  ["M9", 94.728, 77.740],
  ["M9", 94.728, 79.740],
  ["M9", 94.728, 81.740],
  ["M9", 94.728, 115.740],
  ["M9", 94.728, 117.740],
  ["M9", 94.728, 119.740],
  ["M9", 94.728, 121.740],
  ["M9", 94.728, 123.740],
  ["M9", 94.728, 125.740],
  ["M9", 94.728, 127.740],
  ["M9", 94.728, 129.740],
  ["M9", 94.728, 131.740],
  ["M9", 94.728, 165.740],
  ["M9", 94.728, 167.740],
  ["M9", 94.728, 169.740],
  ["M9", 94.728, 171.740],
  ["M9", 94.728, 173.740],
  ["M9", 94.728, 175.740],
  ["M9", 94.728, 177.740],
  ["M9", 94.728, 179.740],
  ["M9", 94.728, 181.740],
  ["M9", 144.728, 15.740],
  ["M9", 144.728, 17.740],
  ["M9", 144.728, 19.740],
  ["M9", 144.728, 21.740],
  ["M9", 144.728, 23.740],
  ["M9", 144.728, 25.740],
  ["M9", 144.728, 27.740],
  ["M9", 144.728, 29.740],
  ["M9", 144.728, 31.740],
  ["M9", 144.728, 65.740],
  ["M9", 144.728, 67.740],
  ["M9", 144.728, 69.740],
  ["M9", 144.728, 71.740],
  ["M9", 144.728, 73.740],
  ["M9", 144.728, 75.740],
  ["M9", 144.728, 77.740],
  ["M9", 144.728, 79.740],
  ["M9", 144.728, 81.740],
  ["M9", 144.728, 115.740],
  ["M9", 144.728, 117.740],
  ["M9", 144.728, 119.740],
  ["M9", 144.728, 121.740],
  ["M9", 144.728, 123.740],
  ["M9", 144.728, 125.740],
  ["M9", 144.728, 127.740],
  ["M9", 144.728, 129.740],
  ["M9", 144.728, 131.740],
  ["M9", 144.728, 165.740],
  ["M9", 144.728, 167.740],
  ["M9", 144.728, 169.740],
  ["M9", 144.728, 171.740],
  ["M9", 144.728, 173.740],
  ["M9", 144.728, 175.740],
  ["M9", 144.728, 177.740],
  ["M9", 144.728, 179.740],
  ["M9", 144.728, 181.740],
  ["M9", 194.728, 15.740],
  ["M9", 194.728, 17.740],
  ["M9", 194.728, 19.740],
  ["M9", 194.728, 21.740],
  ["M9", 194.728, 23.740],
  ["M9", 194.728, 25.740],
  ["M9", 194.728, 27.740],
  ["M9", 194.728, 29.740],
  ["M9", 194.728, 31.740],
  ["M9", 194.728, 65.740],
  ["M9", 194.728, 67.740],
  ["M9", 194.728, 69.740],
  ["M9", 194.728, 71.740],
  ["M9", 194.728, 73.740],
  ["M9", 194.728, 75.740],
  ["M9", 194.728, 77.740],
  ["M9", 194.728, 79.740],
  ["M9", 194.728, 81.740],
  ["M9", 194.728, 115.740],
  ["M9", 194.728, 117.740],
  ["M9", 194.728, 119.740],
  ["M9", 194.728, 121.740],
  ["M9", 194.728, 123.740],
  ["M9", 194.728, 125.740],
  ["M9", 194.728, 127.740],
  ["M9", 194.728, 129.740],
  ["M9", 194.728, 131.740],
  ["M9", 194.728, 165.740],
  ["M9", 194.728, 167.740],
  ["M9", 194.728, 169.740],
  ["M9", 194.728, 171.740],
  ["M9", 194.728, 173.740],
  ["M9", 194.728, 175.740],
  ["M9", 194.728, 177.740],
  ["M9", 194.728, 179.740],
  ["M9", 194.728, 181.740],
  ["M9", 244.728, 15.740],
  ["M9", 244.728, 17.740],
  ["M9", 244.728, 19.740],
  ["M9", 244.728, 21.740],
  ["M9", 244.728, 23.740],
  ["M9", 244.728, 25.740],
  ["M9", 244.728, 27.740],
  ["M9", 244.728, 29.740],
  ["M9", 244.728, 31.740],
  ["M9", 244.728, 65.740],
  ["M9", 244.728, 67.740],
  ["M9", 244.728, 69.740],
  ["M9", 244.728, 71.740],
  ["M9", 244.728, 73.740],
  ["M9", 244.728, 75.740],
  ["M9", 244.728, 77.740],
  ["M9", 244.728, 79.740],
  ["M9", 244.728, 81.740],
  ["M9", 244.728, 115.740],
  ["M9", 244.728, 117.740],
  ["M9", 244.728, 119.740],
  ["M9", 244.728, 121.740],
  ["M9", 244.728, 123.740],
  ["M9", 244.728, 125.740],
  ["M9", 244.728, 127.740],
  ["M9", 244.728, 129.740],
  ["M9", 244.728, 131.740],
  ["M9", 244.728, 165.740],
  ["M9", 244.728, 167.740],
  ["M9", 244.728, 169.740],
  ["M9", 244.728, 171.740],
  ["M9", 244.728, 173.740],
  ["M9", 244.728, 175.740],
  ["M9", 244.728, 177.740],
  ["M9", 244.728, 179.740],
  ["M9", 244.728, 181.740],
  ["M9", 294.728, 15.740],
  ["M9", 294.728, 17.740],
  ["M9", 294.728, 19.740],
  ["M9", 294.728, 21.740],
  ["M9", 294.728, 23.740],
  ["M9", 294.728, 25.740],
  ["M9", 294.728, 27.740],
  ["M9", 294.728, 29.740],
  ["M9", 294.728, 31.740],
  ["M9", 294.728, 65.740],
  ["M9", 294.728, 67.740],
  ["M9", 294.728, 69.740],
  ["M9", 294.728, 71.740],
  ["M9", 294.728, 73.740],
  ["M9", 294.728, 75.740],
  ["M9", 294.728, 77.740],
  ["M9", 294.728, 79.740],
  ["M9", 294.728, 81.740],
  ["M9", 294.728, 115.740],
  ["M9", 294.728, 117.740],
  ["M9", 294.728, 119.740],
  ["M9", 294.728, 121.740],
  ["M9", 294.728, 123.740],
  ["M9", 294.728, 125.740],
  ["M9", 294.728, 127.740],
  ["M9", 294.728, 129.740],
  ["M9", 294.728, 131.740],
  ["M9", 294.728, 165.740],
  ["M9", 294.728, 167.740],
  ["M9", 294.728, 169.740],
  ["M9", 294.728, 171.740],
  ["M9", 294.728, 173.740],
  ["M9", 294.728, 175.740],
  ["M9", 294.728, 177.740],
  ["M9", 294.728, 179.740],
  ["M9", 294.728, 181.740],
  ["M9", 344.728, 15.740],
  ["M9", 344.728, 17.740],
  ["M9", 344.728, 19.740],
  ["M9", 344.728, 21.740],
  ["M9", 344.728, 23.740],
  ["M9", 344.728, 25.740],
  ["M9", 344.728, 27.740],
  ["M9", 344.728, 29.740],
  ["M9", 344.728, 31.740],
  ["M9", 344.728, 65.740],
  ["M9", 344.728, 67.740],
  ["M9", 344.728, 69.740],
  ["M9", 344.728, 71.740],
  ["M9", 344.728, 73.740],
  ["M9", 344.728, 75.740],
  ["M9", 344.728, 77.740],
  ["M9", 344.728, 79.740],
  ["M9", 344.728, 81.740],
  ["M9", 344.728, 115.740],
  ["M9", 344.728, 117.740],
  ["M9", 344.728, 119.740],
  ["M9", 344.728, 121.740],
  ["M9", 344.728, 123.740],
  ["M9", 344.728, 125.740],
  ["M9", 344.728, 127.740],
  ["M9", 344.728, 129.740],
  ["M9", 344.728, 131.740],
  ["M9", 344.728, 165.740],
  ["M9", 344.728, 167.740],
  ["M9", 344.728, 169.740],
  ["M9", 344.728, 171.740],
  ["M9", 344.728, 173.740],
  ["M9", 344.728, 175.740],
  ["M9", 344.728, 177.740],
  ["M9", 344.728, 179.740],
  ["M9", 344.728, 181.740],
  ["M9", 394.728, 15.740],
  ["M9", 394.728, 17.740],
  ["M9", 394.728, 19.740],
  ["M9", 394.728, 21.740],
  ["M9", 394.728, 23.740],
  ["M9", 394.728, 25.740],
  ["M9", 394.728, 27.740],
  ["M9", 394.728, 29.740],
  ["M9", 394.728, 31.740],
  ["M9", 394.728, 65.740],
  ["M9", 394.728, 67.740],
  ["M9", 394.728, 69.740],
  ["M9", 394.728, 71.740],
  ["M9", 394.728, 73.740],
  ["M9", 394.728, 75.740],
  ["M9", 394.728, 77.740],
  ["M9", 394.728, 79.740],
  ["M9", 394.728, 81.740],
  ["M9", 394.728, 115.740],
  ["M9", 394.728, 117.740],
  ["M9", 394.728, 119.740],
  ["M9", 394.728, 121.740],
  ["M9", 394.728, 123.740],
  ["M9", 394.728, 125.740],
  ["M9", 394.728, 127.740],
  ["M9", 394.728, 129.740],
  ["M9", 394.728, 131.740],
  ["M9", 394.728, 165.740],
  ["M9", 394.728, 167.740],
  ["M9", 394.728, 169.740],
  ["M9", 394.728, 171.740],
  ["M9", 394.728, 173.740],
  ["M9", 394.728, 175.740],
  ["M9", 394.728, 177.740],
  ["M9", 394.728, 179.740],
  ["M9", 394.728, 181.740],
  ["M9", 444.728, 15.740],
  ["M9", 444.728, 17.740],
  ["M9", 444.728, 19.740],
  ["M9", 444.728, 21.740],
  ["M9", 444.728, 23.740],
  ["M9", 444.728, 25.740],
  ["M9", 444.728, 27.740],
  ["M9", 444.728, 29.740],
  ["M9", 444.728, 31.740],
  ["M9", 444.728, 65.740],
  ["M9", 444.728, 67.740],
  ["M9", 444.728, 69.740],
  ["M9", 444.728, 71.740],
  ["M9", 444.728, 73.740],
  ["M9", 444.728, 75.740],
  ["M9", 444.728, 77.740],
  ["M9", 444.728, 79.740],
  ["M9", 444.728, 81.740],
  ["M9", 444.728, 115.740],
  ["M9", 444.728, 117.740],
  ["M9", 444.728, 119.740],
  ["M9", 444.728, 121.740],
  ["M9", 444.728, 123.740],
  ["M9", 444.728, 125.740],
  ["M9", 444.728, 127.740],
  ["M9", 444.728, 129.740],
  ["M9", 444.728, 131.740],
  ["M9", 444.728, 165.740],
  ["M9", 444.728, 167.740],
  ["M9", 444.728, 169.740],
  ["M9", 444.728, 171.740],
  ["M9", 444.728, 173.740],
  ["M9", 444.728, 175.740],
  ["M9", 444.728, 177.740],
  ["M9", 444.728, 179.740],
  ["M9", 444.728, 181.740],
]
sources.VSS = [
  ["M9", 19.728, 40.740],
  ["M9", 19.728, 42.740],
  ["M9", 19.728, 44.740],
  ["M9", 19.728, 46.740],
  ["M9", 19.728, 48.740],
  ["M9", 19.728, 50.740],
  ["M9", 19.728, 52.740],
  ["M9", 19.728, 54.740],
  ["M9", 19.728, 56.740],
  ["M9", 19.728, 90.740],
  ["M9", 19.728, 92.740],
  ["M9", 19.728, 94.740],
  ["M9", 19.728, 96.740],
  ["M9", 19.728, 98.740],
  ["M9", 19.728, 100.740],
  ["M9", 19.728, 102.740],
  ["M9", 19.728, 104.740],
  ["M9", 19.728, 106.740],
  ["M9", 19.728, 140.740],
  ["M9", 19.728, 142.740],
  ["M9", 19.728, 144.740],
  ["M9", 19.728, 146.740],
  ["M9", 19.728, 148.740],
  ["M9", 19.728, 150.740],
  ["M9", 19.728, 152.740],
  ["M9", 19.728, 154.740],
  ["M9", 19.728, 156.740],
  ["M9", 19.728, 190.740],
  ["M9", 19.728, 192.740],
  ["M9", 19.728, 194.740],
  ["M9", 19.728, 196.740],
  ["M9", 19.728, 198.740],
  ["M9", 19.728, 200.740],
  ["M9", 19.728, 202.740],
  ["M9", 19.728, 204.740],
  ["M9", 19.728, 206.740],
  ["M9", 69.728, 40.740],
  ["M9", 69.728, 42.740],
  ["M9", 69.728, 44.740],
  ["M9", 69.728, 46.740],
  ["M9", 69.728, 48.740],
  ["M9", 69.728, 50.740],
  ["M9", 69.728, 52.740],
  ["M9", 69.728, 54.740],
  ["M9", 69.728, 56.740],
  ["M9", 69.728, 90.740],
  ["M9", 69.728, 92.740],
  ["M9", 69.728, 94.740],
  ["M9", 69.728, 96.740],
  ["M9", 69.728, 98.740],
  ["M9", 69.728, 100.740],
  ["M9", 69.728, 102.740],
  ["M9", 69.728, 104.740],
  ["M9", 69.728, 106.740],
  ["M9", 69.728, 140.740],
  ["M9", 69.728, 142.740],
  ["M9", 69.728, 144.740],
  ["M9", 69.728, 146.740],
  ["M9", 69.728, 148.740],
  ["M9", 69.728, 150.740],
  ["M9", 69.728, 152.740],
  ["M9", 69.728, 154.740],
  ["M9", 69.728, 156.740],
  ["M9", 69.728, 190.740],
  ["M9", 69.728, 192.740],
  ["M9", 69.728, 194.740],
  ["M9", 69.728, 196.740],
  ["M9", 69.728, 198.740],
  ["M9", 69.728, 200.740],
  ["M9", 69.728, 202.740],
  ["M9", 69.728, 204.740],
  ["M9", 69.728, 206.740],
  ["M9", 119.728, 40.740],
  ["M9", 119.728, 42.740],
  ["M9", 119.728, 44.740],
  ["M9", 119.728, 46.740],
  ["M9", 119.728, 48.740],
  ["M9", 119.728, 50.740],
  ["M9", 119.728, 52.740],
  ["M9", 119.728, 54.740],
  ["M9", 119.728, 56.740],
  ["M9", 119.728, 90.740],
  ["M9", 119.728, 92.740],
  ["M9", 119.728, 94.740],
  ["M9", 119.728, 96.740],
  ["M9", 119.728, 98.740],
  ["M9", 119.728, 100.740],
  ["M9", 119.728, 102.740],
  ["M9", 119.728, 104.740],
  ["M9", 119.728, 106.740],
  ["M9", 119.728, 140.740],
  ["M9", 119.728, 142.740],
  ["M9", 119.728, 144.740],
  ["M9", 119.728, 146.740],
  ["M9", 119.728, 148.740],
  ["M9", 119.728, 150.740],
  ["M9", 119.728, 152.740],
  ["M9", 119.728, 154.740],
  ["M9", 119.728, 156.740],
  ["M9", 119.728, 190.740],
  ["M9", 119.728, 192.740],
  ["M9", 119.728, 194.740],
  ["M9", 119.728, 196.740],
  ["M9", 119.728, 198.740],
  ["M9", 119.728, 200.740],
  ["M9", 119.728, 202.740],
  ["M9", 119.728, 204.740],
  ["M9", 119.728, 206.740],
  ["M9", 169.728, 40.740],
  ["M9", 169.728, 42.740],
  ["M9", 169.728, 44.740],
  ["M9", 169.728, 46.740],
  ["M9", 169.728, 48.740],
  ["M9", 169.728, 50.740],
  ["M9", 169.728, 52.740],
  ["M9", 169.728, 54.740],
  ["M9", 169.728, 56.740],
  ["M9", 169.728, 90.740],
  ["M9", 169.728, 92.740],
  ["M9", 169.728, 94.740],
  ["M9", 169.728, 96.740],
  ["M9", 169.728, 98.740],
  ["M9", 169.728, 100.740],
  ["M9", 169.728, 102.740],
  ["M9", 169.728, 104.740],
  ["M9", 169.728, 106.740],
  ["M9", 169.728, 140.740],
  ["M9", 169.728, 142.740],
  ["M9", 169.728, 144.740],
  ["M9", 169.728, 146.740],
  ["M9", 169.728, 148.740],
  ["M9", 169.728, 150.740],
  ["M9", 169.728, 152.740],
  ["M9", 169.728, 154.740],
  ["M9", 169.728, 156.740],
  ["M9", 169.728, 190.740],
  ["M9", 169.728, 192.740],
  ["M9", 169.728, 194.740],
  ["M9", 169.728, 196.740],
  ["M9", 169.728, 198.740],
  ["M9", 169.728, 200.740],
  ["M9", 169.728, 202.740],
  ["M9", 169.728, 204.740],
  ["M9", 169.728, 206.740],
  ["M9", 219.728, 40.740],
  ["M9", 219.728, 42.740],
  ["M9", 219.728, 44.740],
  ["M9", 219.728, 46.740],
  ["M9", 219.728, 48.740],
  ["M9", 219.728, 50.740],
  ["M9", 219.728, 52.740],
  ["M9", 219.728, 54.740],
  ["M9", 219.728, 56.740],
  ["M9", 219.728, 90.740],
  ["M9", 219.728, 92.740],
  ["M9", 219.728, 94.740],
  ["M9", 219.728, 96.740],
  ["M9", 219.728, 98.740],
  ["M9", 219.728, 100.740],
  ["M9", 219.728, 102.740],
  ["M9", 219.728, 104.740],
  ["M9", 219.728, 106.740],
  ["M9", 219.728, 140.740],
  ["M9", 219.728, 142.740],
  ["M9", 219.728, 144.740],
  ["M9", 219.728, 146.740],
  ["M9", 219.728, 148.740],
  ["M9", 219.728, 150.740],
  ["M9", 219.728, 152.740],
  ["M9", 219.728, 154.740],
  ["M9", 219.728, 156.740],
  ["M9", 219.728, 190.740],
  ["M9", 219.728, 192.740],
  ["M9", 219.728, 194.740],
  ["M9", 219.728, 196.740],
  ["M9", 219.728, 198.740],
  ["M9", 219.728, 200.740],
  ["M9", 219.728, 202.740],
  ["M9", 219.728, 204.740],
  ["M9", 219.728, 206.740],
  ["M9", 269.728, 40.740],
  ["M9", 269.728, 42.740],
  ["M9", 269.728, 44.740],
  ["M9", 269.728, 46.740],
  ["M9", 269.728, 48.740],
  ["M9", 269.728, 50.740],
  ["M9", 269.728, 52.740],
  ["M9", 269.728, 54.740],
  ["M9", 269.728, 56.740],
  ["M9", 269.728, 90.740],
  ["M9", 269.728, 92.740],
  ["M9", 269.728, 94.740],
  ["M9", 269.728, 96.740],
  ["M9", 269.728, 98.740],
  ["M9", 269.728, 100.740],
  ["M9", 269.728, 102.740],
  ["M9", 269.728, 104.740],
  ["M9", 269.728, 106.740],
  ["M9", 269.728, 140.740],
  ["M9", 269.728, 142.740],
  ["M9", 269.728, 144.740],
  ["M9", 269.728, 146.740],
  ["M9", 269.728, 148.740],
  ["M9", 269.728, 150.740],
  ["M9", 269.728, 152.740],
  ["M9", 269.728, 154.740],
  ["M9", 269.728, 156.740],
  ["M9", 269.728, 190.740],
  ["M9", 269.728, 192.740],
  ["M9", 269.728, 194.740],
  ["M9", 269.728, 196.740],
  ["M9", 269.728, 198.740],
  ["M9", 269.728, 200.740],
  ["M9", 269.728, 202.740],
  ["M9", 269.728, 204.740],
  ["M9", 269.728, 206.740],
  ["M9", 319.728, 40.740],
  ["M9", 319.728, 42.740],
  ["M9", 319.728, 44.740],
  ["M9", 319.728, 46.740],
  ["M9", 319.728, 48.740],
  ["M9", 319.728, 50.740],
  ["M9", 319.728, 52.740],
  ["M9", 319.728, 54.740],
  ["M9", 319.728, 56.740],
  ["M9", 319.728, 90.740],
  ["M9", 319.728, 92.740],
  ["M9", 319.728, 94.740],
  ["M9", 319.728, 96.740],
  ["M9", 319.728, 98.740],
  ["M9", 319.728, 100.740],
  ["M9", 319.728, 102.740],
  ["M9", 319.728, 104.740],
  ["M9", 319.728, 106.740],
  ["M9", 319.728, 140.740],
  ["M9", 319.728, 142.740],
  ["M9", 319.728, 144.740],
  ["M9", 319.728, 146.740],
  ["M9", 319.728, 148.740],
  ["M9", 319.728, 150.740],
  ["M9", 319.728, 152.740],
  ["M9", 319.728, 154.740],
  ["M9", 319.728, 156.740],
  ["M9", 319.728, 190.740],
  ["M9", 319.728, 192.740],
  ["M9", 319.728, 194.740],
  ["M9", 319.728, 196.740],
  ["M9", 319.728, 198.740],
  ["M9", 319.728, 200.740],
  ["M9", 319.728, 202.740],
  ["M9", 319.728, 204.740],
  ["M9", 319.728, 206.740],
  ["M9", 369.728, 40.740],
  ["M9", 369.728, 42.740],
  ["M9", 369.728, 44.740],
  ["M9", 369.728, 46.740],
  ["M9", 369.728, 48.740],
  ["M9", 369.728, 50.740],
  ["M9", 369.728, 52.740],
  ["M9", 369.728, 54.740],
  ["M9", 369.728, 56.740],
  ["M9", 369.728, 90.740],
  ["M9", 369.728, 92.740],
  ["M9", 369.728, 94.740],
  ["M9", 369.728, 96.740],
  ["M9", 369.728, 98.740],
  ["M9", 369.728, 100.740],
  ["M9", 369.728, 102.740],
  ["M9", 369.728, 104.740],
  ["M9", 369.728, 106.740],
  ["M9", 369.728, 140.740],
  ["M9", 369.728, 142.740],
  ["M9", 369.728, 144.740],
  ["M9", 369.728, 146.740],
  ["M9", 369.728, 148.740],
  ["M9", 369.728, 150.740],
  ["M9", 369.728, 152.740],
  ["M9", 369.728, 154.740],
  ["M9", 369.728, 156.740],
  ["M9", 369.728, 190.740],
  ["M9", 369.728, 192.740],
  ["M9", 369.728, 194.740],
  ["M9", 369.728, 196.740],
  ["M9", 369.728, 198.740],
  ["M9", 369.728, 200.740],
  ["M9", 369.728, 202.740],
  ["M9", 369.728, 204.740],
  ["M9", 369.728, 206.740],
  ["M9", 419.728, 40.740],
  ["M9", 419.728, 42.740],
  ["M9", 419.728, 44.740],
  ["M9", 419.728, 46.740],
  ["M9", 419.728, 48.740],
  ["M9", 419.728, 50.740],
  ["M9", 419.728, 52.740],
  ["M9", 419.728, 54.740],
  ["M9", 419.728, 56.740],
  ["M9", 419.728, 90.740],
  ["M9", 419.728, 92.740],
  ["M9", 419.728, 94.740],
  ["M9", 419.728, 96.740],
  ["M9", 419.728, 98.740],
  ["M9", 419.728, 100.740],
  ["M9", 419.728, 102.740],
  ["M9", 419.728, 104.740],
  ["M9", 419.728, 106.740],
  ["M9", 419.728, 140.740],
  ["M9", 419.728, 142.740],
  ["M9", 419.728, 144.740],
  ["M9", 419.728, 146.740],
  ["M9", 419.728, 148.740],
  ["M9", 419.728, 150.740],
  ["M9", 419.728, 152.740],
  ["M9", 419.728, 154.740],
  ["M9", 419.728, 156.740],
  ["M9", 419.728, 190.740],
  ["M9", 419.728, 192.740],
  ["M9", 419.728, 194.740],
  ["M9", 419.728, 196.740],
  ["M9", 419.728, 198.740],
  ["M9", 419.728, 200.740],
  ["M9", 419.728, 202.740],
  ["M9", 419.728, 204.740],
  ["M9", 419.728, 206.740],
  ["M9", 469.728, 40.740],
  ["M9", 469.728, 42.740],
  ["M9", 469.728, 44.740],
  ["M9", 469.728, 46.740],
  ["M9", 469.728, 48.740],
  ["M9", 469.728, 50.740],
  ["M9", 469.728, 52.740],
  ["M9", 469.728, 54.740],
  ["M9", 469.728, 56.740],
  ["M9", 469.728, 90.740],
  ["M9", 469.728, 92.740],
  ["M9", 469.728, 94.740],
  ["M9", 469.728, 96.740],
  ["M9", 469.728, 98.740],
  ["M9", 469.728, 100.740],
  ["M9", 469.728, 102.740],
  ["M9", 469.728, 104.740],
  ["M9", 469.728, 106.740],
  ["M9", 469.728, 140.740],
  ["M9", 469.728, 142.740],
  ["M9", 469.728, 144.740],
  ["M9", 469.728, 146.740],
  ["M9", 469.728, 148.740],
  ["M9", 469.728, 150.740],
  ["M9", 469.728, 152.740],
  ["M9", 469.728, 154.740],
  ["M9", 469.728, 156.740],
  ["M9", 469.728, 190.740],
  ["M9", 469.728, 192.740],
  ["M9", 469.728, 194.740],
  ["M9", 469.728, 196.740],
  ["M9", 469.728, 198.740],
  ["M9", 469.728, 200.740],
  ["M9", 469.728, 202.740],
  ["M9", 469.728, 204.740],
  ["M9", 469.728, 206.740],
]
