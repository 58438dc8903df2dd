[power]
sources.VDD = [
  ["M9", 8.756, 12.500],
  ["M9", 8.756, 62.500],
  ["M9", 8.756, 112.500],
  ["M9", 17.396, 12.500],
  ["M9", 17.396, 62.500],
  ["M9", 17.396, 112.500],
  ["M9", 60.596, 12.500],
  ["M9", 60.596, 62.500],
  ["M9", 60.596, 112.500],
  ["M9", 69.236, 12.500],
  ["M9", 69.236, 62.500],
  ["M9", 69.236, 112.500],
  ["M9", 104.548, 12.500],
  ["M9", 104.548, 62.500],
  ["M9", 104.548, 112.500],
  ["M9", 112.436, 12.500],
  ["M9", 112.436, 62.500],
  ["M9", 112.436, 112.500],
  ["M9", 120.388, 12.500],
  ["M9", 120.388, 62.500],
  ["M9", 120.388, 112.500],
  ["M9", 155.636, 12.500],
  ["M9", 155.636, 62.500],
  ["M9", 155.636, 112.500],
  ["M9", 164.276, 12.500],
  ["M9", 164.276, 62.500],
  ["M9", 164.276, 112.500],
  ["M9", 207.476, 12.500],
  ["M9", 207.476, 62.500],
  ["M9", 207.476, 112.500],
  ["M9", 216.116, 12.500],
  ["M9", 216.116, 62.500],
  ["M9", 216.116, 112.500],
]
sources.VSS = [
  ["M9", 30.356, 37.500],
  ["M9", 30.356, 87.500],
  ["M9", 30.356, 134.010],
  ["M9", 38.996, 37.500],
  ["M9", 38.996, 87.500],
  ["M9", 38.996, 134.010],
  ["M9", 82.196, 37.500],
  ["M9", 82.196, 87.500],
  ["M9", 82.196, 134.010],
  ["M9", 90.836, 37.500],
  ["M9", 90.836, 87.500],
  ["M9", 90.836, 134.010],
  ["M9", 134.036, 37.500],
  ["M9", 134.036, 87.500],
  ["M9", 134.036, 134.010],
  ["M9", 142.676, 37.500],
  ["M9", 142.676, 87.500],
  ["M9", 142.676, 134.010],
  ["M9", 185.876, 37.500],
  ["M9", 185.876, 87.500],
  ["M9", 185.876, 134.010],
  ["M9", 194.516, 37.500],
  ["M9", 194.516, 87.500],
  ["M9", 194.516, 134.010],
]
