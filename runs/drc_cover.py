#!/usr/bin/env python3
# usage: runs/drc_cover.py run OUT [ROOT]   draw seeds of the drc check until every window is covered
#        runs/drc_cover.py report OUT       seeds, windows, union and markers of the runs in OUT
# Run with a Python that has the klayout module. ROOT is a checkout whose build/ holds the final GDS.
# The drc check draws a fifth of the die's windows for each seed and writes each one it runs as drc/windowN.gds.
# A seed is screened by starting its run and stopping it once the windows are written; the seeds that add the
# most uncovered windows are then run in full, FULL_MAX at a time (files full_max and screen_max in OUT).
import glob
import json
import os
import signal
import subprocess
import sys
import time
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db
import numpy

DIE_X, DIE_Y, COLS, ROWS = 307.152, 192.780, 31, 20
WINDOW_COUNT = COLS * ROWS
BOUNDARY_LAYER = 235
HALO = 0.7


def window_of(path):
    # shapes are kept whole where they touch the window, so the window is the tile that nearly all of them touch
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = [(box.left, box.bottom, box.right, box.top)
             for layer in layout.layer_indexes() if layout.get_info(layer).layer != BOUNDARY_LAYER
             for box in (shape.dbbox() for shape in top.shapes(layer).each())]
    if not boxes:
        return None
    boxes = numpy.array(boxes)
    width, height = DIE_X / COLS, DIE_Y / ROWS
    best, tile = 0, None
    for column in range(COLS):
        in_column = (boxes[:, 2] >= column * width - HALO) & (boxes[:, 0] <= (column + 1) * width + HALO)
        for row in range(ROWS):
            touching = int((in_column & (boxes[:, 3] >= row * height - HALO) & (boxes[:, 1] <= (row + 1) * height + HALO)).sum())
            if touching > best:
                best, tile = touching, (column, row)
    return tile


def windows_in(folder):
    paths = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    with ProcessPoolExecutor(4) as pool:
        found = list(pool.map(window_of, paths))
    if None in found or len(set(found)) != len(paths):
        raise SystemExit(f"{folder}: {len(paths)} window files give {len(set(found) - {None})} distinct windows")
    return sorted(found)


def setting(out, name, default):
    path = os.path.join(out, name)
    return int(open(path).read()) if os.path.exists(path) else default


def run(out, root):
    state_path = os.path.join(out, "cover.json")
    state = json.load(open(state_path)) if os.path.exists(state_path) else {"screened": {}, "full": {}, "next": 1}
    running = {}

    def log(text):
        print(time.strftime("%H:%M:%S"), text, flush=True)

    def save():
        json.dump(state, open(state_path, "w"), indent=0)

    def start(seed, kind):
        folder = os.path.join(out, f"{kind}{seed}")
        subprocess.run(["rm", "-rf", folder], check=True)
        command = ["signoff", "run", "signoff/dnr.toml", "--only", "drc", "-j", "4", "--out", folder]
        if seed != "default":
            command += ["--seed", seed]
        process = subprocess.Popen(command, cwd=root, stdout=open(folder + ".log", "w"), stderr=subprocess.STDOUT,
                                   start_new_session=True)
        running[(kind, seed)] = (process, folder, time.time())
        log(f"start {kind} {seed}")

    def covered():
        return {tuple(window) for entry in state["full"].values() for window in entry["windows"]}

    while not os.path.exists(os.path.join(out, "stop")):
        for (kind, seed), (process, folder, started) in list(running.items()):
            code = process.poll()
            if kind == "screen":
                written = len(glob.glob(os.path.join(folder, "drc", "*.lyrdb"))) > 0
                if code is None and not written:
                    continue
                if code is None:
                    os.killpg(process.pid, signal.SIGTERM)
                    process.wait()
                windows = windows_in(folder)
                state["screened"][seed] = windows
                log(f"screened {seed}: {len(windows)} windows, {len(set(map(tuple, windows)) - covered())} not covered yet")
                subprocess.run(["rm", "-rf", folder], check=True)
            elif code is not None:
                entry = state["full"][seed]
                lines = open(folder + ".log").read().strip().splitlines()
                entry.update(code=code, verdict=lines[-1] if lines else "", seconds=round(time.time() - started))
                if code == 0:
                    entry["windows"] = windows_in(folder)
                log(f"full {seed} ended with {code}: {entry['verdict']}")
            else:
                continue
            del running[(kind, seed)]
            save()

        union = covered()
        if sum(kind == "full" for kind, _ in running) < setting(out, "full_max", 2):
            gains = {seed: len(set(map(tuple, windows)) - union)
                     for seed, windows in state["screened"].items() if seed not in state["full"]}
            best = max(gains, key=gains.get, default=None)
            if best is not None and gains[best] > 0:
                state["full"][best] = {"windows": state["screened"][best]}
                save()
                log(f"full {best} adds {gains[best]} windows to {len(union)}")
                start(best, "full")
        drawn = union | {tuple(window) for seed, windows in state["screened"].items() if seed not in state["full"]
                     for window in windows}
        if sum(kind == "screen" for kind, _ in running) < setting(out, "screen_max", 2) and len(drawn) < WINDOW_COUNT:
            seed = str(state["next"])
            state["next"] += 1
            save()
            start(seed, "screen")
        if not running:
            break
        time.sleep(15)
    log("stopped")


def report(out):
    state = json.load(open(os.path.join(out, "cover.json")))
    union = set()
    print(f"{'seed':>8} {'windows':>8} {'new':>5} {'union':>6} {'markers':>8} {'minutes':>8}  verdict")
    for seed, entry in state["full"].items():
        markers = "-"
        windows = set()
        path = os.path.join(out, f"full{seed}", "report.json")
        if os.path.exists(path):
            check = json.load(open(path))["checks"]["drc"]
            markers = check["figures"]["drc_violations"]["value"]
            windows = set(windows_in(os.path.join(out, f"full{seed}")))
            entry["seconds"] = check["seconds"]
            entry["verdict"] = f"drc {check['status']}"
        new = len(windows - union)
        union |= windows
        minutes = f"{entry['seconds'] / 60:.0f}" if "seconds" in entry else "-"
        print(f"{seed:>8} {len(windows):>8} {new:>5} {len(union):>6} {markers!s:>8} {minutes:>8}  {entry.get('verdict', 'running')}")
    drawn = union | {tuple(window) for seed, windows in state["screened"].items() if seed not in state["full"]
                     for window in windows}
    print(f"union {len(union)} of {WINDOW_COUNT} windows; {len(state['screened'])} seeds screened, which drew {len(drawn)}")
    for row in range(ROWS - 1, -1, -1):
        missing = [column for column in range(COLS) if (column, row) not in union]
        print(f"row {row:2d}: {COLS - len(missing):2d} of {COLS} covered" + (f"; not: {' '.join(map(str, missing))}" if missing else ""))


if __name__ == "__main__":
    if len(sys.argv) >= 3 and sys.argv[1] == "run":
        run(os.path.abspath(sys.argv[2]), os.path.abspath(sys.argv[3] if len(sys.argv) > 3 else "."))
    elif len(sys.argv) == 3 and sys.argv[1] == "report":
        report(sys.argv[2])
    else:
        sys.exit(__doc__ or "usage: drc_cover.py run OUT [ROOT] | report OUT")
