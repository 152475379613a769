#!/bin/bash
set -o pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

out_dir=build/targets/ir_split
pictures=""
slice_power_mw=""
top_dir=build/quarry_mce
slice_dir=build/quarry_slice
threads=4
while [ $# -gt 0 ]; do
  case $1 in
    --out) out_dir=$2; shift 2 ;;
    --pictures) pictures=$2; shift 2 ;;
    --slice-power-mw) slice_power_mw=$2; shift 2 ;;
    --top-dir) top_dir=$2; shift 2 ;;
    --slice-dir) slice_dir=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    *) echo "usage: $0 [--out DIR] [--pictures DIR] [--slice-power-mw MW] [--top-dir DIR] [--slice-dir DIR] [--threads N]"
       exit 2 ;;
  esac
done
mkdir -p "$out_dir"

# copies of the newest top database and of the placed slice, so that the running flow can go on
top_database=""
for stage in 06_final 06_route 05_cts 04_place; do
  if [ -f $top_dir/$stage.odb ]; then
    top_database=$top_dir/$stage.odb
    break
  fi
done
for input in "$top_database" $slice_dir/04_place.odb $slice_dir/quarry_slice.lib; do
  if [ -z "$input" ] || [ ! -f "$input" ]; then
    echo "FAIL ${input:-a database of quarry_mce} not found"
    exit 1
  fi
done
echo "top grid from $top_database"
cp "$top_database" "$out_dir/quarry_mce.odb"
cp $slice_dir/04_place.odb "$out_dir/quarry_slice.odb"
cp $slice_dir/quarry_slice.lib "$out_dir/quarry_slice.lib"

openroad_run() {
  openroad -exit -no_init -threads $threads scripts/ir_split.tcl 2>&1 \
    | grep -v "^\[WARNING STA\|^OpenROAD\|^Features\|^This program\|^Components"
}

# slice power, unless a figure is given
if [ -n "$slice_power_mw" ]; then
  printf "slice_logic_mw %s\nslice_sram_mw 0\n" "$slice_power_mw" > "$out_dir/slice_power.txt"
  echo "slice power given as $slice_power_mw mW"
else
  IR_STEP=slice BLOCK=quarry_slice BUILD_DIR="$out_dir" OUT_DIR="$out_dir" DATABASE="$out_dir/quarry_slice.odb" \
    SDC_FILES=constraints/quarry_slice.func.sdc openroad_run | tee "$out_dir/slice_power.log" || exit 1
fi

IR_STEP=grid BLOCK=quarry_mce BUILD_DIR="$out_dir" OUT_DIR="$out_dir" DATABASE="$out_dir/quarry_mce.odb" \
  SDC_FILES=constraints/quarry_mce.func.sdc SLICE_LIBERTY="$out_dir/quarry_slice.lib" \
  SLICE_POWER="$out_dir/slice_power.txt" openroad_run | tee "$out_dir/grid.log"
status=$?
if ! grep -q "worst drop" "$out_dir/grid.log"; then
  echo "FAIL the grid analysis gave no result"
  exit 1
fi
[ -z "$pictures" ] && exit $status

# drop maps of both rails, scaled from zero to the limit
mkdir -p "$pictures"
python3 - "$out_dir" "$pictures" <<'EOF' || exit 1
import csv, struct, sys, zlib
from pathlib import Path

out_dir, pictures = Path(sys.argv[1]), Path(sys.argv[2])
supply, limit_mv, scale = 0.63, 15.75, 2
outlines = {line.split()[0]: [float(value) for value in line.split()[1:]] for line in (out_dir / "outlines.txt").read_text().splitlines()}
width, height = (round(size * scale) for size in outlines.pop("die")[2:])
bar = 8 * scale


def colour(drop_mv):
    if drop_mv > limit_mv:
        return (255, 0, 255)
    stops = [(0, 0, 140), (0, 160, 255), (0, 200, 80), (250, 220, 0), (230, 30, 0)]
    position = max(drop_mv, 0) / limit_mv * (len(stops) - 1)
    low = min(int(position), len(stops) - 2)
    fraction = position - low
    return tuple(round(a + (b - a) * fraction) for a, b in zip(stops[low], stops[low + 1]))


def write_png(path, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    header = struct.pack(">IIBBBBB", len(pixels[0]), len(pixels), 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


for net in ("VDD", "VSS"):
    drops = {}
    with open(out_dir / f"{net}.voltage.csv") as table:
        for row in csv.DictReader(table):
            volts = float(row["Voltage"])
            drops[row["Instance"]] = ((supply - volts) if net == "VDD" else volts) * 1000, float(row["X location"]), float(row["Y location"])
    pixels = [[(48, 48, 48)] * width for _ in range(height + bar)]

    def fill(x0, y0, x1, y1, value):
        for y in range(max(int(y0 * scale), 0), min(int(y1 * scale), height)):
            row = pixels[height - 1 - y]
            for x in range(max(int(x0 * scale), 0), min(int(x1 * scale), width)):
                row[x] = value

    for name, (x0, y0, x1, y1) in outlines.items():
        fill(x0, y0, x1, y1, colour(drops[name][0]))
    worst = {}
    for name, (drop, x, y) in drops.items():
        if not name.startswith("u_slice"):
            key = (int(x), int(y))
            worst[key] = max(worst.get(key, 0), drop)
    for (x, y), drop in worst.items():
        fill(x, y, x + 1, y + 1, colour(drop))
    for line in (out_dir / f"{net}.bumps").read_text().splitlines():
        x, y, size, _ = (float(value) for value in line.split(","))
        for edge in range(int((x - size / 2) * scale), int((x + size / 2) * scale)):
            for row in (int((y - size / 2) * scale), int((y + size / 2) * scale) - 1):
                if 0 <= row < height and 0 <= edge < width:
                    pixels[height - 1 - row][edge] = (255, 255, 255)
        for row in range(int((y - size / 2) * scale), int((y + size / 2) * scale)):
            for edge in (int((x - size / 2) * scale), int((x + size / 2) * scale) - 1):
                if 0 <= row < height and 0 <= edge < width:
                    pixels[height - 1 - row][edge] = (255, 255, 255)
    for x in range(width):
        for y in range(height + 2, height + bar):
            pixels[y][x] = colour(limit_mv * x / (width - 1))
    write_png(pictures / f"ir_split_{net.lower()}.png", pixels)
    print(f"{pictures}/ir_split_{net.lower()}.png written")
EOF
exit $status
