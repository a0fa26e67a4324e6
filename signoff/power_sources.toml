# Feed points of the bump sites, written by flow/pdn.tcl
[power]
sources.VDD = [
  ["M9", 11.584, 22.840],
  ["M9", 11.584, 26.840],
  ["M9", 11.584, 30.840],
  ["M9", 11.584, 34.840],
  ["M9", 1.600, 22.840],
  ["M9", 1.600, 26.840],
  ["M9", 1.600, 30.840],
  ["M9", 1.600, 34.840],
  ["M9", 51.520, 22.840],
  ["M9", 51.520, 26.840],
  ["M9", 51.520, 30.840],
  ["M9", 51.520, 34.840],
  ["M9", 61.504, 22.840],
  ["M9", 61.504, 26.840],
  ["M9", 61.504, 30.840],
  ["M9", 61.504, 34.840],
  ["M9", 101.440, 22.840],
  ["M9", 101.440, 26.840],
  ["M9", 101.440, 30.840],
  ["M9", 101.440, 34.840],
  ["M9", 111.424, 22.840],
  ["M9", 111.424, 26.840],
  ["M9", 111.424, 30.840],
  ["M9", 111.424, 34.840],
  ["M9", 151.360, 22.840],
  ["M9", 151.360, 26.840],
  ["M9", 151.360, 30.840],
  ["M9", 151.360, 34.840],
  ["M9", 161.344, 22.840],
  ["M9", 161.344, 26.840],
  ["M9", 161.344, 30.840],
  ["M9", 161.344, 34.840],
  ["M9", 201.280, 22.840],
  ["M9", 201.280, 26.840],
  ["M9", 201.280, 30.840],
  ["M9", 201.280, 34.840],
  ["M9", 211.264, 22.840],
  ["M9", 211.264, 26.840],
  ["M9", 211.264, 30.840],
  ["M9", 211.264, 34.840],
  ["M9", 31.552, 72.840],
  ["M9", 31.552, 76.840],
  ["M9", 31.552, 80.840],
  ["M9", 31.552, 84.840],
  ["M9", 41.536, 72.840],
  ["M9", 41.536, 76.840],
  ["M9", 41.536, 80.840],
  ["M9", 41.536, 84.840],
  ["M9", 81.472, 72.840],
  ["M9", 81.472, 76.840],
  ["M9", 81.472, 80.840],
  ["M9", 81.472, 84.840],
  ["M9", 91.456, 72.840],
  ["M9", 91.456, 76.840],
  ["M9", 91.456, 80.840],
  ["M9", 91.456, 84.840],
  ["M9", 131.392, 72.840],
  ["M9", 131.392, 76.840],
  ["M9", 131.392, 80.840],
  ["M9", 131.392, 84.840],
  ["M9", 141.376, 72.840],
  ["M9", 141.376, 76.840],
  ["M9", 141.376, 80.840],
  ["M9", 141.376, 84.840],
  ["M9", 181.312, 72.840],
  ["M9", 181.312, 76.840],
  ["M9", 181.312, 80.840],
  ["M9", 181.312, 84.840],
  ["M9", 191.296, 72.840],
  ["M9", 191.296, 76.840],
  ["M9", 191.296, 80.840],
  ["M9", 191.296, 84.840],
  ["M9", 11.584, 122.840],
  ["M9", 11.584, 126.840],
  ["M9", 11.584, 130.840],
  ["M9", 11.584, 134.840],
  ["M9", 1.600, 122.840],
  ["M9", 1.600, 126.840],
  ["M9", 1.600, 130.840],
  ["M9", 1.600, 134.840],
  ["M9", 51.520, 122.840],
  ["M9", 51.520, 126.840],
  ["M9", 51.520, 130.840],
  ["M9", 51.520, 134.840],
  ["M9", 61.504, 122.840],
  ["M9", 61.504, 126.840],
  ["M9", 61.504, 130.840],
  ["M9", 61.504, 134.840],
  ["M9", 101.440, 122.840],
  ["M9", 101.440, 126.840],
  ["M9", 101.440, 130.840],
  ["M9", 101.440, 134.840],
  ["M9", 111.424, 122.840],
  ["M9", 111.424, 126.840],
  ["M9", 111.424, 130.840],
  ["M9", 111.424, 134.840],
  ["M9", 151.360, 122.840],
  ["M9", 151.360, 126.840],
  ["M9", 151.360, 130.840],
  ["M9", 151.360, 134.840],
  ["M9", 161.344, 122.840],
  ["M9", 161.344, 126.840],
  ["M9", 161.344, 130.840],
  ["M9", 161.344, 134.840],
  ["M9", 201.280, 122.840],
  ["M9", 201.280, 126.840],
  ["M9", 201.280, 130.840],
  ["M9", 201.280, 134.840],
  ["M9", 211.264, 122.840],
  ["M9", 211.264, 126.840],
  ["M9", 211.264, 130.840],
  ["M9", 211.264, 134.840],
]
sources.VSS = [
  ["M9", 26.560, 22.840],
  ["M9", 26.560, 26.840],
  ["M9", 26.560, 30.840],
  ["M9", 26.560, 34.840],
  ["M9", 36.544, 22.840],
  ["M9", 36.544, 26.840],
  ["M9", 36.544, 30.840],
  ["M9", 36.544, 34.840],
  ["M9", 76.480, 22.840],
  ["M9", 76.480, 26.840],
  ["M9", 76.480, 30.840],
  ["M9", 76.480, 34.840],
  ["M9", 86.464, 22.840],
  ["M9", 86.464, 26.840],
  ["M9", 86.464, 30.840],
  ["M9", 86.464, 34.840],
  ["M9", 126.400, 22.840],
  ["M9", 126.400, 26.840],
  ["M9", 126.400, 30.840],
  ["M9", 126.400, 34.840],
  ["M9", 136.384, 22.840],
  ["M9", 136.384, 26.840],
  ["M9", 136.384, 30.840],
  ["M9", 136.384, 34.840],
  ["M9", 176.320, 22.840],
  ["M9", 176.320, 26.840],
  ["M9", 176.320, 30.840],
  ["M9", 176.320, 34.840],
  ["M9", 186.304, 22.840],
  ["M9", 186.304, 26.840],
  ["M9", 186.304, 30.840],
  ["M9", 186.304, 34.840],
  ["M9", 16.576, 72.840],
  ["M9", 16.576, 76.840],
  ["M9", 16.576, 80.840],
  ["M9", 16.576, 84.840],
  ["M9", 6.592, 72.840],
  ["M9", 6.592, 76.840],
  ["M9", 6.592, 80.840],
  ["M9", 6.592, 84.840],
  ["M9", 56.512, 72.840],
  ["M9", 56.512, 76.840],
  ["M9", 56.512, 80.840],
  ["M9", 56.512, 84.840],
  ["M9", 66.496, 72.840],
  ["M9", 66.496, 76.840],
  ["M9", 66.496, 80.840],
  ["M9", 66.496, 84.840],
  ["M9", 106.432, 72.840],
  ["M9", 106.432, 76.840],
  ["M9", 106.432, 80.840],
  ["M9", 106.432, 84.840],
  ["M9", 116.416, 72.840],
  ["M9", 116.416, 76.840],
  ["M9", 116.416, 80.840],
  ["M9", 116.416, 84.840],
  ["M9", 156.352, 72.840],
  ["M9", 156.352, 76.840],
  ["M9", 156.352, 80.840],
  ["M9", 156.352, 84.840],
  ["M9", 166.336, 72.840],
  ["M9", 166.336, 76.840],
  ["M9", 166.336, 80.840],
  ["M9", 166.336, 84.840],
  ["M9", 206.272, 72.840],
  ["M9", 206.272, 76.840],
  ["M9", 206.272, 80.840],
  ["M9", 206.272, 84.840],
  ["M9", 216.256, 72.840],
  ["M9", 216.256, 76.840],
  ["M9", 216.256, 80.840],
  ["M9", 216.256, 84.840],
  ["M9", 26.560, 122.840],
  ["M9", 26.560, 126.840],
  ["M9", 26.560, 130.840],
  ["M9", 26.560, 134.840],
  ["M9", 36.544, 122.840],
  ["M9", 36.544, 126.840],
  ["M9", 36.544, 130.840],
  ["M9", 36.544, 134.840],
  ["M9", 76.480, 122.840],
  ["M9", 76.480, 126.840],
  ["M9", 76.480, 130.840],
  ["M9", 76.480, 134.840],
  ["M9", 86.464, 122.840],
  ["M9", 86.464, 126.840],
  ["M9", 86.464, 130.840],
  ["M9", 86.464, 134.840],
  ["M9", 126.400, 122.840],
  ["M9", 126.400, 126.840],
  ["M9", 126.400, 130.840],
  ["M9", 126.400, 134.840],
  ["M9", 136.384, 122.840],
  ["M9", 136.384, 126.840],
  ["M9", 136.384, 130.840],
  ["M9", 136.384, 134.840],
  ["M9", 176.320, 122.840],
  ["M9", 176.320, 126.840],
  ["M9", 176.320, 130.840],
  ["M9", 176.320, 134.840],
  ["M9", 186.304, 122.840],
  ["M9", 186.304, 126.840],
  ["M9", 186.304, 130.840],
  ["M9", 186.304, 134.840],
]
