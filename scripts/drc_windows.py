import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys
import time

import klayout.db as kdb
import klayout.rdb as krdb

VIA_LAYERS = (21, 25)  # V1, V2


class CheckError(Exception):
    pass


def window_number(path):
    return int(re.match(r"window(\d+)\.", path.name).group(1))


def rule_name(category):
    return category.name().strip("'")


# FAILING RULES
def failing_rules(report_path):
    if report_path is None or not report_path.is_file():
        raise CheckError(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    check = report.get("checks", {}).get("drc")
    if check is None:
        raise CheckError(f"{report_path} has no drc check")
    rules = [item["name"].split("/", 1)[1] for item in check.get("items", [])
             if item["name"].startswith("rule/") and item.get("status") == "fail"]
    if check.get("status") == "fail" and not rules:
        raise CheckError(f"the drc check in {report_path} failed with no rule/NAME item")
    return rules


# TOOL RESULTS
def read_markers(lyrdb):
    database = krdb.ReportDatabase("")
    try:
        database.load(str(lyrdb))
    except Exception as error:
        raise CheckError(f"{lyrdb} cannot be read: {error}")
    markers = []
    for item in database.each_item():
        rule = rule_name(database.category_by_id(item.category_id()))
        box = kdb.DBox()
        for value in item.each_value():
            for shape in ("polygon", "edge_pair", "box", "edge", "path"):
                if getattr(value, "is_" + shape)():
                    box += getattr(value, shape)().bbox()
                    break
        if box.empty():
            raise CheckError(f"{lyrdb}: a {rule} marker has no geometry")
        markers.append((rule, box))
    return markers


# The tool records no window box. Its window keeps every via that touches the
# box, so the extent of the small vias is the box to within a via's width.
def window_box(gds):
    layout = kdb.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    box = kdb.Box()
    for number in VIA_LAYERS:
        index = layout.find_layer(number, 0)
        if index is not None:
            box += top.bbox(index)
    if box.empty():
        raise CheckError(f"{gds} has no via from which to take its box")
    return top.name, box.to_dtype(layout.dbu)


# CLIP
def write_clip(full, box, top_name, path):
    clip = kdb.Layout()
    clip.dbu = full.dbu

    # clip_into keeps only the layers that the target already holds
    for index in full.layer_indexes():
        clip.insert_layer_at(index, full.get_info(index))
    cell = full.clip_into(full.top_cell().cell_index(), clip, box.to_itype(full.dbu))
    clip.flatten(cell, -1, True)
    clip.cell(cell).name = top_name
    for other in [c.cell_index() for c in clip.each_cell() if c.cell_index() != cell]:
        clip.delete_cell(other)

    vias = clip.find_layer(VIA_LAYERS[0], 0)
    if vias is None or clip.cell(cell).shapes(vias).is_empty():
        raise CheckError(f"the clip {path} holds no via")
    clip.write(str(path))


# RE-CHECK
def run_deck(klayout, deck, top_name, clip_path, lyrdb, timeout):
    log = lyrdb.with_suffix(".log")
    command = [klayout, "-b", "-r", str(deck),
               "-rd", f"input={clip_path}", "-rd", f"report={lyrdb}",
               "-rd", f"top_cell={top_name}", "-rd", f"topcell={top_name}",
               "-rd", "thr=1", "-rd", "threads=1",
               "-rd", f"in_gds={clip_path}", "-rd", f"report_file={lyrdb}"]
    log.with_suffix(".log.cmd").write_text(" ".join(command) + "\n")
    start = time.time()
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    cwd=lyrdb.parent, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s", time.time() - start
    if status != 0:
        return f"klayout exited with {status}", time.time() - start
    if "DECK FINISHED" not in log.read_text():
        return "the deck did not finish", time.time() - start
    return None, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True, type=pathlib.Path)
    parser.add_argument("--report", type=pathlib.Path)
    parser.add_argument("--rules", help="comma-separated rule names, instead of the report")
    parser.add_argument("--gds", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=1200)
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--margin", type=float, default=0.1)
    parser.add_argument("--partial", action="store_true",
                        help="accept windows without a tool result")
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    summary = args.out / "summary.txt"
    summary.unlink(missing_ok=True)
    errors = []
    started = time.time()

    # Inputs
    if args.rules:
        rules = sorted(set(r.strip() for r in args.rules.split(",") if r.strip()))
        source = "given by hand"
    else:
        rules = sorted(set(failing_rules(args.report)))
        source = f"failing in {args.report}"
    deck = args.drc / "deck.drc"
    for path in (deck, args.gds):
        if not path.is_file():
            raise CheckError(f"{path} is missing")
    windows = sorted((window_number(p) for p in args.drc.glob("window*.gds")))
    if not windows:
        raise CheckError(f"{args.drc} holds no window")
    unchecked = [w for w in windows if not (args.drc / f"window{w}.lyrdb").is_file()]
    if unchecked and not args.partial:
        errors.append(f"{len(unchecked)} of {len(windows)} windows have no lyrdb: "
                      + " ".join(map(str, unchecked)))

    # Tool counts per window
    tool = {}
    for w in windows:
        if w in unchecked:
            continue
        counts = {}
        for rule, _ in read_markers(args.drc / f"window{w}.lyrdb"):
            if rule in rules:
                counts[rule] = counts.get(rule, 0) + 1
        if counts:
            tool[w] = counts
    for rule in rules:
        if not any(rule in counts for counts in tool.values()):
            errors.append(f"{rule} has no marker in the tool's windows")

    # Clip and re-check marked windows
    full = kdb.Layout()
    full.read(str(args.gds))
    boxes, results, seconds = {}, {}, {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {}
        for w in sorted(tool):
            top_name, boxes[w] = window_box(args.drc / f"window{w}.gds")
            folder = args.out / f"window{w}"
            folder.mkdir(exist_ok=True)
            lyrdb = folder / "recheck.lyrdb"
            lyrdb.unlink(missing_ok=True)
            clip_path = folder / "clip.gds"
            write_clip(full, boxes[w].enlarged(args.halo, args.halo), top_name, clip_path)
            futures[pool.submit(run_deck, args.klayout, deck, top_name, clip_path,
                                lyrdb, args.timeout)] = w
        for future in concurrent.futures.as_completed(futures):
            w = futures[future]
            failure, seconds[w] = future.result()
            if failure:
                errors.append(f"window {w}: {failure}")
                continue
            inner = boxes[w].enlarged(-args.margin, -args.margin)
            lyrdb = args.out / f"window{w}" / "recheck.lyrdb"
            if not lyrdb.is_file():
                errors.append(f"window {w}: no {lyrdb}")
                continue
            counts = {}
            try:
                markers = read_markers(lyrdb)
            except CheckError as error:
                errors.append(f"window {w}: {error}")
                continue
            for rule, box in markers:
                if rule in rules and box.overlaps(inner):
                    counts[rule] = counts.get(rule, 0) + 1
            results[w] = counts
    del full

    # Summary
    lines = [f"drc windows of {args.gds}",
             f"tool results: {args.drc}",
             f"rules ({source}): {' '.join(rules) if rules else 'none'}",
             f"halo {args.halo} um, markers counted inside the window shrunk by {args.margin} um",
             ""]
    if unchecked:
        lines.append(f"windows without a tool result ({len(unchecked)} of {len(windows)}): "
                     + " ".join(map(str, unchecked)))
        lines.append("")
    lines.append(f"{'window':>6}  {'box (um)':<36} {'rule':<16} {'tool':>5} {'recheck':>7} {'seconds':>7}")
    totals = {rule: [0, 0] for rule in rules}
    for w in sorted(tool):
        box = boxes[w]
        box_text = f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}"
        for rule in sorted(tool[w]):
            found = results[w].get(rule, 0) if w in results else None
            totals[rule][0] += tool[w][rule]
            totals[rule][1] += found or 0
            lines.append(f"{w:>6}  {box_text:<36} {rule:<16} {tool[w][rule]:>5} "
                         f"{'-' if found is None else found:>7} {seconds.get(w, 0):>7.0f}")
        for rule in sorted(set(results.get(w, {})) - set(tool[w])):
            totals[rule][1] += results[w][rule]
            lines.append(f"{w:>6}  {box_text:<36} {rule:<16} {0:>5} {results[w][rule]:>7} "
                         f"{seconds.get(w, 0):>7.0f}")
    lines += ["", f"{'total':<16} {'tool':>5} {'recheck':>7}"]
    for rule in rules:
        lines.append(f"{rule:<16} {totals[rule][0]:>5} {totals[rule][1]:>7}")
    lines.append(f"{'all':<16} {sum(t[0] for t in totals.values()):>5} "
                 f"{sum(t[1] for t in totals.values()):>7}")
    lines.append("")
    missing = sorted(set(tool) - set(results))
    found = sum(t[1] for t in totals.values())
    lines += [f"error: {error}" for error in errors]
    lines.append(f"{len(tool)} windows re-checked in {time.time() - started:.0f} s at {args.jobs} jobs")
    if errors or missing or found:
        verdict = f"drc_windows: FAIL {found} markers in {len(tool)} windows, {len(errors)} errors"
    elif unchecked:
        verdict = (f"drc_windows: PARTIAL 0 markers in {len(tool)} windows, "
                   f"{len(unchecked)} of {len(windows)} windows have no tool result")
    else:
        verdict = f"drc_windows: PASS 0 markers in {len(tool)} windows"
    lines.append(verdict)
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict.startswith("drc_windows: PASS") or verdict.startswith("drc_windows: PARTIAL") else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        verdict = f"drc_windows: FAIL {error}"
        out = pathlib.Path(sys.argv[sys.argv.index("--out") + 1])
        (out / "summary.txt").write_text(verdict + "\n")
        print(verdict)
        sys.exit(1)
