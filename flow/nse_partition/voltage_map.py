# Partition voltage map

import csv
import sys

import klayout.lay as lay

csv_path, net, supply, limit_pct, image_path = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
die_width, die_height = 86.076, 119.340
scale = 4

# read the drop at every pin, worst in each pixel
print(f"voltage map: reading {csv_path}")
width, height = int(die_width * scale) + 1, int(die_height * scale) + 1
worst = {}
with open(csv_path) as handle:
    for row in csv.DictReader(handle):
        volts = float(row["Voltage"])
        drop = supply - volts if net == "VDD" else volts
        key = (int(float(row["X location"]) * scale), int(float(row["Y location"]) * scale))
        worst[key] = max(worst.get(key, 0.0), drop)
limit = supply * limit_pct / 100
print(f"voltage map: {len(worst)} pixels with pins, worst drop {1000 * max(worst.values()):.2f} mV against {1000 * limit:.2f} mV")


# Shade from blue at no drop through green and yellow to red at the limit. Pixels over the limit are black.
def colour(drop):
    if drop > limit:
        return 0xff000000
    share = drop / limit
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            red, green, blue = (round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
            return 0xff000000 | red << 16 | green << 8 | blue
    return 0xffdc1e1e


# paint the pins, north up
image = lay.PixelBuffer(width, height)
image.fill(0xffffffff)
# Paint each pin as a 3 x 3 dot, worst last, so that single macro pins show.
for (x, y), drop in sorted(worst.items(), key=lambda item: item[1]):
    for dx in (-1, 0, 1):
        for dy in (-1, 0, 1):
            if 0 <= x + dx < width and 0 <= y + dy < height:
                image.set_pixel(x + dx, height - 1 - y - dy, colour(drop))
image.write_png(image_path)
print(f"voltage map: written {image_path}")
