# Supply feed points under the bump pads of mdc's outline, written by flow/bumps.py from
# mdc's grid by make feed-points
[power]
# Bump pads of 16 um, each rail every 50 um, staggered about the die's centre
# VDD: 25 bumps, 175 points
sources.VDD = [
    ["M9", 38.560, 3.240], ["M9", 38.560, 7.240], ["M9", 38.560, 11.240], ["M9", 38.560, 15.240],
    ["M9", 38.560, 19.240], ["M9", 27.760, 3.240], ["M9", 27.760, 7.240], ["M9", 27.760, 11.240],
    ["M9", 27.760, 15.240], ["M9", 27.760, 19.240], ["M9", 38.560, 53.240], ["M9", 38.560, 57.240],
    ["M9", 38.560, 61.240], ["M9", 38.560, 65.240], ["M9", 38.560, 69.240], ["M9", 27.760, 53.240],
    ["M9", 27.760, 57.240], ["M9", 27.760, 61.240], ["M9", 27.760, 65.240], ["M9", 27.760, 69.240],
    ["M9", 38.560, 103.240], ["M9", 38.560, 107.240], ["M9", 38.560, 111.240], ["M9", 38.560, 115.240],
    ["M9", 38.560, 119.240], ["M9", 27.760, 103.240], ["M9", 27.760, 107.240], ["M9", 27.760, 111.240],
    ["M9", 27.760, 115.240], ["M9", 27.760, 119.240], ["M9", 38.560, 153.240], ["M9", 38.560, 157.240],
    ["M9", 38.560, 161.240], ["M9", 38.560, 165.240], ["M9", 38.560, 169.240], ["M9", 27.760, 153.240],
    ["M9", 27.760, 157.240], ["M9", 27.760, 161.240], ["M9", 27.760, 165.240], ["M9", 27.760, 169.240],
    ["M9", 38.560, 203.240], ["M9", 38.560, 207.240], ["M9", 38.560, 211.240], ["M9", 38.560, 215.240],
    ["M9", 38.560, 219.240], ["M9", 27.760, 203.240], ["M9", 27.760, 207.240], ["M9", 27.760, 211.240],
    ["M9", 27.760, 215.240], ["M9", 27.760, 219.240], ["M9", 81.760, 3.240], ["M9", 81.760, 7.240],
    ["M9", 81.760, 11.240], ["M9", 81.760, 15.240], ["M9", 81.760, 19.240], ["M9", 81.760, 53.240],
    ["M9", 81.760, 57.240], ["M9", 81.760, 61.240], ["M9", 81.760, 65.240], ["M9", 81.760, 69.240],
    ["M9", 81.760, 103.240], ["M9", 81.760, 107.240], ["M9", 81.760, 111.240], ["M9", 81.760, 115.240],
    ["M9", 81.760, 119.240], ["M9", 81.760, 153.240], ["M9", 81.760, 157.240], ["M9", 81.760, 161.240],
    ["M9", 81.760, 165.240], ["M9", 81.760, 169.240], ["M9", 81.760, 203.240], ["M9", 81.760, 207.240],
    ["M9", 81.760, 211.240], ["M9", 81.760, 215.240], ["M9", 81.760, 219.240], ["M9", 135.760, 3.240],
    ["M9", 135.760, 7.240], ["M9", 135.760, 11.240], ["M9", 135.760, 15.240], ["M9", 135.760, 19.240],
    ["M9", 124.960, 3.240], ["M9", 124.960, 7.240], ["M9", 124.960, 11.240], ["M9", 124.960, 15.240],
    ["M9", 124.960, 19.240], ["M9", 135.760, 53.240], ["M9", 135.760, 57.240], ["M9", 135.760, 61.240],
    ["M9", 135.760, 65.240], ["M9", 135.760, 69.240], ["M9", 124.960, 53.240], ["M9", 124.960, 57.240],
    ["M9", 124.960, 61.240], ["M9", 124.960, 65.240], ["M9", 124.960, 69.240], ["M9", 135.760, 103.240],
    ["M9", 135.760, 107.240], ["M9", 135.760, 111.240], ["M9", 135.760, 115.240], ["M9", 135.760, 119.240],
    ["M9", 124.960, 103.240], ["M9", 124.960, 107.240], ["M9", 124.960, 111.240], ["M9", 124.960, 115.240],
    ["M9", 124.960, 119.240], ["M9", 135.760, 153.240], ["M9", 135.760, 157.240], ["M9", 135.760, 161.240],
    ["M9", 135.760, 165.240], ["M9", 135.760, 169.240], ["M9", 124.960, 153.240], ["M9", 124.960, 157.240],
    ["M9", 124.960, 161.240], ["M9", 124.960, 165.240], ["M9", 124.960, 169.240], ["M9", 135.760, 203.240],
    ["M9", 135.760, 207.240], ["M9", 135.760, 211.240], ["M9", 135.760, 215.240], ["M9", 135.760, 219.240],
    ["M9", 124.960, 203.240], ["M9", 124.960, 207.240], ["M9", 124.960, 211.240], ["M9", 124.960, 215.240],
    ["M9", 124.960, 219.240], ["M9", 178.960, 3.240], ["M9", 178.960, 7.240], ["M9", 178.960, 11.240],
    ["M9", 178.960, 15.240], ["M9", 178.960, 19.240], ["M9", 178.960, 53.240], ["M9", 178.960, 57.240],
    ["M9", 178.960, 61.240], ["M9", 178.960, 65.240], ["M9", 178.960, 69.240], ["M9", 178.960, 103.240],
    ["M9", 178.960, 107.240], ["M9", 178.960, 111.240], ["M9", 178.960, 115.240], ["M9", 178.960, 119.240],
    ["M9", 178.960, 153.240], ["M9", 178.960, 157.240], ["M9", 178.960, 161.240], ["M9", 178.960, 165.240],
    ["M9", 178.960, 169.240], ["M9", 178.960, 203.240], ["M9", 178.960, 207.240], ["M9", 178.960, 211.240],
    ["M9", 178.960, 215.240], ["M9", 178.960, 219.240], ["M9", 232.960, 3.240], ["M9", 232.960, 7.240],
    ["M9", 232.960, 11.240], ["M9", 232.960, 15.240], ["M9", 232.960, 19.240], ["M9", 232.960, 53.240],
    ["M9", 232.960, 57.240], ["M9", 232.960, 61.240], ["M9", 232.960, 65.240], ["M9", 232.960, 69.240],
    ["M9", 232.960, 103.240], ["M9", 232.960, 107.240], ["M9", 232.960, 111.240], ["M9", 232.960, 115.240],
    ["M9", 232.960, 119.240], ["M9", 232.960, 153.240], ["M9", 232.960, 157.240], ["M9", 232.960, 161.240],
    ["M9", 232.960, 165.240], ["M9", 232.960, 169.240], ["M9", 232.960, 203.240], ["M9", 232.960, 207.240],
    ["M9", 232.960, 211.240], ["M9", 232.960, 215.240], ["M9", 232.960, 219.240],
]
# VSS: 24 bumps, 140 points
sources.VSS = [
    ["M9", 11.560, 28.240], ["M9", 11.560, 32.240], ["M9", 11.560, 36.240], ["M9", 11.560, 40.240],
    ["M9", 11.560, 44.240], ["M9", 11.560, 78.240], ["M9", 11.560, 82.240], ["M9", 11.560, 86.240],
    ["M9", 11.560, 90.240], ["M9", 11.560, 94.240], ["M9", 11.560, 128.240], ["M9", 11.560, 132.240],
    ["M9", 11.560, 136.240], ["M9", 11.560, 140.240], ["M9", 11.560, 144.240], ["M9", 11.560, 178.240],
    ["M9", 11.560, 182.240], ["M9", 11.560, 186.240], ["M9", 11.560, 190.240], ["M9", 11.560, 194.240],
    ["M9", 54.760, 28.240], ["M9", 54.760, 32.240], ["M9", 54.760, 36.240], ["M9", 54.760, 40.240],
    ["M9", 54.760, 44.240], ["M9", 54.760, 78.240], ["M9", 54.760, 82.240], ["M9", 54.760, 86.240],
    ["M9", 54.760, 90.240], ["M9", 54.760, 94.240], ["M9", 54.760, 128.240], ["M9", 54.760, 132.240],
    ["M9", 54.760, 136.240], ["M9", 54.760, 140.240], ["M9", 54.760, 144.240], ["M9", 54.760, 178.240],
    ["M9", 54.760, 182.240], ["M9", 54.760, 186.240], ["M9", 54.760, 190.240], ["M9", 54.760, 194.240],
    ["M9", 108.760, 28.240], ["M9", 108.760, 32.240], ["M9", 108.760, 36.240], ["M9", 108.760, 40.240],
    ["M9", 108.760, 44.240], ["M9", 108.760, 78.240], ["M9", 108.760, 82.240], ["M9", 108.760, 86.240],
    ["M9", 108.760, 90.240], ["M9", 108.760, 94.240], ["M9", 108.760, 128.240], ["M9", 108.760, 132.240],
    ["M9", 108.760, 136.240], ["M9", 108.760, 140.240], ["M9", 108.760, 144.240], ["M9", 108.760, 178.240],
    ["M9", 108.760, 182.240], ["M9", 108.760, 186.240], ["M9", 108.760, 190.240], ["M9", 108.760, 194.240],
    ["M9", 162.760, 28.240], ["M9", 162.760, 32.240], ["M9", 162.760, 36.240], ["M9", 162.760, 40.240],
    ["M9", 162.760, 44.240], ["M9", 151.960, 28.240], ["M9", 151.960, 32.240], ["M9", 151.960, 36.240],
    ["M9", 151.960, 40.240], ["M9", 151.960, 44.240], ["M9", 162.760, 78.240], ["M9", 162.760, 82.240],
    ["M9", 162.760, 86.240], ["M9", 162.760, 90.240], ["M9", 162.760, 94.240], ["M9", 151.960, 78.240],
    ["M9", 151.960, 82.240], ["M9", 151.960, 86.240], ["M9", 151.960, 90.240], ["M9", 151.960, 94.240],
    ["M9", 162.760, 128.240], ["M9", 162.760, 132.240], ["M9", 162.760, 136.240], ["M9", 162.760, 140.240],
    ["M9", 162.760, 144.240], ["M9", 151.960, 128.240], ["M9", 151.960, 132.240], ["M9", 151.960, 136.240],
    ["M9", 151.960, 140.240], ["M9", 151.960, 144.240], ["M9", 162.760, 178.240], ["M9", 162.760, 182.240],
    ["M9", 162.760, 186.240], ["M9", 162.760, 190.240], ["M9", 162.760, 194.240], ["M9", 151.960, 178.240],
    ["M9", 151.960, 182.240], ["M9", 151.960, 186.240], ["M9", 151.960, 190.240], ["M9", 151.960, 194.240],
    ["M9", 205.960, 28.240], ["M9", 205.960, 32.240], ["M9", 205.960, 36.240], ["M9", 205.960, 40.240],
    ["M9", 205.960, 44.240], ["M9", 205.960, 78.240], ["M9", 205.960, 82.240], ["M9", 205.960, 86.240],
    ["M9", 205.960, 90.240], ["M9", 205.960, 94.240], ["M9", 205.960, 128.240], ["M9", 205.960, 132.240],
    ["M9", 205.960, 136.240], ["M9", 205.960, 140.240], ["M9", 205.960, 144.240], ["M9", 205.960, 178.240],
    ["M9", 205.960, 182.240], ["M9", 205.960, 186.240], ["M9", 205.960, 190.240], ["M9", 205.960, 194.240],
    ["M9", 259.960, 28.240], ["M9", 259.960, 32.240], ["M9", 259.960, 36.240], ["M9", 259.960, 40.240],
    ["M9", 259.960, 44.240], ["M9", 259.960, 78.240], ["M9", 259.960, 82.240], ["M9", 259.960, 86.240],
    ["M9", 259.960, 90.240], ["M9", 259.960, 94.240], ["M9", 259.960, 128.240], ["M9", 259.960, 132.240],
    ["M9", 259.960, 136.240], ["M9", 259.960, 140.240], ["M9", 259.960, 144.240], ["M9", 259.960, 178.240],
    ["M9", 259.960, 182.240], ["M9", 259.960, 186.240], ["M9", 259.960, 190.240], ["M9", 259.960, 194.240],
]
