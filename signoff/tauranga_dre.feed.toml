# Feed points of the full outline, written by flow/feed_points.py from
# flow/outlines/full.toml; do not edit.
[power]
# VDD: 18 pads at (12.96, 11) (12.96, 54.2) (12.96, 97.4) (56.16, 11) (56.16, 54.2) (56.16, 97.4) (99.36, 11) (99.36, 54.2) (99.36, 97.4) (142.56, 11) (142.56, 54.2) (142.56, 97.4) (185.76, 11) (185.76, 54.2) (185.76, 97.4) (228.96, 11) (228.96, 54.2) (228.96, 97.4)
sources.VDD = [
    ["M9", 12.16, 5.60], ["M9", 12.16, 11.00], ["M9", 12.16, 16.40], ["M9", 12.16, 48.80],
    ["M9", 12.16, 54.20], ["M9", 12.16, 59.60], ["M9", 12.16, 92.00], ["M9", 12.16, 97.40],
    ["M9", 12.16, 102.80], ["M9", 55.36, 5.60], ["M9", 55.36, 11.00], ["M9", 55.36, 16.40],
    ["M9", 55.36, 48.80], ["M9", 55.36, 54.20], ["M9", 55.36, 59.60], ["M9", 55.36, 92.00],
    ["M9", 55.36, 97.40], ["M9", 55.36, 102.80], ["M9", 98.56, 5.60], ["M9", 98.56, 11.00],
    ["M9", 98.56, 16.40], ["M9", 98.56, 48.80], ["M9", 98.56, 54.20], ["M9", 98.56, 59.60],
    ["M9", 98.56, 92.00], ["M9", 98.56, 97.40], ["M9", 98.56, 102.80], ["M9", 141.76, 5.60],
    ["M9", 141.76, 11.00], ["M9", 141.76, 16.40], ["M9", 141.76, 48.80], ["M9", 141.76, 54.20],
    ["M9", 141.76, 59.60], ["M9", 141.76, 92.00], ["M9", 141.76, 97.40], ["M9", 141.76, 102.80],
    ["M9", 184.96, 5.60], ["M9", 184.96, 11.00], ["M9", 184.96, 16.40], ["M9", 184.96, 48.80],
    ["M9", 184.96, 54.20], ["M9", 184.96, 59.60], ["M9", 184.96, 92.00], ["M9", 184.96, 97.40],
    ["M9", 184.96, 102.80], ["M9", 228.16, 5.60], ["M9", 228.16, 11.00], ["M9", 228.16, 16.40],
    ["M9", 228.16, 48.80], ["M9", 228.16, 54.20], ["M9", 228.16, 59.60], ["M9", 228.16, 92.00],
    ["M9", 228.16, 97.40], ["M9", 228.16, 102.80],
]
# VSS: 18 pads at (34.56, 32.6) (34.56, 75.8) (34.56, 119) (77.76, 32.6) (77.76, 75.8) (77.76, 119) (120.96, 32.6) (120.96, 75.8) (120.96, 119) (164.16, 32.6) (164.16, 75.8) (164.16, 119) (207.36, 32.6) (207.36, 75.8) (207.36, 119) (250.56, 32.6) (250.56, 75.8) (250.56, 119)
sources.VSS = [
    ["M9", 28.36, 27.20], ["M9", 28.36, 32.60], ["M9", 28.36, 38.00], ["M9", 39.16, 27.20],
    ["M9", 39.16, 32.60], ["M9", 39.16, 38.00], ["M9", 28.36, 70.40], ["M9", 28.36, 75.80],
    ["M9", 28.36, 81.20], ["M9", 39.16, 70.40], ["M9", 39.16, 75.80], ["M9", 39.16, 81.20],
    ["M9", 28.36, 113.60], ["M9", 28.36, 119.00], ["M9", 28.36, 124.40], ["M9", 39.16, 113.60],
    ["M9", 39.16, 119.00], ["M9", 39.16, 124.40], ["M9", 71.56, 27.20], ["M9", 71.56, 32.60],
    ["M9", 71.56, 38.00], ["M9", 82.36, 27.20], ["M9", 82.36, 32.60], ["M9", 82.36, 38.00],
    ["M9", 71.56, 70.40], ["M9", 71.56, 75.80], ["M9", 71.56, 81.20], ["M9", 82.36, 70.40],
    ["M9", 82.36, 75.80], ["M9", 82.36, 81.20], ["M9", 71.56, 113.60], ["M9", 71.56, 119.00],
    ["M9", 71.56, 124.40], ["M9", 82.36, 113.60], ["M9", 82.36, 119.00], ["M9", 82.36, 124.40],
    ["M9", 114.76, 27.20], ["M9", 114.76, 32.60], ["M9", 114.76, 38.00], ["M9", 125.56, 27.20],
    ["M9", 125.56, 32.60], ["M9", 125.56, 38.00], ["M9", 114.76, 70.40], ["M9", 114.76, 75.80],
    ["M9", 114.76, 81.20], ["M9", 125.56, 70.40], ["M9", 125.56, 75.80], ["M9", 125.56, 81.20],
    ["M9", 114.76, 113.60], ["M9", 114.76, 119.00], ["M9", 114.76, 124.40], ["M9", 125.56, 113.60],
    ["M9", 125.56, 119.00], ["M9", 125.56, 124.40], ["M9", 157.96, 27.20], ["M9", 157.96, 32.60],
    ["M9", 157.96, 38.00], ["M9", 168.76, 27.20], ["M9", 168.76, 32.60], ["M9", 168.76, 38.00],
    ["M9", 157.96, 70.40], ["M9", 157.96, 75.80], ["M9", 157.96, 81.20], ["M9", 168.76, 70.40],
    ["M9", 168.76, 75.80], ["M9", 168.76, 81.20], ["M9", 157.96, 113.60], ["M9", 157.96, 119.00],
    ["M9", 157.96, 124.40], ["M9", 168.76, 113.60], ["M9", 168.76, 119.00], ["M9", 168.76, 124.40],
    ["M9", 201.16, 27.20], ["M9", 201.16, 32.60], ["M9", 201.16, 38.00], ["M9", 211.96, 27.20],
    ["M9", 211.96, 32.60], ["M9", 211.96, 38.00], ["M9", 201.16, 70.40], ["M9", 201.16, 75.80],
    ["M9", 201.16, 81.20], ["M9", 211.96, 70.40], ["M9", 211.96, 75.80], ["M9", 211.96, 81.20],
    ["M9", 201.16, 113.60], ["M9", 201.16, 119.00], ["M9", 201.16, 124.40], ["M9", 211.96, 113.60],
    ["M9", 211.96, 119.00], ["M9", 211.96, 124.40], ["M9", 244.36, 27.20], ["M9", 244.36, 32.60],
    ["M9", 244.36, 38.00], ["M9", 255.16, 27.20], ["M9", 255.16, 32.60], ["M9", 255.16, 38.00],
    ["M9", 244.36, 70.40], ["M9", 244.36, 75.80], ["M9", 244.36, 81.20], ["M9", 255.16, 70.40],
    ["M9", 255.16, 75.80], ["M9", 255.16, 81.20], ["M9", 244.36, 113.60], ["M9", 244.36, 119.00],
    ["M9", 244.36, 124.40], ["M9", 255.16, 113.60], ["M9", 255.16, 119.00], ["M9", 255.16, 124.40],
]
