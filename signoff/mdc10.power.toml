# Supply feed points under the bump pads of mdc10's outline, written by flow/bumps.py from
# mdc10's grid by make feed-points
[power]
# Bump pads of 16 um, each rail every 50 um, staggered about the die's centre
# VDD: 25 bumps, 175 points
sources.VDD = [
    ["M9", 49.360, 15.120], ["M9", 49.360, 19.120], ["M9", 49.360, 23.120], ["M9", 49.360, 27.120],
    ["M9", 49.360, 31.120], ["M9", 49.360, 65.120], ["M9", 49.360, 69.120], ["M9", 49.360, 73.120],
    ["M9", 49.360, 77.120], ["M9", 49.360, 81.120], ["M9", 49.360, 115.120], ["M9", 49.360, 119.120],
    ["M9", 49.360, 123.120], ["M9", 49.360, 127.120], ["M9", 49.360, 131.120], ["M9", 49.360, 165.120],
    ["M9", 49.360, 169.120], ["M9", 49.360, 173.120], ["M9", 49.360, 177.120], ["M9", 49.360, 181.120],
    ["M9", 49.360, 215.120], ["M9", 49.360, 219.120], ["M9", 49.360, 223.120], ["M9", 49.360, 227.120],
    ["M9", 49.360, 231.120], ["M9", 103.360, 15.120], ["M9", 103.360, 19.120], ["M9", 103.360, 23.120],
    ["M9", 103.360, 27.120], ["M9", 103.360, 31.120], ["M9", 92.560, 15.120], ["M9", 92.560, 19.120],
    ["M9", 92.560, 23.120], ["M9", 92.560, 27.120], ["M9", 92.560, 31.120], ["M9", 103.360, 65.120],
    ["M9", 103.360, 69.120], ["M9", 103.360, 73.120], ["M9", 103.360, 77.120], ["M9", 103.360, 81.120],
    ["M9", 92.560, 65.120], ["M9", 92.560, 69.120], ["M9", 92.560, 73.120], ["M9", 92.560, 77.120],
    ["M9", 92.560, 81.120], ["M9", 103.360, 115.120], ["M9", 103.360, 119.120], ["M9", 103.360, 123.120],
    ["M9", 103.360, 127.120], ["M9", 103.360, 131.120], ["M9", 92.560, 115.120], ["M9", 92.560, 119.120],
    ["M9", 92.560, 123.120], ["M9", 92.560, 127.120], ["M9", 92.560, 131.120], ["M9", 103.360, 165.120],
    ["M9", 103.360, 169.120], ["M9", 103.360, 173.120], ["M9", 103.360, 177.120], ["M9", 103.360, 181.120],
    ["M9", 92.560, 165.120], ["M9", 92.560, 169.120], ["M9", 92.560, 173.120], ["M9", 92.560, 177.120],
    ["M9", 92.560, 181.120], ["M9", 103.360, 215.120], ["M9", 103.360, 219.120], ["M9", 103.360, 223.120],
    ["M9", 103.360, 227.120], ["M9", 103.360, 231.120], ["M9", 92.560, 215.120], ["M9", 92.560, 219.120],
    ["M9", 92.560, 223.120], ["M9", 92.560, 227.120], ["M9", 92.560, 231.120], ["M9", 146.560, 15.120],
    ["M9", 146.560, 19.120], ["M9", 146.560, 23.120], ["M9", 146.560, 27.120], ["M9", 146.560, 31.120],
    ["M9", 146.560, 65.120], ["M9", 146.560, 69.120], ["M9", 146.560, 73.120], ["M9", 146.560, 77.120],
    ["M9", 146.560, 81.120], ["M9", 146.560, 115.120], ["M9", 146.560, 119.120], ["M9", 146.560, 123.120],
    ["M9", 146.560, 127.120], ["M9", 146.560, 131.120], ["M9", 146.560, 165.120], ["M9", 146.560, 169.120],
    ["M9", 146.560, 173.120], ["M9", 146.560, 177.120], ["M9", 146.560, 181.120], ["M9", 146.560, 215.120],
    ["M9", 146.560, 219.120], ["M9", 146.560, 223.120], ["M9", 146.560, 227.120], ["M9", 146.560, 231.120],
    ["M9", 200.560, 15.120], ["M9", 200.560, 19.120], ["M9", 200.560, 23.120], ["M9", 200.560, 27.120],
    ["M9", 200.560, 31.120], ["M9", 189.760, 15.120], ["M9", 189.760, 19.120], ["M9", 189.760, 23.120],
    ["M9", 189.760, 27.120], ["M9", 189.760, 31.120], ["M9", 200.560, 65.120], ["M9", 200.560, 69.120],
    ["M9", 200.560, 73.120], ["M9", 200.560, 77.120], ["M9", 200.560, 81.120], ["M9", 189.760, 65.120],
    ["M9", 189.760, 69.120], ["M9", 189.760, 73.120], ["M9", 189.760, 77.120], ["M9", 189.760, 81.120],
    ["M9", 200.560, 115.120], ["M9", 200.560, 119.120], ["M9", 200.560, 123.120], ["M9", 200.560, 127.120],
    ["M9", 200.560, 131.120], ["M9", 189.760, 115.120], ["M9", 189.760, 119.120], ["M9", 189.760, 123.120],
    ["M9", 189.760, 127.120], ["M9", 189.760, 131.120], ["M9", 200.560, 165.120], ["M9", 200.560, 169.120],
    ["M9", 200.560, 173.120], ["M9", 200.560, 177.120], ["M9", 200.560, 181.120], ["M9", 189.760, 165.120],
    ["M9", 189.760, 169.120], ["M9", 189.760, 173.120], ["M9", 189.760, 177.120], ["M9", 189.760, 181.120],
    ["M9", 200.560, 215.120], ["M9", 200.560, 219.120], ["M9", 200.560, 223.120], ["M9", 200.560, 227.120],
    ["M9", 200.560, 231.120], ["M9", 189.760, 215.120], ["M9", 189.760, 219.120], ["M9", 189.760, 223.120],
    ["M9", 189.760, 227.120], ["M9", 189.760, 231.120], ["M9", 243.760, 15.120], ["M9", 243.760, 19.120],
    ["M9", 243.760, 23.120], ["M9", 243.760, 27.120], ["M9", 243.760, 31.120], ["M9", 243.760, 65.120],
    ["M9", 243.760, 69.120], ["M9", 243.760, 73.120], ["M9", 243.760, 77.120], ["M9", 243.760, 81.120],
    ["M9", 243.760, 115.120], ["M9", 243.760, 119.120], ["M9", 243.760, 123.120], ["M9", 243.760, 127.120],
    ["M9", 243.760, 131.120], ["M9", 243.760, 165.120], ["M9", 243.760, 169.120], ["M9", 243.760, 173.120],
    ["M9", 243.760, 177.120], ["M9", 243.760, 181.120], ["M9", 243.760, 215.120], ["M9", 243.760, 219.120],
    ["M9", 243.760, 223.120], ["M9", 243.760, 227.120], ["M9", 243.760, 231.120],
]
# VSS: 24 bumps, 160 points
sources.VSS = [
    ["M9", 22.360, 40.120], ["M9", 22.360, 44.120], ["M9", 22.360, 48.120], ["M9", 22.360, 52.120],
    ["M9", 22.360, 56.120], ["M9", 22.360, 90.120], ["M9", 22.360, 94.120], ["M9", 22.360, 98.120],
    ["M9", 22.360, 102.120], ["M9", 22.360, 106.120], ["M9", 22.360, 140.120], ["M9", 22.360, 144.120],
    ["M9", 22.360, 148.120], ["M9", 22.360, 152.120], ["M9", 22.360, 156.120], ["M9", 22.360, 190.120],
    ["M9", 22.360, 194.120], ["M9", 22.360, 198.120], ["M9", 22.360, 202.120], ["M9", 22.360, 206.120],
    ["M9", 76.360, 40.120], ["M9", 76.360, 44.120], ["M9", 76.360, 48.120], ["M9", 76.360, 52.120],
    ["M9", 76.360, 56.120], ["M9", 65.560, 40.120], ["M9", 65.560, 44.120], ["M9", 65.560, 48.120],
    ["M9", 65.560, 52.120], ["M9", 65.560, 56.120], ["M9", 76.360, 90.120], ["M9", 76.360, 94.120],
    ["M9", 76.360, 98.120], ["M9", 76.360, 102.120], ["M9", 76.360, 106.120], ["M9", 65.560, 90.120],
    ["M9", 65.560, 94.120], ["M9", 65.560, 98.120], ["M9", 65.560, 102.120], ["M9", 65.560, 106.120],
    ["M9", 76.360, 140.120], ["M9", 76.360, 144.120], ["M9", 76.360, 148.120], ["M9", 76.360, 152.120],
    ["M9", 76.360, 156.120], ["M9", 65.560, 140.120], ["M9", 65.560, 144.120], ["M9", 65.560, 148.120],
    ["M9", 65.560, 152.120], ["M9", 65.560, 156.120], ["M9", 76.360, 190.120], ["M9", 76.360, 194.120],
    ["M9", 76.360, 198.120], ["M9", 76.360, 202.120], ["M9", 76.360, 206.120], ["M9", 65.560, 190.120],
    ["M9", 65.560, 194.120], ["M9", 65.560, 198.120], ["M9", 65.560, 202.120], ["M9", 65.560, 206.120],
    ["M9", 119.560, 40.120], ["M9", 119.560, 44.120], ["M9", 119.560, 48.120], ["M9", 119.560, 52.120],
    ["M9", 119.560, 56.120], ["M9", 119.560, 90.120], ["M9", 119.560, 94.120], ["M9", 119.560, 98.120],
    ["M9", 119.560, 102.120], ["M9", 119.560, 106.120], ["M9", 119.560, 140.120], ["M9", 119.560, 144.120],
    ["M9", 119.560, 148.120], ["M9", 119.560, 152.120], ["M9", 119.560, 156.120], ["M9", 119.560, 190.120],
    ["M9", 119.560, 194.120], ["M9", 119.560, 198.120], ["M9", 119.560, 202.120], ["M9", 119.560, 206.120],
    ["M9", 173.560, 40.120], ["M9", 173.560, 44.120], ["M9", 173.560, 48.120], ["M9", 173.560, 52.120],
    ["M9", 173.560, 56.120], ["M9", 173.560, 90.120], ["M9", 173.560, 94.120], ["M9", 173.560, 98.120],
    ["M9", 173.560, 102.120], ["M9", 173.560, 106.120], ["M9", 173.560, 140.120], ["M9", 173.560, 144.120],
    ["M9", 173.560, 148.120], ["M9", 173.560, 152.120], ["M9", 173.560, 156.120], ["M9", 173.560, 190.120],
    ["M9", 173.560, 194.120], ["M9", 173.560, 198.120], ["M9", 173.560, 202.120], ["M9", 173.560, 206.120],
    ["M9", 227.560, 40.120], ["M9", 227.560, 44.120], ["M9", 227.560, 48.120], ["M9", 227.560, 52.120],
    ["M9", 227.560, 56.120], ["M9", 216.760, 40.120], ["M9", 216.760, 44.120], ["M9", 216.760, 48.120],
    ["M9", 216.760, 52.120], ["M9", 216.760, 56.120], ["M9", 227.560, 90.120], ["M9", 227.560, 94.120],
    ["M9", 227.560, 98.120], ["M9", 227.560, 102.120], ["M9", 227.560, 106.120], ["M9", 216.760, 90.120],
    ["M9", 216.760, 94.120], ["M9", 216.760, 98.120], ["M9", 216.760, 102.120], ["M9", 216.760, 106.120],
    ["M9", 227.560, 140.120], ["M9", 227.560, 144.120], ["M9", 227.560, 148.120], ["M9", 227.560, 152.120],
    ["M9", 227.560, 156.120], ["M9", 216.760, 140.120], ["M9", 216.760, 144.120], ["M9", 216.760, 148.120],
    ["M9", 216.760, 152.120], ["M9", 216.760, 156.120], ["M9", 227.560, 190.120], ["M9", 227.560, 194.120],
    ["M9", 227.560, 198.120], ["M9", 227.560, 202.120], ["M9", 227.560, 206.120], ["M9", 216.760, 190.120],
    ["M9", 216.760, 194.120], ["M9", 216.760, 198.120], ["M9", 216.760, 202.120], ["M9", 216.760, 206.120],
    ["M9", 270.760, 40.120], ["M9", 270.760, 44.120], ["M9", 270.760, 48.120], ["M9", 270.760, 52.120],
    ["M9", 270.760, 56.120], ["M9", 270.760, 90.120], ["M9", 270.760, 94.120], ["M9", 270.760, 98.120],
    ["M9", 270.760, 102.120], ["M9", 270.760, 106.120], ["M9", 270.760, 140.120], ["M9", 270.760, 144.120],
    ["M9", 270.760, 148.120], ["M9", 270.760, 152.120], ["M9", 270.760, 156.120], ["M9", 270.760, 190.120],
    ["M9", 270.760, 194.120], ["M9", 270.760, 198.120], ["M9", 270.760, 202.120], ["M9", 270.760, 206.120],
]
