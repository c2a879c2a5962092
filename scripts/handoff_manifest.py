#!/usr/bin/env python3
# Hand-off manifest

import argparse
import csv
import hashlib
import re
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path

# Each hand-off file by its name: view, corner or mode groups, the stage that
# wrote it and the file in the build that it copies, per level. Each level's
# files come from its layout folder: the tile's of its grade, and the top's of
# release 1.1, of the ECO or of a speed grade.
KINDS = [
    (r"{level}\.gds", "GDS", {"rxdsp_tile": ("gds-tile (flow/gds.py)", "{tile}/rxdsp_tile.gds"),
                              "rxdsp_top": ("gds (flow/top_gds.py, tiles merged)", "{top_gds}")}),
    (r"{level}\.lef", "LEF", {"rxdsp_tile": ("views-tile (flow/views.tcl)", "{tile}/rxdsp_tile.lef"),
                              "rxdsp_top": ("views (flow/top_views.tcl)", "{top_views}/rxdsp_top.lef")}),
    (r"{level}_(?P<corner>slow|typical|fast)\.lib", "Liberty",
     {"rxdsp_tile": ("views-tile (flow/views.tcl)", "{tile}/rxdsp_tile_{corner}.lib"),
      "rxdsp_top": ("views (flow/top_views.tcl)", "{top_views}/rxdsp_top_{corner}.lib")}),
    (r"{level}_(?P<corner>slow|typical|fast)\.spef", "SPEF",
     {"rxdsp_tile": ("final (flow/final.tcl)", "{tile}/6_final_{corner}.spef"),
      "rxdsp_top": ("final ({final})", "{top}/6_final_{corner}.spef")}),
    (r"{level}_lvs\.v", "netlist for LVS, with supplies, fill and taps",
     {"rxdsp_tile": ("final (flow/final.tcl)", "{tile}/6_final_power.v"),
      "rxdsp_top": ("final ({final})", "{top}/6_final_power.v")}),
    (r"{level}_sim\.v", "netlist for simulation, without fill and taps",
     {"rxdsp_tile": ("handoff (flow/handoff_netlist.tcl)", None),
      "rxdsp_top": ("handoff (flow/handoff_netlist.tcl)", None)}),
    (r"{level}_(?P<mode>func|shift)_(?P<corner>slow|typical|fast)\.sdc", "SDC",
     {"rxdsp_tile": ("handoff (flow/handoff_sdc.tcl)", None),
      "rxdsp_top": ("handoff (flow/handoff_sdc.tcl)", None)}),
    (r"slices\.tcl", "slice script", {"rxdsp_tile": ("source (flow/slices.tcl)", None)}),
    (r"slices\.tsv", "slice site table", {"rxdsp_tile": ("floorplan-tile (flow/slices.tcl)", "{tile}/slices.tsv")}),
]


def describe(level, name, tile, top, top_gds=None, top_views=None):
    final = "flow/eco.tcl" if Path(top).parts[0] == "eco" else "flow/top_final.tcl"
    for pattern, view, stages in KINDS:
        match = re.fullmatch(pattern.format(level=level), name)
        if match and level in stages:
            groups = match.groupdict()
            stage, source = stages[level]
            stage = stage.format(final=final)
            if source is not None:
                source = source.format(tile=tile, top=top, top_gds=top_gds or f"{top}/rxdsp_top.gds",
                                       top_views=top_views or top, **groups)
            return view, groups.get("corner") or "", groups.get("mode") or "", stage, source
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off manifest")
    parser.add_argument("--root", required=True, type=Path, help="hand-off folder")
    parser.add_argument("--out", required=True, type=Path, help="manifest CSV")
    parser.add_argument("--build", required=True, type=Path, help="build folder that the copies come from")
    parser.add_argument("--tile-layout", default="tile", help="the tile's layout folder in the build")
    parser.add_argument("--top-layout", default="top", help="the top's layout folder in the build")
    parser.add_argument("--top-gds", help="the top's GDS in the build, when another folder merged it with its tiles")
    parser.add_argument("--top-views", help="the folder of the top's LEF and Liberty views, when another folder wrote them")
    parser.add_argument("--grade", help="the speed grade of a hand-off beside the 1.0 GHz one")
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    status = git("status", "--porcelain")
    tree = "dirty" if status.strip() else "clean"
    status_file = args.root / "tree_status.txt"
    status_file.write_text(status if status.strip() else "clean\n")
    print(f"handoff_manifest: commit {commit}, tree {tree}" + (f", grade {args.grade}" if args.grade else ""))

    rows = []
    unknown = []
    for level in ("rxdsp_tile", "rxdsp_top"):
        folder = args.root / level
        if not folder.is_dir():
            sys.exit(f"handoff_manifest: no folder {folder}")
        for path in sorted(folder.iterdir()):
            kind = describe(level, path.name, args.tile_layout, args.top_layout, args.top_gds, args.top_views)
            if kind is None:
                unknown.append(str(path))
                continue
            view, corner, mode, stage, source = kind
            origin = args.build / source if source else path
            if not origin.is_file():
                sys.exit(f"handoff_manifest: {path} copies {origin}, which is missing")
            if source and sha256(origin) != sha256(path):
                sys.exit(f"handoff_manifest: {path} differs from {origin}, which the flow wrote again")
            written = datetime.fromtimestamp(origin.stat().st_mtime, timezone.utc)
            stage_commit = git("log", "-1", "--format=%H", f"--before={written.isoformat()}").strip()
            print(f"handoff_manifest: {path}")
            rows.append([str(path.relative_to(args.root)), level, view, corner, mode, stage,
                         str(origin), written.strftime("%Y-%m-%d %H:%M:%S"), stage_commit,
                         sha256(path)])
    if unknown:
        sys.exit("handoff_manifest: files of no known kind: " + ", ".join(unknown))
    if not rows:
        sys.exit("handoff_manifest: no files")

    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["# make handoff at commit", commit, "tree", tree] + (["grade", args.grade] if args.grade else []))
        writer.writerow(["file", "level", "view", "corner", "mode", "stage", "written from", "written (UTC)",
                         "last commit before", "sha256"])
        writer.writerows(rows)
    print(f"handoff_manifest: {len(rows)} files in {args.out}, tree {tree}"
          + (f" (changes in {status_file})" if tree == "dirty" else ""))


if __name__ == "__main__":
    main()
