# usage: klayout -zz -r flow/side_by_side.py -rd left=PNG -rd right=PNG -rd out=PNG
# Two pictures drawn at one scale, side by side on white and aligned at the
# top, so that the outlines compare at a glance.
import pya

first = pya.PixelBuffer.read_png(left)
second = pya.PixelBuffer.read_png(right)
gap = 20
width = first.width() + gap + second.width()
height = max(first.height(), second.height())
joined = pya.PixelBuffer(width, height)
joined.fill(0xffffffff)
for x_offset, picture in ((0, first), (first.width() + gap, second)):
    for y in range(picture.height()):
        for x in range(picture.width()):
            joined.set_pixel(x + x_offset, y, picture.pixel(x, y))
joined.write_png(out)
print(f"side_by_side: wrote {out}, {width} x {height}")
