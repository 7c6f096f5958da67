import re
import sys
from pathlib import Path

logs = Path(sys.argv[1])
modes = sys.argv[2:]
corners = ["slow", "fast"]
timing = re.compile(r"^eco_timing final (\S+) (\S+) setup (\S+) hold (\S+)$")
limits = re.compile(r"^eco_limits final (\S+) slew (\d+) capacitance (\d+)$")

print(f"{'mode':8} {'corner':6} {'setup ps':>9} {'hold ps':>9} {'slew':>5} {'cap':>5}")
failed = []
for mode in modes:
    for corner in corners:
        log = logs / f"5_5_eco_report_{mode}_{corner}.log"
        found = {}
        if log.exists():
            for line in log.read_text().splitlines():
                match = timing.match(line)
                if match and match.group(1) == mode and match.group(2) == corner:
                    found["setup"], found["hold"] = float(match.group(3)), float(match.group(4))
                match = limits.match(line)
                if match and match.group(1) == mode:
                    found["slew"], found["cap"] = int(match.group(2)), int(match.group(3))
        if len(found) < 4:
            failed.append(f"{mode} {corner}: no complete report in {log}")
            continue
        print(f"{mode:8} {corner:6} {found['setup']:9.1f} {found['hold']:9.1f} {found['slew']:5} {found['cap']:5}")
        if found["setup"] < 0 or found["hold"] < 0:
            failed.append(f"{mode} {corner}: negative slack")
        if found["slew"] or found["cap"]:
            failed.append(f"{mode} {corner}: slew or capacitance limits broken")

for reason in failed:
    print(f"FAIL {reason}")
sys.exit(1 if failed else 0)
