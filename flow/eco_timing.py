import re
import sys
from pathlib import Path

logs = Path(sys.argv[1])
modes = sys.argv[2:]
corners = ["slow", "fast"]
timing = re.compile(r"^eco_timing final (\S+) (\S+) setup (\S+) hold (\S+)$")
limits = re.compile(r"^eco_limits final (\S+) slew (\d+) capacitance (\d+)$")

# a report session times one corner, in one mode or several; its limits count over all that it timed
found = {}
for log in sorted(logs.glob("5_5_eco_report_*.log")):
    timed = []
    counts = None
    for line in log.read_text().splitlines():
        match = timing.match(line)
        if match:
            key = (match.group(1), match.group(2))
            if key in found:
                sys.exit(f"FAIL {key[0]} {key[1]}: reported twice, the second time in {log}")
            found[key] = {"setup": float(match.group(3)), "hold": float(match.group(4))}
            timed.append(key)
        match = limits.match(line)
        if match:
            counts = (match.group(1).split("+"), int(match.group(2)), int(match.group(3)))
    for key in timed:
        if counts and key[0] in counts[0]:
            found[key]["slew"], found[key]["cap"] = counts[1], counts[2]

width = max(len(mode) for mode in modes + ["mode"])
print(f"{'mode':{width}} {'corner':6} {'setup ps':>9} {'hold ps':>9} {'slew':>5} {'cap':>5}")
failed = []
for mode in modes:
    for corner in corners:
        report = found.get((mode, corner), {})
        if len(report) < 4:
            failed.append(f"{mode} {corner}: no complete report in {logs}")
            continue
        print(f"{mode:{width}} {corner:6} {report['setup']:9.1f} {report['hold']:9.1f} {report['slew']:5} {report['cap']:5}")
        if report["setup"] < 0 or report["hold"] < 0:
            failed.append(f"{mode} {corner}: negative slack")
        if report["slew"] or report["cap"]:
            failed.append(f"{mode} {corner}: slew or capacitance limits broken")

for reason in failed:
    print(f"FAIL {reason}")
sys.exit(1 if failed else 0)
