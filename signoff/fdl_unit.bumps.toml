# ---------------------------------------------------------------------------
# fdl_unit.bumps.toml : IR-drop feed points, written by flow/bump_sources.tcl
# ---------------------------------------------------------------------------

[power]
sources.VDD = [
  ["M9", 231.904, 121.660],
  ["M9", 231.904, 123.660],
  ["M9", 231.904, 125.660],
  ["M9", 231.904, 127.660],
  ["M9", 231.904, 129.660],
  ["M9", 231.904, 131.660],
  ["M9", 231.904, 133.660],
  ["M9", 231.904, 135.660],
  ["M9", 231.904, 137.660],
  ["M9", 231.904, 71.660],
  ["M9", 231.904, 73.660],
  ["M9", 231.904, 75.660],
  ["M9", 231.904, 77.660],
  ["M9", 231.904, 79.660],
  ["M9", 231.904, 81.660],
  ["M9", 231.904, 83.660],
  ["M9", 231.904, 85.660],
  ["M9", 231.904, 87.660],
  ["M9", 231.904, 21.660],
  ["M9", 231.904, 23.660],
  ["M9", 231.904, 25.660],
  ["M9", 231.904, 27.660],
  ["M9", 231.904, 29.660],
  ["M9", 231.904, 31.660],
  ["M9", 231.904, 33.660],
  ["M9", 231.904, 35.660],
  ["M9", 231.904, 37.660],
  ["M9", 181.904, 121.660],
  ["M9", 181.904, 123.660],
  ["M9", 181.904, 125.660],
  ["M9", 181.904, 127.660],
  ["M9", 181.904, 129.660],
  ["M9", 181.904, 131.660],
  ["M9", 181.904, 133.660],
  ["M9", 181.904, 135.660],
  ["M9", 181.904, 137.660],
  ["M9", 181.904, 71.660],
  ["M9", 181.904, 73.660],
  ["M9", 181.904, 75.660],
  ["M9", 181.904, 77.660],
  ["M9", 181.904, 79.660],
  ["M9", 181.904, 81.660],
  ["M9", 181.904, 83.660],
  ["M9", 181.904, 85.660],
  ["M9", 181.904, 87.660],
  ["M9", 181.904, 21.660],
  ["M9", 181.904, 23.660],
  ["M9", 181.904, 25.660],
  ["M9", 181.904, 27.660],
  ["M9", 181.904, 29.660],
  ["M9", 181.904, 31.660],
  ["M9", 181.904, 33.660],
  ["M9", 181.904, 35.660],
  ["M9", 181.904, 37.660],
  ["M9", 131.904, 121.660],
  ["M9", 131.904, 123.660],
  ["M9", 131.904, 125.660],
  ["M9", 131.904, 127.660],
  ["M9", 131.904, 129.660],
  ["M9", 131.904, 131.660],
  ["M9", 131.904, 133.660],
  ["M9", 131.904, 135.660],
  ["M9", 131.904, 137.660],
  ["M9", 131.904, 71.660],
  ["M9", 131.904, 73.660],
  ["M9", 131.904, 75.660],
  ["M9", 131.904, 77.660],
  ["M9", 131.904, 79.660],
  ["M9", 131.904, 81.660],
  ["M9", 131.904, 83.660],
  ["M9", 131.904, 85.660],
  ["M9", 131.904, 87.660],
  ["M9", 131.904, 21.660],
  ["M9", 131.904, 23.660],
  ["M9", 131.904, 25.660],
  ["M9", 131.904, 27.660],
  ["M9", 131.904, 29.660],
  ["M9", 131.904, 31.660],
  ["M9", 131.904, 33.660],
  ["M9", 131.904, 35.660],
  ["M9", 131.904, 37.660],
  ["M9", 81.904, 121.660],
  ["M9", 81.904, 123.660],
  ["M9", 81.904, 125.660],
  ["M9", 81.904, 127.660],
  ["M9", 81.904, 129.660],
  ["M9", 81.904, 131.660],
  ["M9", 81.904, 133.660],
  ["M9", 81.904, 135.660],
  ["M9", 81.904, 137.660],
  ["M9", 81.904, 71.660],
  ["M9", 81.904, 73.660],
  ["M9", 81.904, 75.660],
  ["M9", 81.904, 77.660],
  ["M9", 81.904, 79.660],
  ["M9", 81.904, 81.660],
  ["M9", 81.904, 83.660],
  ["M9", 81.904, 85.660],
  ["M9", 81.904, 87.660],
  ["M9", 81.904, 21.660],
  ["M9", 81.904, 23.660],
  ["M9", 81.904, 25.660],
  ["M9", 81.904, 27.660],
  ["M9", 81.904, 29.660],
  ["M9", 81.904, 31.660],
  ["M9", 81.904, 33.660],
  ["M9", 81.904, 35.660],
  ["M9", 81.904, 37.660],
  ["M9", 31.904, 121.660],
  ["M9", 31.904, 123.660],
  ["M9", 31.904, 125.660],
  ["M9", 31.904, 127.660],
  ["M9", 31.904, 129.660],
  ["M9", 31.904, 131.660],
  ["M9", 31.904, 133.660],
  ["M9", 31.904, 135.660],
  ["M9", 31.904, 137.660],
  ["M9", 31.904, 71.660],
  ["M9", 31.904, 73.660],
  ["M9", 31.904, 75.660],
  ["M9", 31.904, 77.660],
  ["M9", 31.904, 79.660],
  ["M9", 31.904, 81.660],
  ["M9", 31.904, 83.660],
  ["M9", 31.904, 85.660],
  ["M9", 31.904, 87.660],
  ["M9", 31.904, 21.660],
  ["M9", 31.904, 23.660],
  ["M9", 31.904, 25.660],
  ["M9", 31.904, 27.660],
  ["M9", 31.904, 29.660],
  ["M9", 31.904, 31.660],
  ["M9", 31.904, 33.660],
  ["M9", 31.904, 35.660],
  ["M9", 31.904, 37.660]
]
sources.VSS = [
  ["M9", 206.904, 146.660],
  ["M9", 206.904, 148.660],
  ["M9", 206.904, 150.660],
  ["M9", 206.904, 152.660],
  ["M9", 206.904, 154.660],
  ["M9", 206.904, 156.660],
  ["M9", 206.904, 158.660],
  ["M9", 206.904, 96.660],
  ["M9", 206.904, 98.660],
  ["M9", 206.904, 100.660],
  ["M9", 206.904, 102.660],
  ["M9", 206.904, 104.660],
  ["M9", 206.904, 106.660],
  ["M9", 206.904, 108.660],
  ["M9", 206.904, 110.660],
  ["M9", 206.904, 112.660],
  ["M9", 206.904, 46.660],
  ["M9", 206.904, 48.660],
  ["M9", 206.904, 50.660],
  ["M9", 206.904, 52.660],
  ["M9", 206.904, 54.660],
  ["M9", 206.904, 56.660],
  ["M9", 206.904, 58.660],
  ["M9", 206.904, 60.660],
  ["M9", 206.904, 62.660],
  ["M9", 206.904, 2.660],
  ["M9", 206.904, 4.660],
  ["M9", 206.904, 6.660],
  ["M9", 206.904, 8.660],
  ["M9", 206.904, 10.660],
  ["M9", 206.904, 12.660],
  ["M9", 156.904, 146.660],
  ["M9", 156.904, 148.660],
  ["M9", 156.904, 150.660],
  ["M9", 156.904, 152.660],
  ["M9", 156.904, 154.660],
  ["M9", 156.904, 156.660],
  ["M9", 156.904, 158.660],
  ["M9", 156.904, 96.660],
  ["M9", 156.904, 98.660],
  ["M9", 156.904, 100.660],
  ["M9", 156.904, 102.660],
  ["M9", 156.904, 104.660],
  ["M9", 156.904, 106.660],
  ["M9", 156.904, 108.660],
  ["M9", 156.904, 110.660],
  ["M9", 156.904, 112.660],
  ["M9", 156.904, 46.660],
  ["M9", 156.904, 48.660],
  ["M9", 156.904, 50.660],
  ["M9", 156.904, 52.660],
  ["M9", 156.904, 54.660],
  ["M9", 156.904, 56.660],
  ["M9", 156.904, 58.660],
  ["M9", 156.904, 60.660],
  ["M9", 156.904, 62.660],
  ["M9", 156.904, 2.660],
  ["M9", 156.904, 4.660],
  ["M9", 156.904, 6.660],
  ["M9", 156.904, 8.660],
  ["M9", 156.904, 10.660],
  ["M9", 156.904, 12.660],
  ["M9", 106.904, 146.660],
  ["M9", 106.904, 148.660],
  ["M9", 106.904, 150.660],
  ["M9", 106.904, 152.660],
  ["M9", 106.904, 154.660],
  ["M9", 106.904, 156.660],
  ["M9", 106.904, 158.660],
  ["M9", 106.904, 96.660],
  ["M9", 106.904, 98.660],
  ["M9", 106.904, 100.660],
  ["M9", 106.904, 102.660],
  ["M9", 106.904, 104.660],
  ["M9", 106.904, 106.660],
  ["M9", 106.904, 108.660],
  ["M9", 106.904, 110.660],
  ["M9", 106.904, 112.660],
  ["M9", 106.904, 46.660],
  ["M9", 106.904, 48.660],
  ["M9", 106.904, 50.660],
  ["M9", 106.904, 52.660],
  ["M9", 106.904, 54.660],
  ["M9", 106.904, 56.660],
  ["M9", 106.904, 58.660],
  ["M9", 106.904, 60.660],
  ["M9", 106.904, 62.660],
  ["M9", 106.904, 2.660],
  ["M9", 106.904, 4.660],
  ["M9", 106.904, 6.660],
  ["M9", 106.904, 8.660],
  ["M9", 106.904, 10.660],
  ["M9", 106.904, 12.660],
  ["M9", 56.904, 146.660],
  ["M9", 56.904, 148.660],
  ["M9", 56.904, 150.660],
  ["M9", 56.904, 152.660],
  ["M9", 56.904, 154.660],
  ["M9", 56.904, 156.660],
  ["M9", 56.904, 158.660],
  ["M9", 56.904, 96.660],
  ["M9", 56.904, 98.660],
  ["M9", 56.904, 100.660],
  ["M9", 56.904, 102.660],
  ["M9", 56.904, 104.660],
  ["M9", 56.904, 106.660],
  ["M9", 56.904, 108.660],
  ["M9", 56.904, 110.660],
  ["M9", 56.904, 112.660],
  ["M9", 56.904, 46.660],
  ["M9", 56.904, 48.660],
  ["M9", 56.904, 50.660],
  ["M9", 56.904, 52.660],
  ["M9", 56.904, 54.660],
  ["M9", 56.904, 56.660],
  ["M9", 56.904, 58.660],
  ["M9", 56.904, 60.660],
  ["M9", 56.904, 62.660],
  ["M9", 56.904, 2.660],
  ["M9", 56.904, 4.660],
  ["M9", 56.904, 6.660],
  ["M9", 56.904, 8.660],
  ["M9", 56.904, 10.660],
  ["M9", 56.904, 12.660],
  ["M9", 6.904, 146.660],
  ["M9", 6.904, 148.660],
  ["M9", 6.904, 150.660],
  ["M9", 6.904, 152.660],
  ["M9", 6.904, 154.660],
  ["M9", 6.904, 156.660],
  ["M9", 6.904, 158.660],
  ["M9", 6.904, 96.660],
  ["M9", 6.904, 98.660],
  ["M9", 6.904, 100.660],
  ["M9", 6.904, 102.660],
  ["M9", 6.904, 104.660],
  ["M9", 6.904, 106.660],
  ["M9", 6.904, 108.660],
  ["M9", 6.904, 110.660],
  ["M9", 6.904, 112.660],
  ["M9", 6.904, 46.660],
  ["M9", 6.904, 48.660],
  ["M9", 6.904, 50.660],
  ["M9", 6.904, 52.660],
  ["M9", 6.904, 54.660],
  ["M9", 6.904, 56.660],
  ["M9", 6.904, 58.660],
  ["M9", 6.904, 60.660],
  ["M9", 6.904, 62.660],
  ["M9", 6.904, 2.660],
  ["M9", 6.904, 4.660],
  ["M9", 6.904, 6.660],
  ["M9", 6.904, 8.660],
  ["M9", 6.904, 10.660],
  ["M9", 6.904, 12.660]
]
