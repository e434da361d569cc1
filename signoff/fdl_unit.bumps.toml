# ---------------------------------------------------------------------------
# fdl_unit.bumps.toml : IR-drop feed points, written by flow/bump_sources.tcl
# ---------------------------------------------------------------------------

[power]
sources.VDD = [
  ["M9", 35.742, 21.525],
  ["M9", 35.742, 23.525],
  ["M9", 35.742, 25.525],
  ["M9", 35.742, 27.525],
  ["M9", 35.742, 29.525],
  ["M9", 35.742, 31.525],
  ["M9", 35.742, 33.525],
  ["M9", 35.742, 35.525],
  ["M9", 35.742, 37.525],
  ["M9", 27.742, 21.525],
  ["M9", 27.742, 23.525],
  ["M9", 27.742, 25.525],
  ["M9", 27.742, 27.525],
  ["M9", 27.742, 29.525],
  ["M9", 27.742, 31.525],
  ["M9", 27.742, 33.525],
  ["M9", 27.742, 35.525],
  ["M9", 27.742, 37.525],
  ["M9", 35.742, 71.525],
  ["M9", 35.742, 73.525],
  ["M9", 35.742, 75.525],
  ["M9", 35.742, 77.525],
  ["M9", 35.742, 79.525],
  ["M9", 35.742, 81.525],
  ["M9", 35.742, 83.525],
  ["M9", 35.742, 85.525],
  ["M9", 35.742, 87.525],
  ["M9", 27.742, 71.525],
  ["M9", 27.742, 73.525],
  ["M9", 27.742, 75.525],
  ["M9", 27.742, 77.525],
  ["M9", 27.742, 79.525],
  ["M9", 27.742, 81.525],
  ["M9", 27.742, 83.525],
  ["M9", 27.742, 85.525],
  ["M9", 27.742, 87.525],
  ["M9", 35.742, 121.525],
  ["M9", 35.742, 123.525],
  ["M9", 35.742, 125.525],
  ["M9", 35.742, 127.525],
  ["M9", 35.742, 129.525],
  ["M9", 35.742, 131.525],
  ["M9", 35.742, 133.525],
  ["M9", 35.742, 135.525],
  ["M9", 35.742, 137.525],
  ["M9", 27.742, 121.525],
  ["M9", 27.742, 123.525],
  ["M9", 27.742, 125.525],
  ["M9", 27.742, 127.525],
  ["M9", 27.742, 129.525],
  ["M9", 27.742, 131.525],
  ["M9", 27.742, 133.525],
  ["M9", 27.742, 135.525],
  ["M9", 27.742, 137.525],
  ["M9", 85.742, 21.525],
  ["M9", 85.742, 23.525],
  ["M9", 85.742, 25.525],
  ["M9", 85.742, 27.525],
  ["M9", 85.742, 29.525],
  ["M9", 85.742, 31.525],
  ["M9", 85.742, 33.525],
  ["M9", 85.742, 35.525],
  ["M9", 85.742, 37.525],
  ["M9", 77.742, 21.525],
  ["M9", 77.742, 23.525],
  ["M9", 77.742, 25.525],
  ["M9", 77.742, 27.525],
  ["M9", 77.742, 29.525],
  ["M9", 77.742, 31.525],
  ["M9", 77.742, 33.525],
  ["M9", 77.742, 35.525],
  ["M9", 77.742, 37.525],
  ["M9", 85.742, 71.525],
  ["M9", 85.742, 73.525],
  ["M9", 85.742, 75.525],
  ["M9", 85.742, 77.525],
  ["M9", 85.742, 79.525],
  ["M9", 85.742, 81.525],
  ["M9", 85.742, 83.525],
  ["M9", 85.742, 85.525],
  ["M9", 85.742, 87.525],
  ["M9", 77.742, 71.525],
  ["M9", 77.742, 73.525],
  ["M9", 77.742, 75.525],
  ["M9", 77.742, 77.525],
  ["M9", 77.742, 79.525],
  ["M9", 77.742, 81.525],
  ["M9", 77.742, 83.525],
  ["M9", 77.742, 85.525],
  ["M9", 77.742, 87.525],
  ["M9", 85.742, 121.525],
  ["M9", 85.742, 123.525],
  ["M9", 85.742, 125.525],
  ["M9", 85.742, 127.525],
  ["M9", 85.742, 129.525],
  ["M9", 85.742, 131.525],
  ["M9", 85.742, 133.525],
  ["M9", 85.742, 135.525],
  ["M9", 85.742, 137.525],
  ["M9", 77.742, 121.525],
  ["M9", 77.742, 123.525],
  ["M9", 77.742, 125.525],
  ["M9", 77.742, 127.525],
  ["M9", 77.742, 129.525],
  ["M9", 77.742, 131.525],
  ["M9", 77.742, 133.525],
  ["M9", 77.742, 135.525],
  ["M9", 77.742, 137.525],
  ["M9", 135.742, 21.525],
  ["M9", 135.742, 23.525],
  ["M9", 135.742, 25.525],
  ["M9", 135.742, 27.525],
  ["M9", 135.742, 29.525],
  ["M9", 135.742, 31.525],
  ["M9", 135.742, 33.525],
  ["M9", 135.742, 35.525],
  ["M9", 135.742, 37.525],
  ["M9", 127.742, 21.525],
  ["M9", 127.742, 23.525],
  ["M9", 127.742, 25.525],
  ["M9", 127.742, 27.525],
  ["M9", 127.742, 29.525],
  ["M9", 127.742, 31.525],
  ["M9", 127.742, 33.525],
  ["M9", 127.742, 35.525],
  ["M9", 127.742, 37.525],
  ["M9", 135.742, 71.525],
  ["M9", 135.742, 73.525],
  ["M9", 135.742, 75.525],
  ["M9", 135.742, 77.525],
  ["M9", 135.742, 79.525],
  ["M9", 135.742, 81.525],
  ["M9", 135.742, 83.525],
  ["M9", 135.742, 85.525],
  ["M9", 135.742, 87.525],
  ["M9", 127.742, 71.525],
  ["M9", 127.742, 73.525],
  ["M9", 127.742, 75.525],
  ["M9", 127.742, 77.525],
  ["M9", 127.742, 79.525],
  ["M9", 127.742, 81.525],
  ["M9", 127.742, 83.525],
  ["M9", 127.742, 85.525],
  ["M9", 127.742, 87.525],
  ["M9", 135.742, 121.525],
  ["M9", 135.742, 123.525],
  ["M9", 135.742, 125.525],
  ["M9", 135.742, 127.525],
  ["M9", 135.742, 129.525],
  ["M9", 135.742, 131.525],
  ["M9", 135.742, 133.525],
  ["M9", 135.742, 135.525],
  ["M9", 135.742, 137.525],
  ["M9", 127.742, 121.525],
  ["M9", 127.742, 123.525],
  ["M9", 127.742, 125.525],
  ["M9", 127.742, 127.525],
  ["M9", 127.742, 129.525],
  ["M9", 127.742, 131.525],
  ["M9", 127.742, 133.525],
  ["M9", 127.742, 135.525],
  ["M9", 127.742, 137.525],
  ["M9", 185.742, 21.525],
  ["M9", 185.742, 23.525],
  ["M9", 185.742, 25.525],
  ["M9", 185.742, 27.525],
  ["M9", 185.742, 29.525],
  ["M9", 185.742, 31.525],
  ["M9", 185.742, 33.525],
  ["M9", 185.742, 35.525],
  ["M9", 185.742, 37.525],
  ["M9", 177.742, 21.525],
  ["M9", 177.742, 23.525],
  ["M9", 177.742, 25.525],
  ["M9", 177.742, 27.525],
  ["M9", 177.742, 29.525],
  ["M9", 177.742, 31.525],
  ["M9", 177.742, 33.525],
  ["M9", 177.742, 35.525],
  ["M9", 177.742, 37.525],
  ["M9", 185.742, 71.525],
  ["M9", 185.742, 73.525],
  ["M9", 185.742, 75.525],
  ["M9", 185.742, 77.525],
  ["M9", 185.742, 79.525],
  ["M9", 185.742, 81.525],
  ["M9", 185.742, 83.525],
  ["M9", 185.742, 85.525],
  ["M9", 185.742, 87.525],
  ["M9", 177.742, 71.525],
  ["M9", 177.742, 73.525],
  ["M9", 177.742, 75.525],
  ["M9", 177.742, 77.525],
  ["M9", 177.742, 79.525],
  ["M9", 177.742, 81.525],
  ["M9", 177.742, 83.525],
  ["M9", 177.742, 85.525],
  ["M9", 177.742, 87.525],
  ["M9", 185.742, 121.525],
  ["M9", 185.742, 123.525],
  ["M9", 185.742, 125.525],
  ["M9", 185.742, 127.525],
  ["M9", 185.742, 129.525],
  ["M9", 185.742, 131.525],
  ["M9", 185.742, 133.525],
  ["M9", 185.742, 135.525],
  ["M9", 185.742, 137.525],
  ["M9", 177.742, 121.525],
  ["M9", 177.742, 123.525],
  ["M9", 177.742, 125.525],
  ["M9", 177.742, 127.525],
  ["M9", 177.742, 129.525],
  ["M9", 177.742, 131.525],
  ["M9", 177.742, 133.525],
  ["M9", 177.742, 135.525],
  ["M9", 177.742, 137.525],
  ["M9", 235.742, 21.525],
  ["M9", 235.742, 23.525],
  ["M9", 235.742, 25.525],
  ["M9", 235.742, 27.525],
  ["M9", 235.742, 29.525],
  ["M9", 235.742, 31.525],
  ["M9", 235.742, 33.525],
  ["M9", 235.742, 35.525],
  ["M9", 235.742, 37.525],
  ["M9", 227.742, 21.525],
  ["M9", 227.742, 23.525],
  ["M9", 227.742, 25.525],
  ["M9", 227.742, 27.525],
  ["M9", 227.742, 29.525],
  ["M9", 227.742, 31.525],
  ["M9", 227.742, 33.525],
  ["M9", 227.742, 35.525],
  ["M9", 227.742, 37.525],
  ["M9", 235.742, 71.525],
  ["M9", 235.742, 73.525],
  ["M9", 235.742, 75.525],
  ["M9", 235.742, 77.525],
  ["M9", 235.742, 79.525],
  ["M9", 235.742, 81.525],
  ["M9", 235.742, 83.525],
  ["M9", 235.742, 85.525],
  ["M9", 235.742, 87.525],
  ["M9", 227.742, 71.525],
  ["M9", 227.742, 73.525],
  ["M9", 227.742, 75.525],
  ["M9", 227.742, 77.525],
  ["M9", 227.742, 79.525],
  ["M9", 227.742, 81.525],
  ["M9", 227.742, 83.525],
  ["M9", 227.742, 85.525],
  ["M9", 227.742, 87.525],
  ["M9", 235.742, 121.525],
  ["M9", 235.742, 123.525],
  ["M9", 235.742, 125.525],
  ["M9", 235.742, 127.525],
  ["M9", 235.742, 129.525],
  ["M9", 235.742, 131.525],
  ["M9", 235.742, 133.525],
  ["M9", 235.742, 135.525],
  ["M9", 235.742, 137.525],
  ["M9", 227.742, 121.525],
  ["M9", 227.742, 123.525],
  ["M9", 227.742, 125.525],
  ["M9", 227.742, 127.525],
  ["M9", 227.742, 129.525],
  ["M9", 227.742, 131.525],
  ["M9", 227.742, 133.525],
  ["M9", 227.742, 135.525],
  ["M9", 227.742, 137.525]
]
sources.VSS = [
  ["M9", 10.742, 2.525],
  ["M9", 10.742, 4.525],
  ["M9", 10.742, 6.525],
  ["M9", 10.742, 8.525],
  ["M9", 10.742, 10.525],
  ["M9", 10.742, 12.525],
  ["M9", 2.742, 2.525],
  ["M9", 2.742, 4.525],
  ["M9", 2.742, 6.525],
  ["M9", 2.742, 8.525],
  ["M9", 2.742, 10.525],
  ["M9", 2.742, 12.525],
  ["M9", 10.742, 46.525],
  ["M9", 10.742, 48.525],
  ["M9", 10.742, 50.525],
  ["M9", 10.742, 52.525],
  ["M9", 10.742, 54.525],
  ["M9", 10.742, 56.525],
  ["M9", 10.742, 58.525],
  ["M9", 10.742, 60.525],
  ["M9", 10.742, 62.525],
  ["M9", 2.742, 46.525],
  ["M9", 2.742, 48.525],
  ["M9", 2.742, 50.525],
  ["M9", 2.742, 52.525],
  ["M9", 2.742, 54.525],
  ["M9", 2.742, 56.525],
  ["M9", 2.742, 58.525],
  ["M9", 2.742, 60.525],
  ["M9", 2.742, 62.525],
  ["M9", 10.742, 96.525],
  ["M9", 10.742, 98.525],
  ["M9", 10.742, 100.525],
  ["M9", 10.742, 102.525],
  ["M9", 10.742, 104.525],
  ["M9", 10.742, 106.525],
  ["M9", 10.742, 108.525],
  ["M9", 10.742, 110.525],
  ["M9", 10.742, 112.525],
  ["M9", 2.742, 96.525],
  ["M9", 2.742, 98.525],
  ["M9", 2.742, 100.525],
  ["M9", 2.742, 102.525],
  ["M9", 2.742, 104.525],
  ["M9", 2.742, 106.525],
  ["M9", 2.742, 108.525],
  ["M9", 2.742, 110.525],
  ["M9", 2.742, 112.525],
  ["M9", 10.742, 146.525],
  ["M9", 10.742, 148.525],
  ["M9", 10.742, 150.525],
  ["M9", 10.742, 152.525],
  ["M9", 10.742, 154.525],
  ["M9", 10.742, 156.525],
  ["M9", 10.742, 158.525],
  ["M9", 2.742, 146.525],
  ["M9", 2.742, 148.525],
  ["M9", 2.742, 150.525],
  ["M9", 2.742, 152.525],
  ["M9", 2.742, 154.525],
  ["M9", 2.742, 156.525],
  ["M9", 2.742, 158.525],
  ["M9", 60.742, 2.525],
  ["M9", 60.742, 4.525],
  ["M9", 60.742, 6.525],
  ["M9", 60.742, 8.525],
  ["M9", 60.742, 10.525],
  ["M9", 60.742, 12.525],
  ["M9", 52.742, 2.525],
  ["M9", 52.742, 4.525],
  ["M9", 52.742, 6.525],
  ["M9", 52.742, 8.525],
  ["M9", 52.742, 10.525],
  ["M9", 52.742, 12.525],
  ["M9", 60.742, 46.525],
  ["M9", 60.742, 48.525],
  ["M9", 60.742, 50.525],
  ["M9", 60.742, 52.525],
  ["M9", 60.742, 54.525],
  ["M9", 60.742, 56.525],
  ["M9", 60.742, 58.525],
  ["M9", 60.742, 60.525],
  ["M9", 60.742, 62.525],
  ["M9", 52.742, 46.525],
  ["M9", 52.742, 48.525],
  ["M9", 52.742, 50.525],
  ["M9", 52.742, 52.525],
  ["M9", 52.742, 54.525],
  ["M9", 52.742, 56.525],
  ["M9", 52.742, 58.525],
  ["M9", 52.742, 60.525],
  ["M9", 52.742, 62.525],
  ["M9", 60.742, 96.525],
  ["M9", 60.742, 98.525],
  ["M9", 60.742, 100.525],
  ["M9", 60.742, 102.525],
  ["M9", 60.742, 104.525],
  ["M9", 60.742, 106.525],
  ["M9", 60.742, 108.525],
  ["M9", 60.742, 110.525],
  ["M9", 60.742, 112.525],
  ["M9", 52.742, 96.525],
  ["M9", 52.742, 98.525],
  ["M9", 52.742, 100.525],
  ["M9", 52.742, 102.525],
  ["M9", 52.742, 104.525],
  ["M9", 52.742, 106.525],
  ["M9", 52.742, 108.525],
  ["M9", 52.742, 110.525],
  ["M9", 52.742, 112.525],
  ["M9", 60.742, 146.525],
  ["M9", 60.742, 148.525],
  ["M9", 60.742, 150.525],
  ["M9", 60.742, 152.525],
  ["M9", 60.742, 154.525],
  ["M9", 60.742, 156.525],
  ["M9", 60.742, 158.525],
  ["M9", 52.742, 146.525],
  ["M9", 52.742, 148.525],
  ["M9", 52.742, 150.525],
  ["M9", 52.742, 152.525],
  ["M9", 52.742, 154.525],
  ["M9", 52.742, 156.525],
  ["M9", 52.742, 158.525],
  ["M9", 110.742, 2.525],
  ["M9", 110.742, 4.525],
  ["M9", 110.742, 6.525],
  ["M9", 110.742, 8.525],
  ["M9", 110.742, 10.525],
  ["M9", 110.742, 12.525],
  ["M9", 102.742, 2.525],
  ["M9", 102.742, 4.525],
  ["M9", 102.742, 6.525],
  ["M9", 102.742, 8.525],
  ["M9", 102.742, 10.525],
  ["M9", 102.742, 12.525],
  ["M9", 110.742, 46.525],
  ["M9", 110.742, 48.525],
  ["M9", 110.742, 50.525],
  ["M9", 110.742, 52.525],
  ["M9", 110.742, 54.525],
  ["M9", 110.742, 56.525],
  ["M9", 110.742, 58.525],
  ["M9", 110.742, 60.525],
  ["M9", 110.742, 62.525],
  ["M9", 102.742, 46.525],
  ["M9", 102.742, 48.525],
  ["M9", 102.742, 50.525],
  ["M9", 102.742, 52.525],
  ["M9", 102.742, 54.525],
  ["M9", 102.742, 56.525],
  ["M9", 102.742, 58.525],
  ["M9", 102.742, 60.525],
  ["M9", 102.742, 62.525],
  ["M9", 110.742, 96.525],
  ["M9", 110.742, 98.525],
  ["M9", 110.742, 100.525],
  ["M9", 110.742, 102.525],
  ["M9", 110.742, 104.525],
  ["M9", 110.742, 106.525],
  ["M9", 110.742, 108.525],
  ["M9", 110.742, 110.525],
  ["M9", 110.742, 112.525],
  ["M9", 102.742, 96.525],
  ["M9", 102.742, 98.525],
  ["M9", 102.742, 100.525],
  ["M9", 102.742, 102.525],
  ["M9", 102.742, 104.525],
  ["M9", 102.742, 106.525],
  ["M9", 102.742, 108.525],
  ["M9", 102.742, 110.525],
  ["M9", 102.742, 112.525],
  ["M9", 110.742, 146.525],
  ["M9", 110.742, 148.525],
  ["M9", 110.742, 150.525],
  ["M9", 110.742, 152.525],
  ["M9", 110.742, 154.525],
  ["M9", 110.742, 156.525],
  ["M9", 110.742, 158.525],
  ["M9", 102.742, 146.525],
  ["M9", 102.742, 148.525],
  ["M9", 102.742, 150.525],
  ["M9", 102.742, 152.525],
  ["M9", 102.742, 154.525],
  ["M9", 102.742, 156.525],
  ["M9", 102.742, 158.525],
  ["M9", 160.742, 2.525],
  ["M9", 160.742, 4.525],
  ["M9", 160.742, 6.525],
  ["M9", 160.742, 8.525],
  ["M9", 160.742, 10.525],
  ["M9", 160.742, 12.525],
  ["M9", 152.742, 2.525],
  ["M9", 152.742, 4.525],
  ["M9", 152.742, 6.525],
  ["M9", 152.742, 8.525],
  ["M9", 152.742, 10.525],
  ["M9", 152.742, 12.525],
  ["M9", 160.742, 46.525],
  ["M9", 160.742, 48.525],
  ["M9", 160.742, 50.525],
  ["M9", 160.742, 52.525],
  ["M9", 160.742, 54.525],
  ["M9", 160.742, 56.525],
  ["M9", 160.742, 58.525],
  ["M9", 160.742, 60.525],
  ["M9", 160.742, 62.525],
  ["M9", 152.742, 46.525],
  ["M9", 152.742, 48.525],
  ["M9", 152.742, 50.525],
  ["M9", 152.742, 52.525],
  ["M9", 152.742, 54.525],
  ["M9", 152.742, 56.525],
  ["M9", 152.742, 58.525],
  ["M9", 152.742, 60.525],
  ["M9", 152.742, 62.525],
  ["M9", 160.742, 96.525],
  ["M9", 160.742, 98.525],
  ["M9", 160.742, 100.525],
  ["M9", 160.742, 102.525],
  ["M9", 160.742, 104.525],
  ["M9", 160.742, 106.525],
  ["M9", 160.742, 108.525],
  ["M9", 160.742, 110.525],
  ["M9", 160.742, 112.525],
  ["M9", 152.742, 96.525],
  ["M9", 152.742, 98.525],
  ["M9", 152.742, 100.525],
  ["M9", 152.742, 102.525],
  ["M9", 152.742, 104.525],
  ["M9", 152.742, 106.525],
  ["M9", 152.742, 108.525],
  ["M9", 152.742, 110.525],
  ["M9", 152.742, 112.525],
  ["M9", 160.742, 146.525],
  ["M9", 160.742, 148.525],
  ["M9", 160.742, 150.525],
  ["M9", 160.742, 152.525],
  ["M9", 160.742, 154.525],
  ["M9", 160.742, 156.525],
  ["M9", 160.742, 158.525],
  ["M9", 152.742, 146.525],
  ["M9", 152.742, 148.525],
  ["M9", 152.742, 150.525],
  ["M9", 152.742, 152.525],
  ["M9", 152.742, 154.525],
  ["M9", 152.742, 156.525],
  ["M9", 152.742, 158.525],
  ["M9", 210.742, 2.525],
  ["M9", 210.742, 4.525],
  ["M9", 210.742, 6.525],
  ["M9", 210.742, 8.525],
  ["M9", 210.742, 10.525],
  ["M9", 210.742, 12.525],
  ["M9", 202.742, 2.525],
  ["M9", 202.742, 4.525],
  ["M9", 202.742, 6.525],
  ["M9", 202.742, 8.525],
  ["M9", 202.742, 10.525],
  ["M9", 202.742, 12.525],
  ["M9", 210.742, 46.525],
  ["M9", 210.742, 48.525],
  ["M9", 210.742, 50.525],
  ["M9", 210.742, 52.525],
  ["M9", 210.742, 54.525],
  ["M9", 210.742, 56.525],
  ["M9", 210.742, 58.525],
  ["M9", 210.742, 60.525],
  ["M9", 210.742, 62.525],
  ["M9", 202.742, 46.525],
  ["M9", 202.742, 48.525],
  ["M9", 202.742, 50.525],
  ["M9", 202.742, 52.525],
  ["M9", 202.742, 54.525],
  ["M9", 202.742, 56.525],
  ["M9", 202.742, 58.525],
  ["M9", 202.742, 60.525],
  ["M9", 202.742, 62.525],
  ["M9", 210.742, 96.525],
  ["M9", 210.742, 98.525],
  ["M9", 210.742, 100.525],
  ["M9", 210.742, 102.525],
  ["M9", 210.742, 104.525],
  ["M9", 210.742, 106.525],
  ["M9", 210.742, 108.525],
  ["M9", 210.742, 110.525],
  ["M9", 210.742, 112.525],
  ["M9", 202.742, 96.525],
  ["M9", 202.742, 98.525],
  ["M9", 202.742, 100.525],
  ["M9", 202.742, 102.525],
  ["M9", 202.742, 104.525],
  ["M9", 202.742, 106.525],
  ["M9", 202.742, 108.525],
  ["M9", 202.742, 110.525],
  ["M9", 202.742, 112.525],
  ["M9", 210.742, 146.525],
  ["M9", 210.742, 148.525],
  ["M9", 210.742, 150.525],
  ["M9", 210.742, 152.525],
  ["M9", 210.742, 154.525],
  ["M9", 210.742, 156.525],
  ["M9", 210.742, 158.525],
  ["M9", 202.742, 146.525],
  ["M9", 202.742, 148.525],
  ["M9", 202.742, 150.525],
  ["M9", 202.742, 152.525],
  ["M9", 202.742, 154.525],
  ["M9", 202.742, 156.525],
  ["M9", 202.742, 158.525]
]
