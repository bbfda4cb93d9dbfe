# run by klayout -zz -rd source=FULL.png -rd target=SMALL.png -r flow/shrink_image.py
import os
import pya

full = pya.PixelBuffer.read_png(source)
for factor in (3, 4, 5, 6):
    width = full.width() // factor
    height = full.height() // factor
    small = pya.PixelBuffer(width, height)
    area = factor * factor
    for y in range(height):
        for x in range(width):
            sums = [0, 0, 0]
            for dy in range(factor):
                for dx in range(factor):
                    pixel = full.pixel(x * factor + dx, y * factor + dy)
                    sums[0] += (pixel >> 16) & 255
                    sums[1] += (pixel >> 8) & 255
                    sums[2] += pixel & 255
            # four levels a channel keep the picture small
            red, green, blue = (min(255, (total // area + 32) // 64 * 64) for total in sums)
            small.set_pixel(x, y, 0xFF000000 | (red << 16) | (green << 8) | blue)
    small.write_png(target)
    if os.path.getsize(target) < 200000:
        break
else:
    raise RuntimeError(f"{target} stays above 200 kB")
