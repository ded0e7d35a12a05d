import re, sys, struct, zlib
# the congestion report of global route, the macro boxes of tools/macro_boxes.tcl, the picture
rpt, out = sys.argv[1], sys.argv[2]
macros = []
if len(sys.argv) > 3:
    for line in open(sys.argv[3]):
        p = line.split()
        macros.append((p[0], *map(float, p[1:5])))
W, H, S = 218, 168, 4
grid = [[0] * (W * S) for _ in range(H * S)]
text = open(rpt).read()
total = 0
hv = {"Horizontal": 0, "Vertical": 0}
for kind, ov, x0, y0, x1, y1 in re.findall(r"violation type: (\w+) congestion.*?overflow:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S):
    ov = int(ov); total += ov; hv[kind] += ov
    for y in range(int(float(y0) * S), int(float(y1) * S) + 1):
        for x in range(int(float(x0) * S), int(float(x1) * S) + 1):
            if 0 <= y < H * S and 0 <= x < W * S:
                grid[y][x] += ov
print("overflow", total, hv)
rows = []
for yy in range(H * S - 1, -1, -1):
    row = bytearray()
    for xx in range(W * S):
        v = grid[yy][xx]
        c = (255, 255, 255)
        for name, a, b, c2, d in macros:
            if a * S <= xx <= c2 * S and b * S <= yy <= d * S:
                c = (170, 190, 230)
        if v:
            t = min(1.0, v / 4.0)
            c = (255, int(200 * (1 - t)), 0)
        row += bytes(c)
    rows.append(b"\x00" + bytes(row))
raw = zlib.compress(b"".join(rows))
def chunk(t, d):
    return struct.pack(">I", len(d)) + t + d + struct.pack(">I", zlib.crc32(t + d) & 0xffffffff)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", W * S, H * S, 8, 2, 0, 0, 0)) + chunk(b"IDAT", raw) + chunk(b"IEND", b"")
open(out, "wb").write(png)
# column/row histograms
cols = {}
for kind, ov, x0, y0, x1, y1 in re.findall(r"violation type: (\w+) congestion.*?overflow:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S):
    key = (int(float(x0) // 10) * 10, int(float(y0) // 10) * 10)
    cols[key] = cols.get(key, 0) + int(ov)
for k, v in sorted(cols.items(), key=lambda kv: -kv[1])[:15]:
    print("  x %3d-%3d y %3d-%3d  %d" % (k[0], k[0] + 10, k[1], k[1] + 10, v))
