# Feed points of the bump sites, written by flow/pdn.tcl
[power]
sources.VDD = [
  ["M9", 13.504, 19.600],
  ["M9", 13.504, 23.600],
  ["M9", 13.504, 27.600],
  ["M9", 13.504, 31.600],
  ["M9", 23.488, 19.600],
  ["M9", 23.488, 23.600],
  ["M9", 23.488, 27.600],
  ["M9", 23.488, 31.600],
  ["M9", 63.424, 19.600],
  ["M9", 63.424, 23.600],
  ["M9", 63.424, 27.600],
  ["M9", 63.424, 31.600],
  ["M9", 73.408, 19.600],
  ["M9", 73.408, 23.600],
  ["M9", 73.408, 27.600],
  ["M9", 73.408, 31.600],
  ["M9", 113.344, 19.600],
  ["M9", 113.344, 23.600],
  ["M9", 113.344, 27.600],
  ["M9", 113.344, 31.600],
  ["M9", 123.328, 19.600],
  ["M9", 123.328, 23.600],
  ["M9", 123.328, 27.600],
  ["M9", 123.328, 31.600],
  ["M9", 163.264, 19.600],
  ["M9", 163.264, 23.600],
  ["M9", 163.264, 27.600],
  ["M9", 163.264, 31.600],
  ["M9", 173.248, 19.600],
  ["M9", 173.248, 23.600],
  ["M9", 173.248, 27.600],
  ["M9", 173.248, 31.600],
  ["M9", 43.456, 69.600],
  ["M9", 43.456, 73.600],
  ["M9", 43.456, 77.600],
  ["M9", 43.456, 81.600],
  ["M9", 93.376, 69.600],
  ["M9", 93.376, 73.600],
  ["M9", 93.376, 77.600],
  ["M9", 93.376, 81.600],
  ["M9", 143.296, 69.600],
  ["M9", 143.296, 73.600],
  ["M9", 143.296, 77.600],
  ["M9", 143.296, 81.600],
  ["M9", 193.216, 69.600],
  ["M9", 193.216, 73.600],
  ["M9", 193.216, 77.600],
  ["M9", 193.216, 81.600],
  ["M9", 13.504, 119.600],
  ["M9", 13.504, 123.600],
  ["M9", 13.504, 127.600],
  ["M9", 13.504, 131.600],
  ["M9", 23.488, 119.600],
  ["M9", 23.488, 123.600],
  ["M9", 23.488, 127.600],
  ["M9", 23.488, 131.600],
  ["M9", 63.424, 119.600],
  ["M9", 63.424, 123.600],
  ["M9", 63.424, 127.600],
  ["M9", 63.424, 131.600],
  ["M9", 73.408, 119.600],
  ["M9", 73.408, 123.600],
  ["M9", 73.408, 127.600],
  ["M9", 73.408, 131.600],
  ["M9", 113.344, 119.600],
  ["M9", 113.344, 123.600],
  ["M9", 113.344, 127.600],
  ["M9", 113.344, 131.600],
  ["M9", 123.328, 119.600],
  ["M9", 123.328, 123.600],
  ["M9", 123.328, 127.600],
  ["M9", 123.328, 131.600],
  ["M9", 163.264, 119.600],
  ["M9", 163.264, 123.600],
  ["M9", 163.264, 127.600],
  ["M9", 163.264, 131.600],
  ["M9", 173.248, 119.600],
  ["M9", 173.248, 123.600],
  ["M9", 173.248, 127.600],
  ["M9", 173.248, 131.600],
]
sources.VSS = [
  ["M9", 38.464, 19.600],
  ["M9", 38.464, 23.600],
  ["M9", 38.464, 27.600],
  ["M9", 38.464, 31.600],
  ["M9", 48.448, 19.600],
  ["M9", 48.448, 23.600],
  ["M9", 48.448, 27.600],
  ["M9", 48.448, 31.600],
  ["M9", 88.384, 19.600],
  ["M9", 88.384, 23.600],
  ["M9", 88.384, 27.600],
  ["M9", 88.384, 31.600],
  ["M9", 98.368, 19.600],
  ["M9", 98.368, 23.600],
  ["M9", 98.368, 27.600],
  ["M9", 98.368, 31.600],
  ["M9", 138.304, 19.600],
  ["M9", 138.304, 23.600],
  ["M9", 138.304, 27.600],
  ["M9", 138.304, 31.600],
  ["M9", 148.288, 19.600],
  ["M9", 148.288, 23.600],
  ["M9", 148.288, 27.600],
  ["M9", 148.288, 31.600],
  ["M9", 188.224, 19.600],
  ["M9", 188.224, 23.600],
  ["M9", 188.224, 27.600],
  ["M9", 188.224, 31.600],
  ["M9", 198.208, 19.600],
  ["M9", 198.208, 23.600],
  ["M9", 198.208, 27.600],
  ["M9", 198.208, 31.600],
  ["M9", 18.496, 69.600],
  ["M9", 18.496, 73.600],
  ["M9", 18.496, 77.600],
  ["M9", 18.496, 81.600],
  ["M9", 68.416, 69.600],
  ["M9", 68.416, 73.600],
  ["M9", 68.416, 77.600],
  ["M9", 68.416, 81.600],
  ["M9", 118.336, 69.600],
  ["M9", 118.336, 73.600],
  ["M9", 118.336, 77.600],
  ["M9", 118.336, 81.600],
  ["M9", 168.256, 69.600],
  ["M9", 168.256, 73.600],
  ["M9", 168.256, 77.600],
  ["M9", 168.256, 81.600],
  ["M9", 38.464, 119.600],
  ["M9", 38.464, 123.600],
  ["M9", 38.464, 127.600],
  ["M9", 38.464, 131.600],
  ["M9", 48.448, 119.600],
  ["M9", 48.448, 123.600],
  ["M9", 48.448, 127.600],
  ["M9", 48.448, 131.600],
  ["M9", 88.384, 119.600],
  ["M9", 88.384, 123.600],
  ["M9", 88.384, 127.600],
  ["M9", 88.384, 131.600],
  ["M9", 98.368, 119.600],
  ["M9", 98.368, 123.600],
  ["M9", 98.368, 127.600],
  ["M9", 98.368, 131.600],
  ["M9", 138.304, 119.600],
  ["M9", 138.304, 123.600],
  ["M9", 138.304, 127.600],
  ["M9", 138.304, 131.600],
  ["M9", 148.288, 119.600],
  ["M9", 148.288, 123.600],
  ["M9", 148.288, 127.600],
  ["M9", 148.288, 131.600],
  ["M9", 188.224, 119.600],
  ["M9", 188.224, 123.600],
  ["M9", 188.224, 127.600],
  ["M9", 188.224, 131.600],
  ["M9", 198.208, 119.600],
  ["M9", 198.208, 123.600],
  ["M9", 198.208, 127.600],
  ["M9", 198.208, 131.600],
]
