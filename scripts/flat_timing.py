#!/usr/bin/env python3
"""Flat timing of opu_top and its tiles in every mode and corner, against the hierarchical figures."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP_RESULTS = "build/opu_top/results/asap7/opu_top/eco"
TILE_RESULTS = "build/opu_tile/results/asap7/opu_tile/eco"
MODES = ("func", "shift")
CORNERS = {"slow": "WC_NLDM_LIB_FILES", "fast": "BC_NLDM_LIB_FILES"}
CORNER_NAMES = {"slow": ("slow", "SS", "ss", "WC"), "fast": ("fast", "FF", "ff", "BC")}
LEVELS = {"top": "opu_top", "tile": "opu_tile"}


def kit_libraries(vars_file, corner):
    """The cell Liberty files of one corner, in the Vt flavours that the flow uses."""
    if not os.path.isfile(vars_file):
        sys.exit("flat_timing: %s does not exist (run the top flow first)" % vars_file)
    variable = CORNERS[corner]
    script = 'set -a; . "$1"; printf "%%s" "$%s"' % variable
    text = subprocess.run(["bash", "-c", script, "vars", vars_file], check=True,
                          capture_output=True, text=True).stdout
    files = text.split()
    if not files:
        sys.exit("flat_timing: %s sets no %s" % (vars_file, variable))
    return files


def sta_command(threads):
    # OpenROAD's own link_design would need a LEF for every master, so only the
    # stand-alone OpenSTA serves here.
    if not shutil.which("sta"):
        sys.exit("flat_timing: OpenSTA (sta) is not installed")
    return ["sta", "-no_init", "-threads", str(threads), "-exit"]


def run_session(args, mode, corner, libraries, threads, bad_case=None):
    name = "%s_%s" % (mode, corner)
    out = os.path.join(args.out, "bad" if bad_case else name)
    os.makedirs(out, exist_ok=True)
    result = os.path.join(out, "result.txt")
    if os.path.exists(result):
        os.remove(result)

    env = dict(os.environ)
    env.pop("OPU_SCAN_FREE", None)
    env.update({
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_OUT": out,
        "FLAT_TILES": str(args.tiles),
        "FLAT_LIBS": " ".join(libraries),
        "FLAT_TOP_V": args.top_v,
        "FLAT_TOP_SPEF": args.top_spef,
        "FLAT_TILE_V": args.tile_v,
        "FLAT_TILE_SPEF": args.tile_spef,
        "FLAT_SDC": os.path.join(ROOT, "flow/opu_top/%s.sdc" % mode),
    })
    if bad_case:
        env["FLAT_BAD_CASE"] = bad_case

    command = sta_command(threads) + [os.path.join(ROOT, "scripts/flat_timing.tcl")]
    start = time.time()
    with open(os.path.join(out, "sta.log"), "w") as log:
        code = subprocess.run(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start

    figures = {"paths": [], "seconds": seconds, "code": code, "log": os.path.join(out, "sta.log")}
    if os.path.exists(result):
        with open(result) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0].endswith("_path"):
                    figures["paths"].append(words)
                else:
                    figures[words[0]] = words[1:]
    figures["ok"] = code == 0 and figures.get("status") == ["ok"]
    return name, figures


def number(value):
    if isinstance(value, dict):
        value = value.get("value")
    return value if isinstance(value, (int, float)) else None


def hierarchical_from_reports(signoff_dir):
    """{(level, check, mode, corner): ps} from full sign-off runs of both levels."""
    found = {}
    sources = []
    pattern = re.compile(r"^(setup|hold)_slack_(func|shift)_(\w+)_ns$")
    for level, design in LEVELS.items():
        path = os.path.join(signoff_dir, design, "report.json")
        if not os.path.exists(path):
            continue
        with open(path) as handle:
            report = json.load(handle)
        if report.get("early"):
            continue
        figures = dict(report.get("figures", {}))
        for check in report.get("checks", {}).values():
            figures.update(check.get("figures", {}))
        count = 0
        for key, value in figures.items():
            match = pattern.match(key)
            value = number(value)
            if not match or value is None:
                continue
            check, mode, corner_name = match.groups()
            for corner, names in CORNER_NAMES.items():
                if corner_name in names:
                    found[(level, check, mode, corner)] = 1000.0 * value
                    count += 1
        sources.append("%s (%s, %d slack figures)" % (path, report.get("verdict"), count))
    return found, sources


def hierarchical_from_file(path):
    """Lines of 'LEVEL CHECK MODE CORNER PS', for example 'tile setup func slow 14.5'."""
    found = {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split()
            if (len(words) != 5 or words[0] not in LEVELS or words[1] not in ("setup", "hold")
                    or words[2] not in MODES or words[3] not in CORNERS):
                sys.exit("flat_timing: %s:%d: expected 'LEVEL CHECK MODE CORNER PS', got '%s'"
                         % (path, line_number, line))
            found[tuple(words[:4])] = float(words[4])
    return found


def final_inputs(args):
    expected = [os.path.join(ROOT, TOP_RESULTS, "6_final.v"), os.path.join(ROOT, TOP_RESULTS, "6_final.spef"),
                os.path.join(ROOT, TILE_RESULTS, "6_final.v"), os.path.join(ROOT, TILE_RESULTS, "6_final.spef")]
    given = [args.top_v, args.top_spef, args.tile_v, args.tile_spef]
    return [os.path.realpath(path) for path in given] == [os.path.realpath(path) for path in expected]


def write_summary(args, sessions, hierarchical, sources):
    lines = ["Flat timing of opu_top with its %d opu_tile copies (ps)" % args.tiles, ""]
    if not final_inputs(args):
        lines += ["These inputs are not both levels' routed netlists and extracted SPEF,",
                  "so the figures below come from a development run only.", ""]
    lines += ["top netlist  %s" % args.top_v, "top SPEF     %s" % args.top_spef,
              "tile netlist %s" % args.tile_v, "tile SPEF    %s" % args.tile_spef, ""]

    header = "%-6s %-5s %10s %12s %10s %9s %10s %9s %14s %8s  %s" % (
        "mode", "corner", "setup WNS", "setup TNS", "setup fail", "hold WNS", "hold TNS", "hold fail",
        "unconstrained", "seconds", "result")
    lines += [header, "-" * len(header)]
    failures = []
    for mode in MODES:
        for corner in CORNERS:
            name = "%s_%s" % (mode, corner)
            figures = sessions.get(name)
            if figures is None:
                continue
            if not figures["ok"]:
                failures.append("%s: the session failed, see %s" % (name, figures["log"]))
                lines.append("%-6s %-6s %s" % (mode, corner, "FAIL (session failed, see %s)" % figures["log"]))
                continue
            setup = float(figures["setup_wns_ps"][0])
            hold = float(figures["hold_wns_ps"][0])
            verdict = "pass"
            if setup < 0 or hold < 0:
                verdict = "FAIL"
                failures.append("%s: negative slack (setup %.1f, hold %.1f)" % (name, setup, hold))
            lines.append("%-6s %-6s %10.1f %12.1f %10d %9.1f %10.1f %9d %14s %8.0f  %s" % (
                mode, corner, setup, float(figures["setup_tns_ps"][0]), int(figures["setup_failing_endpoints"][0]),
                hold, float(figures["hold_tns_ps"][0]), int(figures["hold_failing_endpoints"][0]),
                figures["unconstrained_endpoints"][0], figures["seconds"], verdict))

    lines += ["", "Worst slack by level, flat against hierarchical (flat minus hierarchical)"]
    if sources:
        lines.append("hierarchical figures from %s" % ", ".join(sources))
    else:
        lines.append("no hierarchical figures: no full sign-off report of either level, and no --hierarchical file")
    header = "%-6s %-6s %-5s %-5s %9s %13s %11s" % ("mode", "corner", "level", "check", "flat", "hierarchical", "difference")
    lines += [header, "-" * len(header)]
    for mode in MODES:
        for corner in CORNERS:
            figures = sessions.get("%s_%s" % (mode, corner))
            if figures is None or not figures["ok"]:
                continue
            for level in LEVELS:
                for check in ("setup", "hold"):
                    flat = float(figures["%s_wns_%s_ps" % (check, level)][0])
                    reference = hierarchical.get((level, check, mode, corner))
                    if reference is None:
                        shown = ("%13s %11s" % ("not given", "-"))
                    else:
                        shown = "%13.1f %11.1f" % (reference, flat - reference)
                    lines.append("%-6s %-6s %-5s %-5s %9.1f %s" % (mode, corner, level, check, flat, shown))

    lines += ["", "Mean clock arrival at rising-edge registers (ps, registers)"]
    for mode in MODES:
        for corner in CORNERS:
            figures = sessions.get("%s_%s" % (mode, corner))
            if figures is None or not figures["ok"]:
                continue
            for clock in ("clk", "aclk"):
                parts = []
                for level in ("all", "top", "tile"):
                    value = figures.get("%s_arrival_%s_ps" % (clock, level))
                    if value:
                        parts.append("%s %s (%s)" % (level, value[0], value[1]))
                lines.append("%-6s %-6s %-5s %s" % (mode, corner, clock, ", ".join(parts) or "no register"))

    lines += ["", "Worst paths (slack, start point, end point)"]
    for mode in MODES:
        for corner in CORNERS:
            figures = sessions.get("%s_%s" % (mode, corner))
            if figures is None or not figures["ok"]:
                continue
            for words in figures["paths"]:
                lines.append("%-6s %-6s %-5s %8s  %s -> %s" % (mode, corner, words[0].split("_")[0],
                                                            words[1], words[2], words[3]))

    notes = []
    for mode in MODES:
        for corner in CORNERS:
            figures = sessions.get("%s_%s" % (mode, corner))
            if figures is None or not figures["ok"] or figures["unconstrained_endpoints"][0] == "0":
                continue
            notes.append("%s %s: %s endpoints are unconstrained (%s)." % (
                mode, corner, figures["unconstrained_endpoints"][0],
                os.path.join(args.out, "%s_%s" % (mode, corner), "unconstrained.txt")))
            if mode == "shift":
                notes.append("  With scan_en held at 1, OpenSTA passes no clock through the ICG cells,")
                notes.append("  so the registers behind them are untimed here and judged by sign-off alone.")
    if notes:
        lines += ["", "Notes"] + notes

    lines += [""]
    lines += ["FAIL %s" % failure for failure in failures] or ["PASS: setup and hold met in every mode and corner"]
    return "\n".join(lines) + "\n", failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-v", default=os.path.join(ROOT, TOP_RESULTS, "6_final.v"))
    parser.add_argument("--top-spef", default=os.path.join(ROOT, TOP_RESULTS, "6_final.spef"))
    parser.add_argument("--tile-v", default=os.path.join(ROOT, TILE_RESULTS, "6_final.v"))
    parser.add_argument("--tile-spef", default=os.path.join(ROOT, TILE_RESULTS, "6_final.spef"))
    parser.add_argument("--tiles", type=int, default=8, help="opu_tile copies in the top")
    parser.add_argument("--vars", default=os.path.join(ROOT, "build/opu_top/objects/asap7/opu_top/base/vars.sh"),
                        help="the top flow's settings, for the kit's Liberty lists")
    parser.add_argument("--signoff-dir", default=os.path.join(ROOT, "build/signoff"),
                        help="hierarchical figures from NAME/report.json of full sign-off runs")
    parser.add_argument("--hierarchical", help="file of hierarchical figures, 'LEVEL CHECK MODE CORNER PS' a line")
    parser.add_argument("--sessions", nargs="+", default=["%s_%s" % (m, c) for m in MODES for c in CORNERS])
    parser.add_argument("--jobs", type=int, default=2, choices=(1, 2))
    parser.add_argument("--bad-case", action="store_true",
                        help="read the last tile copy's SPEF under the first copy's path, which must fail")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/flat_timing"))
    args = parser.parse_args()
    for key in ("top_v", "top_spef", "tile_v", "tile_spef", "out"):
        setattr(args, key, os.path.abspath(getattr(args, key)))

    sta_command(1)

    # SRAM views
    # Both corners take the typical SRAM Liberty, as the flow and sign-off do.
    lib_dir = os.path.join(args.out, "lib")
    subprocess.run([sys.executable, os.path.join(ROOT, "scripts/sram_liberty.py"), lib_dir],
                   check=True, stdout=subprocess.DEVNULL)
    macros = [os.path.join(lib_dir, "fakeram7_256x256.lib"), os.path.join(lib_dir, "fakeregfile_64x64.lib")]

    if args.bad_case:
        name, figures = run_session(args, "func", "slow", kit_libraries(args.vars, "slow") + macros, 2,
                                    bad_case="wrong_path")
        with open(figures["log"]) as handle:
            for line in handle:
                if line.startswith("flat_timing:"):
                    print(line.rstrip())
        print("flat_timing: bad case %s after %.0f s" % ("failed" if not figures["ok"] else "passed",
                                                         figures["seconds"]))
        return 1 if not figures["ok"] else 0

    for session in args.sessions:
        mode, _, corner = session.partition("_")
        if mode not in MODES or corner not in CORNERS:
            sys.exit("flat_timing: unknown session %s" % session)

    # sessions
    # One corner a session, because with several loaded OpenSTA mixes the
    # corners' clock latencies.
    threads = 2 // args.jobs
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = []
        for session in args.sessions:
            mode, _, corner = session.partition("_")
            libraries = kit_libraries(args.vars, corner) + macros
            futures.append(pool.submit(run_session, args, mode, corner, libraries, threads))
        for future in concurrent.futures.as_completed(futures):
            name, figures = future.result()
            sessions[name] = figures
            print("flat_timing: %s %s in %.0f s" % (name, "done" if figures["ok"] else "FAILED", figures["seconds"]))

    if args.hierarchical:
        hierarchical, sources = hierarchical_from_file(args.hierarchical), [args.hierarchical]
    else:
        hierarchical, sources = hierarchical_from_reports(args.signoff_dir)
    text, failures = write_summary(args, sessions, hierarchical, sources)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
