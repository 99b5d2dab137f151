# Hand-off manifest
# usage: handoff_manifest.py write FOLDER PROVENANCE REVISION RUN COMMIT
#        handoff_manifest.py check FOLDER

import datetime
import hashlib
import json
import os
import re
import sys

import handoff_views

MANIFEST = "manifest.json"

# files of every hand-off folder
REQUIRED = ["nse_top.gds", "nse_top.lef", "nse_top.v", "nse_partition.v", "nse_top.func.sdc", "nse_top.shift.sdc"]
CORNERS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}
for corner in CORNERS:
    REQUIRED += [f"nse_top_{corner}.lib", f"nse_top_{corner}.spef", f"nse_partition_{corner}.spef"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Each line of the provenance file: kind (file or input), path, run, commit, and how it was made.
def write(folder, provenance, revision, run, commit):
    files = []
    inputs = []
    for line in open(provenance):
        kind, path, entry_run, entry_commit, made = line.rstrip("\n").split("\t")
        if kind == "input":
            inputs.append({"path": path, "sha256": sha256(path), "run": entry_run, "commit": entry_commit})
        else:
            full = os.path.join(folder, path)
            files.append({"name": path, "sha256": sha256(full), "bytes": os.path.getsize(full),
                          "run": entry_run, "commit": entry_commit, "made": made})
    manifest = {
        "design": "nse_top",
        "revision": revision,
        "run": run,
        "commit": commit,
        "written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
        "inputs": inputs,
        "files": sorted(files, key=lambda entry: entry["name"]),
    }
    with open(os.path.join(folder, MANIFEST), "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")
    print(f"handoff manifest: wrote {os.path.join(folder, MANIFEST)}, {len(files)} files, {len(inputs)} inputs")


# largest clock-to-output delay of a Liberty view, from its rising_edge tables
def clock_to_output(path):
    text = open(path).read()
    largest = None
    for group in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", text, re.S):
        body = group.group(1)
        if not re.search(r"timing_type\s*:\s*rising_edge", body):
            continue
        for table in re.finditer(r"cell_(?:rise|fall)\([^)]*\)\s*\{.*?values\(([^)]*)\)", body, re.S):
            for value in table.group(1).replace('"', "").replace("\\", "").split(","):
                if value.strip():
                    largest = max(float(value), largest if largest is not None else float(value))
    return largest


def check(folder):
    misses = []
    passes = 0
    path = os.path.join(folder, MANIFEST)
    if not os.path.exists(path):
        print(f"handoff check: FAIL no {path}")
        return False
    manifest = json.load(open(path))
    listed = {entry["name"]: entry for entry in manifest["files"]}

    # checksums, sizes and provenance of every listed file
    for name, entry in sorted(listed.items()):
        full = os.path.join(folder, name)
        if not os.path.exists(full):
            misses.append(f"{name} is listed and missing")
        elif sha256(full) != entry["sha256"]:
            misses.append(f"{name} has sha256 {sha256(full)[:16]}, the manifest {entry['sha256'][:16]}")
        elif not entry.get("run") or not entry.get("commit"):
            misses.append(f"{name} names no run or commit")
        else:
            passes += 1

    # every file of the folder listed, every required file present
    for name in sorted(os.listdir(folder)):
        if name != MANIFEST and name not in listed:
            misses.append(f"{name} is in the folder and not in the manifest")
    for name in REQUIRED:
        if name not in listed:
            misses.append(f"{name} is required and not in the manifest")

    # Each view must carry its own corner. A session with several corners loaded gives the fast view the slow
    # clock-to-output, so the delays must fall from SS to TT to FF.
    delays = {}
    for corner, (voltage, temperature) in CORNERS.items():
        view = os.path.join(folder, f"nse_top_{corner}.lib")
        if not os.path.exists(view):
            continue
        text = open(view).read()
        found_voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        found_temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
        if not found_voltage or abs(float(found_voltage.group(1)) - voltage) > 1e-6 or \
                not found_temperature or abs(float(found_temperature.group(1)) - temperature) > 1e-6:
            misses.append(f"nse_top_{corner}.lib is not at {voltage} V and {temperature:.0f} C")
        delays[corner] = clock_to_output(view)
    if len(delays) == 3:
        if None in delays.values():
            misses.append("a view has no clock-to-output arc")
        elif not delays["SS"] > delays["TT"] > delays["FF"]:
            misses.append("clock-to-output does not fall from SS to FF: "
                          + ", ".join(f"{corner} {delay:.1f} ps" for corner, delay in delays.items()))
        else:
            print("handoff check: clock-to-output at most "
                  + ", ".join(f"{delay:.1f} ps at {corner}" for corner, delay in delays.items()))

    # arcs of every view against its clocks, and the crossing exceptions of each mode
    misses += handoff_views.check_folder(folder)

    for miss in misses:
        print(f"handoff check: FAIL {miss}")
    print(f"handoff check: {manifest['revision']}: {passes} of {len(listed)} files match the manifest, "
          f"{len(misses)} misses")
    return not misses


def main():
    if sys.argv[1] == "write":
        write(*sys.argv[2:7])
    elif not check(sys.argv[2]):
        sys.exit(1)


if __name__ == "__main__":
    main()
