import argparse
import re
import struct
import sys
import zlib

def read_blocks(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    blocks = []
    for master, x, y in re.findall(r"- \S+ (\S+) .*?\+ (?:FIXED|PLACED) \( (\S+) (\S+) \)", text):
        if master in sizes:
            width, height = sizes[master]
            blocks.append((float(x) / units, float(y) / units, width, height))
    return die, blocks


def read_crowding(report_path):
    text = open(report_path).read()
    places = []
    pattern = r"comment: ([^\n]*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
    for comment, x0, y0, x1, y1 in re.findall(pattern, text):
        # A gcell's excess over its capacity, or the count that the comment opens with.
        usage = re.search(r"capacity:(\d+) usage:(\d+)", comment)
        count = re.match(r"(\d+)", comment)
        if usage:
            weight = int(usage.group(2)) - int(usage.group(1))
        elif count:
            weight = int(count.group(1))
        else:
            continue
        places.append((weight, float(x0), float(y0), float(x1), float(y1)))
    entries = text.count("violation type")
    if len(places) != entries:
        raise ValueError(f"{entries - len(places)} of {entries} places in {report_path} could not be read")
    return places


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per micron")
    args = parser.parse_args()

    die, blocks = read_blocks(args.def_path, args.lef)
    places = read_crowding(args.report)
    scale = args.scale
    width = int(die[2] * scale) + 1
    height = int(die[3] * scale) + 1
    pixels = bytearray([16, 16, 16] * width * height)

    def fill(x0, y0, x1, y1, colour, outline=False):
        left, right = max(0, int(x0 * scale)), min(width - 1, int(x1 * scale))
        bottom, top = max(0, int(y0 * scale)), min(height - 1, int(y1 * scale))
        for y in range(bottom, top + 1):
            row = height - 1 - y
            for x in range(left, right + 1):
                if outline and left < x < right and bottom < y < top:
                    continue
                pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = bytes(colour)

    # Blocks grey, crowding from yellow to red by the violations that each place foretells.
    for x, y, w, h in blocks:
        fill(x, y, x + w, y + h, (60, 60, 70))
        fill(x, y, x + w, y + h, (120, 120, 140), outline=True)
    worst = max([place[0] for place in places], default=1)
    for count, x0, y0, x1, y1 in sorted(places):
        share = count / worst
        fill(x0, y0, x1, y1, (255, int(230 * (1 - share)), 0))
    write_png(args.png, width, height, pixels)
    print(f"congestion map: {len(places)} crowded places, total weight {sum(p[0] for p in places)}, {args.png}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, AttributeError) as error:
        print(f"congestion map: cannot read the inputs: {error}", file=sys.stderr)
        sys.exit(1)
