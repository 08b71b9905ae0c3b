#!/usr/bin/env python3
"""Shrink a layout picture by an integer factor, averaging each block of pixels into a few colour levels."""

import argparse

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=int, default=2)
    parser.add_argument("--step", type=int, default=32, help="colour levels are multiples of this")
    args = parser.parse_args()

    source = lay.PixelBuffer.read_png(args.source)
    factor = args.factor
    width, height = source.width() // factor, source.height() // factor
    target = lay.PixelBuffer(width, height)
    for y in range(height):
        for x in range(width):
            total = [0, 0, 0]
            for dy in range(factor):
                for dx in range(factor):
                    pixel = source.pixel(x * factor + dx, y * factor + dy)
                    for channel in range(3):
                        total[channel] += (pixel >> (16 - 8 * channel)) & 255
            red, green, blue = (min(255, round(value / factor ** 2 / args.step) * args.step) for value in total)
            target.set_pixel(x, y, 0xFF000000 | (red << 16) | (green << 8) | blue)
    target.write_png(args.target)


if __name__ == "__main__":
    main()
