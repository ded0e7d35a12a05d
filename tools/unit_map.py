import re, sys, struct, zlib, colorsys
# unit cells, macro boxes, a congestion report or -, picture
cells, macros_file, rpt, out = sys.argv[1:5]
W, H, S = 218, 168, 4
img = [[(255, 255, 255)] * (W * S) for _ in range(H * S)]
def put(x, y, c):
    xx, yy = int(x * S), int(y * S)
    if 0 <= xx < W * S and 0 <= yy < H * S:
        img[yy][xx] = c
for line in open(macros_file):
    p = line.split(); a, b, c2, d = map(float, p[1:5])
    for yy in range(int(b * S), int(d * S)):
        for xx in range(int(a * S), int(c2 * S)):
            img[yy][xx] = (200, 210, 235)
palette = {}
units = ["u_sequencer", "u_mac_array", "u_assembler", "u_video", "u_fifo", "u_regs", "u_extractor", "u_sched"]
cols = [(230, 30, 30), (30, 160, 30), (30, 30, 230), (0, 200, 200), (200, 0, 200), (150, 100, 0), (250, 150, 0), (120, 120, 120)]
for line in open(cells):
    n, x, y = line.split()
    for u, c in zip(units, cols):
        if n.startswith(u):
            put(float(x), float(y), c); break
if rpt != "-":
    text = open(rpt).read()
    for ov, x0, y0, x1, y1 in re.findall(r"overflow:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S):
        for yy in range(int(float(y0) * S), int(float(y1) * S)):
            for xx in range(int(float(x0) * S), int(float(x1) * S)):
                if (xx + yy) % 2 == 0 and 0 <= yy < H * S and 0 <= xx < W * S:
                    img[yy][xx] = (0, 0, 0)
rows = [b"\x00" + b"".join(bytes(c) for c in img[yy]) for yy in range(H * S - 1, -1, -1)]
def chunk(t, d):
    return struct.pack(">I", len(d)) + t + d + struct.pack(">I", zlib.crc32(t + d) & 0xffffffff)
open(out, "wb").write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", W * S, H * S, 8, 2, 0, 0, 0)) + chunk(b"IDAT", zlib.compress(b"".join(rows))) + chunk(b"IEND", b""))
