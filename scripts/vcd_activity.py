#!/usr/bin/env python3
# usage: scripts/vcd_activity.py VCD SCOPE PERIOD_NS > ACTIVITY
# writes one line per net of SCOPE: name, transitions per clock period, share of the known time at 1
import sys

vcd_path, scope, period_ns = sys.argv[1], sys.argv[2].split("/"), float(sys.argv[3])

names = {}
path = []
timescale_ps = None
with open(vcd_path) as vcd:
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:-1]) if words[-1] == "$end" else next(vcd).strip()
            value = text.replace(" ", "")
            units = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
            for unit, scale in units.items():
                if value.endswith(unit):
                    timescale_ps = float(value[: -len(unit)]) * scale
        elif words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var" and path == scope and words[2] == "1":
            name = words[4]
            names.setdefault(words[3], name[1:] if name.startswith("\\") else name)
        elif words[0] == "$enddefinitions":
            break

    if timescale_ps is None or not names:
        sys.exit(f"no timescale or no scalar nets of {'/'.join(scope)} in {vcd_path}")

    value = {}
    since = {}
    toggles = dict.fromkeys(names, 0)
    high = dict.fromkeys(names, 0)
    known = dict.fromkeys(names, 0)
    start = None
    now = 0
    dumping = True
    for line in vcd:
        first = line[:1]
        if first == "#":
            now = int(line[1:])
            if start is None:
                start = now
        elif first in "01xzXZ" and dumping:
            code = line[1:].strip()
            if code not in names:
                continue
            level = first if first in "01" else "x"
            old = value.get(code)
            if old in ("0", "1"):
                known[code] += now - since[code]
                if old == "1":
                    high[code] += now - since[code]
                if level != old and level != "x":
                    toggles[code] += 1
            value[code] = level
            since[code] = now
        elif line.startswith("$dumpoff"):
            # the values that follow are the dump's own x marks
            for code, level in value.items():
                if level in ("0", "1"):
                    known[code] += now - since[code]
                    if level == "1":
                        high[code] += now - since[code]
            value = {}
            dumping = False
            end = now
        elif line.startswith("$dumpon"):
            sys.exit("the window must be one piece")
    if dumping:
        end = now
        for code, level in value.items():
            if level in ("0", "1"):
                known[code] += now - since[code]
                if level == "1":
                    high[code] += now - since[code]

window_ps = (end - (start or 0)) * timescale_ps
if window_ps <= 0:
    sys.exit("the window has no length")
periods = window_ps / (period_ns * 1000.0)
unknown = 0
for code, name in names.items():
    if known[code] == 0:
        unknown += 1
        continue
    print(f"{name} {toggles[code] / periods:.4g} {high[code] / known[code]:.3f}")
print(f"{len(names)} nets over {window_ps / 1000.0:.1f} ns ({periods:.0f} periods of {period_ns} ns), "
      f"{unknown} unknown throughout", file=sys.stderr)
