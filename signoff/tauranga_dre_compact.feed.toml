# Feed points of the compact outline, written by flow/feed_points.py from
# flow/outlines/compact.toml; do not edit.
[power]
# VDD: 10 pads at (34.56, 32.6) (34.56, 75.8) (77.76, 32.6) (77.76, 75.8) (120.96, 32.6) (120.96, 75.8) (164.16, 32.6) (164.16, 75.8) (207.36, 32.6) (207.36, 75.8)
sources.VDD = [
    ["M9", 31.06, 27.20], ["M9", 31.06, 32.60], ["M9", 31.06, 38.00], ["M9", 36.46, 27.20],
    ["M9", 36.46, 32.60], ["M9", 36.46, 38.00], ["M9", 41.86, 27.20], ["M9", 41.86, 32.60],
    ["M9", 41.86, 38.00], ["M9", 31.06, 70.40], ["M9", 31.06, 75.80], ["M9", 31.06, 81.20],
    ["M9", 36.46, 70.40], ["M9", 36.46, 75.80], ["M9", 36.46, 81.20], ["M9", 41.86, 70.40],
    ["M9", 41.86, 75.80], ["M9", 41.86, 81.20], ["M9", 74.26, 27.20], ["M9", 74.26, 32.60],
    ["M9", 74.26, 38.00], ["M9", 79.66, 27.20], ["M9", 79.66, 32.60], ["M9", 79.66, 38.00],
    ["M9", 85.06, 27.20], ["M9", 85.06, 32.60], ["M9", 85.06, 38.00], ["M9", 74.26, 70.40],
    ["M9", 74.26, 75.80], ["M9", 74.26, 81.20], ["M9", 79.66, 70.40], ["M9", 79.66, 75.80],
    ["M9", 79.66, 81.20], ["M9", 85.06, 70.40], ["M9", 85.06, 75.80], ["M9", 85.06, 81.20],
    ["M9", 117.46, 27.20], ["M9", 117.46, 32.60], ["M9", 117.46, 38.00], ["M9", 122.86, 27.20],
    ["M9", 122.86, 32.60], ["M9", 122.86, 38.00], ["M9", 128.26, 27.20], ["M9", 128.26, 32.60],
    ["M9", 128.26, 38.00], ["M9", 117.46, 70.40], ["M9", 117.46, 75.80], ["M9", 117.46, 81.20],
    ["M9", 122.86, 70.40], ["M9", 122.86, 75.80], ["M9", 122.86, 81.20], ["M9", 128.26, 70.40],
    ["M9", 128.26, 75.80], ["M9", 128.26, 81.20], ["M9", 160.66, 27.20], ["M9", 160.66, 32.60],
    ["M9", 160.66, 38.00], ["M9", 166.06, 27.20], ["M9", 166.06, 32.60], ["M9", 166.06, 38.00],
    ["M9", 171.46, 27.20], ["M9", 171.46, 32.60], ["M9", 171.46, 38.00], ["M9", 160.66, 70.40],
    ["M9", 160.66, 75.80], ["M9", 160.66, 81.20], ["M9", 166.06, 70.40], ["M9", 166.06, 75.80],
    ["M9", 166.06, 81.20], ["M9", 171.46, 70.40], ["M9", 171.46, 75.80], ["M9", 171.46, 81.20],
    ["M9", 203.86, 27.20], ["M9", 203.86, 32.60], ["M9", 203.86, 38.00], ["M9", 209.26, 27.20],
    ["M9", 209.26, 32.60], ["M9", 209.26, 38.00], ["M9", 214.66, 27.20], ["M9", 214.66, 32.60],
    ["M9", 214.66, 38.00], ["M9", 203.86, 70.40], ["M9", 203.86, 75.80], ["M9", 203.86, 81.20],
    ["M9", 209.26, 70.40], ["M9", 209.26, 75.80], ["M9", 209.26, 81.20], ["M9", 214.66, 70.40],
    ["M9", 214.66, 75.80], ["M9", 214.66, 81.20],
]
# VSS: 18 pads at (12.96, 11) (12.96, 54.2) (12.96, 97.4) (56.16, 11) (56.16, 54.2) (56.16, 97.4) (99.36, 11) (99.36, 54.2) (99.36, 97.4) (142.56, 11) (142.56, 54.2) (142.56, 97.4) (185.76, 11) (185.76, 54.2) (185.76, 97.4) (228.96, 11) (228.96, 54.2) (228.96, 97.4)
sources.VSS = [
    ["M9", 6.76, 5.60], ["M9", 6.76, 11.00], ["M9", 6.76, 16.40], ["M9", 12.16, 5.60],
    ["M9", 12.16, 11.00], ["M9", 12.16, 16.40], ["M9", 17.56, 5.60], ["M9", 17.56, 11.00],
    ["M9", 17.56, 16.40], ["M9", 6.76, 48.80], ["M9", 6.76, 54.20], ["M9", 6.76, 59.60],
    ["M9", 12.16, 48.80], ["M9", 12.16, 54.20], ["M9", 12.16, 59.60], ["M9", 17.56, 48.80],
    ["M9", 17.56, 54.20], ["M9", 17.56, 59.60], ["M9", 6.76, 92.00], ["M9", 6.76, 97.40],
    ["M9", 6.76, 102.80], ["M9", 12.16, 92.00], ["M9", 12.16, 97.40], ["M9", 12.16, 102.80],
    ["M9", 17.56, 92.00], ["M9", 17.56, 97.40], ["M9", 17.56, 102.80], ["M9", 49.96, 5.60],
    ["M9", 49.96, 11.00], ["M9", 49.96, 16.40], ["M9", 55.36, 5.60], ["M9", 55.36, 11.00],
    ["M9", 55.36, 16.40], ["M9", 60.76, 5.60], ["M9", 60.76, 11.00], ["M9", 60.76, 16.40],
    ["M9", 49.96, 48.80], ["M9", 49.96, 54.20], ["M9", 49.96, 59.60], ["M9", 55.36, 48.80],
    ["M9", 55.36, 54.20], ["M9", 55.36, 59.60], ["M9", 60.76, 48.80], ["M9", 60.76, 54.20],
    ["M9", 60.76, 59.60], ["M9", 49.96, 92.00], ["M9", 49.96, 97.40], ["M9", 49.96, 102.80],
    ["M9", 55.36, 92.00], ["M9", 55.36, 97.40], ["M9", 55.36, 102.80], ["M9", 60.76, 92.00],
    ["M9", 60.76, 97.40], ["M9", 60.76, 102.80], ["M9", 93.16, 5.60], ["M9", 93.16, 11.00],
    ["M9", 93.16, 16.40], ["M9", 98.56, 5.60], ["M9", 98.56, 11.00], ["M9", 98.56, 16.40],
    ["M9", 103.96, 5.60], ["M9", 103.96, 11.00], ["M9", 103.96, 16.40], ["M9", 93.16, 48.80],
    ["M9", 93.16, 54.20], ["M9", 93.16, 59.60], ["M9", 98.56, 48.80], ["M9", 98.56, 54.20],
    ["M9", 98.56, 59.60], ["M9", 103.96, 48.80], ["M9", 103.96, 54.20], ["M9", 103.96, 59.60],
    ["M9", 93.16, 92.00], ["M9", 93.16, 97.40], ["M9", 93.16, 102.80], ["M9", 98.56, 92.00],
    ["M9", 98.56, 97.40], ["M9", 98.56, 102.80], ["M9", 103.96, 92.00], ["M9", 103.96, 97.40],
    ["M9", 103.96, 102.80], ["M9", 136.36, 5.60], ["M9", 136.36, 11.00], ["M9", 136.36, 16.40],
    ["M9", 141.76, 5.60], ["M9", 141.76, 11.00], ["M9", 141.76, 16.40], ["M9", 147.16, 5.60],
    ["M9", 147.16, 11.00], ["M9", 147.16, 16.40], ["M9", 136.36, 48.80], ["M9", 136.36, 54.20],
    ["M9", 136.36, 59.60], ["M9", 141.76, 48.80], ["M9", 141.76, 54.20], ["M9", 141.76, 59.60],
    ["M9", 147.16, 48.80], ["M9", 147.16, 54.20], ["M9", 147.16, 59.60], ["M9", 136.36, 92.00],
    ["M9", 136.36, 97.40], ["M9", 136.36, 102.80], ["M9", 141.76, 92.00], ["M9", 141.76, 97.40],
    ["M9", 141.76, 102.80], ["M9", 147.16, 92.00], ["M9", 147.16, 97.40], ["M9", 147.16, 102.80],
    ["M9", 179.56, 5.60], ["M9", 179.56, 11.00], ["M9", 179.56, 16.40], ["M9", 184.96, 5.60],
    ["M9", 184.96, 11.00], ["M9", 184.96, 16.40], ["M9", 190.36, 5.60], ["M9", 190.36, 11.00],
    ["M9", 190.36, 16.40], ["M9", 179.56, 48.80], ["M9", 179.56, 54.20], ["M9", 179.56, 59.60],
    ["M9", 184.96, 48.80], ["M9", 184.96, 54.20], ["M9", 184.96, 59.60], ["M9", 190.36, 48.80],
    ["M9", 190.36, 54.20], ["M9", 190.36, 59.60], ["M9", 179.56, 92.00], ["M9", 179.56, 97.40],
    ["M9", 179.56, 102.80], ["M9", 184.96, 92.00], ["M9", 184.96, 97.40], ["M9", 184.96, 102.80],
    ["M9", 190.36, 92.00], ["M9", 190.36, 97.40], ["M9", 190.36, 102.80], ["M9", 222.76, 5.60],
    ["M9", 222.76, 11.00], ["M9", 222.76, 16.40], ["M9", 228.16, 5.60], ["M9", 228.16, 11.00],
    ["M9", 228.16, 16.40], ["M9", 233.56, 5.60], ["M9", 233.56, 11.00], ["M9", 233.56, 16.40],
    ["M9", 222.76, 48.80], ["M9", 222.76, 54.20], ["M9", 222.76, 59.60], ["M9", 228.16, 48.80],
    ["M9", 228.16, 54.20], ["M9", 228.16, 59.60], ["M9", 233.56, 48.80], ["M9", 233.56, 54.20],
    ["M9", 233.56, 59.60], ["M9", 222.76, 92.00], ["M9", 222.76, 97.40], ["M9", 222.76, 102.80],
    ["M9", 228.16, 92.00], ["M9", 228.16, 97.40], ["M9", 228.16, 102.80], ["M9", 233.56, 92.00],
    ["M9", 233.56, 97.40], ["M9", 233.56, 102.80],
]
