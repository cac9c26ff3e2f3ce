#!/usr/bin/env python3
# ============================================================================
# sram_clock.py            SRAM clock table of the integration hand-off
# ============================================================================

# Reads the three corner reports of scripts/sram_clock.tcl and writes
# doc/sram_clock.rst. Any missing report, corner, SRAM or unparsed line stops
# it before the document is written.

import argparse
import os
import re
import sys
import textwrap

CORNERS = ("slow", "typ", "fast")
CORNER_TITLES = {
    "slow": ("Slow", "1.08 V, 125 C"),
    "typ": ("Typical", "1.20 V, 25 C"),
    "fast": ("Fast", "1.32 V, -40 C"),
}
SRAMS = [f"{kind}[{beam}]" for kind in ("hist_ram", "power_ram") for beam in range(4)] + ["result_ram"]
NUMBERS = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "all nine"]
LEAD_LOW = 0.15
LEAD_HIGH = 0.25

COLUMNS = ["instance", "master", "arrival_ns", "lead_ns", "in_setup", "in_hold", "out_setup", "out_hold"]
KEYS = ("sram_clock", "corner", "database", "spef", "c_unit_pf", "core_flops", "flop_mean_ns")
NUMBER = r"-?\d+\.\d+"
ROW = re.compile(r"^sram\s+(\S+)\s+(RM_IHPSG13_1P_\S+)" + rf"\s+({NUMBER})" * 6 + r"$")
INSTANCE = re.compile(r"^u_core\.(?:g_beam\[(\d)\]\.)?(hist_ram|power_ram|result_ram)\.\S+$")


class ReportError(Exception):
    pass


def sram_label(instance):
    match = INSTANCE.match(instance)
    if not match:
        return None
    beam, kind = match.groups()
    if (kind == "result_ram") != (beam is None):
        return None
    return kind if beam is None else f"{kind}[{beam}]"


def read_report(path, corner):
    if not os.path.isfile(path):
        raise ReportError(f"no report for the {corner} corner: {path}")
    report = {"views": [], "rows": {}}
    columns_seen = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            if not line.strip():
                continue
            fields = line.split()
            if fields[0] == "columns":
                if fields[1:] != COLUMNS:
                    raise ReportError(f"{where}: cannot parse the column line: {line}")
                columns_seen = True
            elif fields[0] == "view" and len(fields) == 2:
                report["views"].append(os.path.basename(fields[1]))
            elif fields[0] in KEYS and len(fields) == 2:
                if fields[0] in report:
                    raise ReportError(f"{where}: {fields[0]} given twice")
                report[fields[0]] = fields[1]
            elif fields[0] == "sram":
                match = ROW.match(line)
                if not match or not columns_seen:
                    raise ReportError(f"{where}: cannot parse the SRAM line: {line}")
                instance, master, *values = match.groups()
                label = sram_label(instance)
                if label is None:
                    raise ReportError(f"{where}: {instance} is none of the nine SRAMs")
                if label in report["rows"]:
                    raise ReportError(f"{where}: {label} listed twice")
                report["rows"][label] = dict(zip(COLUMNS, [instance, master] + [float(value) for value in values]))
            else:
                raise ReportError(f"{where}: cannot parse: {line}")

    missing = [key for key in KEYS if key not in report]
    if missing:
        raise ReportError(f"{path}: no {', '.join(missing)} line")
    if report["sram_clock"] != "func":
        raise ReportError(f"{path}: mode {report['sram_clock']}, func expected")
    if report["corner"] != corner:
        raise ReportError(f"{path}: corner {report['corner']}, {corner} expected")
    try:
        report["core_flops"] = int(report["core_flops"])
        report["flop_mean_ns"] = float(report["flop_mean_ns"])
    except ValueError as error:
        raise ReportError(f"{path}: {error}")
    absent = [label for label in SRAMS if label not in report["rows"]]
    if absent:
        raise ReportError(f"{path}: missing SRAM instance {', '.join(absent)}")

    report["sram_views"] = {}
    for row in report["rows"].values():
        views = [view for view in report["views"] if view.startswith(row["master"] + "_")]
        if len(views) != 1:
            raise ReportError(f"{path}: {len(views)} Liberty views of {row['master']}, one expected")
        if not views[0].startswith(f"{row['master']}_{corner}_"):
            raise ReportError(f"{path}: {views[0]} is not a view of the {corner} corner")
        report["sram_views"][row["master"]] = views[0]
    for kind in ("sg13g2_stdcell_", "sg13g2_io_"):
        views = [view for view in report["views"] if view.startswith(kind)]
        if len(views) != 1 or not views[0].startswith(f"{kind}{corner}_"):
            raise ReportError(f"{path}: no single {kind}{corner}_* view")
    return report


def run_commit(run, runs_file):
    with open(runs_file) as text:
        for line in text:
            fields = line.split()
            if len(fields) > 1 and fields[0] == run:
                return fields[1]
    raise ReportError(f"run {run} is not in {runs_file}; give its commit with --commit")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def view_name(file_name):
    return file_name[:-len(".lib")] if file_name.endswith(".lib") else file_name


def write_document(reports, run, commit, out):
    slow = reports["slow"]
    instances = {label: slow["rows"][label]["instance"] for label in SRAMS}
    for corner in CORNERS:
        for label in SRAMS:
            if reports[corner]["rows"][label]["instance"] != instances[label]:
                raise ReportError(f"{label} is {reports[corner]['rows'][label]['instance']} at the {corner} corner, "
                                  f"{instances[label]} at the slow corner")

    lines = [
        "..",
        "   ===========================================================================",
        "   sram_clock.rst            SRAM clock arrival and slack for integration",
        "   ===========================================================================",
        "",
        "..",
        "   Generated by scripts/sram_clock.py from the corner reports of",
        f"   scripts/sram_clock.tcl on run {run} (flow of commit {commit}). Make it",
        "   again with the sram_clock target of flow/backend.mk.",
        "",
        "===========================",
        "Loksa-ADCP SRAM clock table",
        "===========================",
        "",
    ]
    lines += textwrap.wrap(
        "The core of Loksa-ADCP contains nine single-port SRAMs of the IHP SG13G2 kit. Each is clocked by "
        "core_clk through its own tap buffer on the core clock tree, which is sized so that the SRAM clock pin "
        "(A_CLK) arrives ahead of the mean core flop. The lead goal is 0.15 to 0.25 ns (0.20 ns plus or minus "
        f"0.05). The arrivals, leads and worst slacks below are those of the layout of run {run}.", 80)
    lines += [
        "",
        "1. Instances",
        "============",
        "",
        "The nine SRAM instances of the final database are listed below.",
        "",
    ]
    rows = [[label, f"``{instances[label]}``", slow["rows"][label]["master"]] for label in SRAMS]
    lines += table(["SRAM", "Instance", "Macro"], rows)

    lines += [
        "",
        "2. Timing basis",
        "===============",
        "",
        "Every figure is from static timing in the func mode (constraints/func.sdc)",
        "with propagated clocks, the 5% derate and the clock uncertainty of those",
        "constraints. Arrivals are late arrivals of the rising edge. Each corner is",
        "timed in a session of its own, with its own Liberty views and the run's",
        "OpenRCX extraction, whose capacitance is scaled to the corner. The mean flop",
        "arrival is taken over every core flop on the rising edge of core_clk, without",
        "the SRAMs. The views and parasitics of each corner are listed below.",
        "",
    ]
    rows = []
    for corner in CORNERS:
        report = reports[corner]
        cells = [view for view in report["views"] if view.startswith("sg13g2_stdcell_")][0]
        sram_corners = sorted({view_name(view)[len(master) + 1:] for master, view in report["sram_views"].items()})
        rows.append([corner, view_name(cells), ", ".join(sram_corners), os.path.basename(report["spef"]),
                     report["c_unit_pf"], f"{report['core_flops']:,}", f"{report['flop_mean_ns']:.3f}"])
    lines += table(["Corner", "Standard cells", "SRAM views", "SPEF", "Wire C scale", "Core flops",
                    "Mean flop (ns)"], rows)
    lines += [
        "",
        "The kit has a view of each SRAM at every corner, so every corner used its own.",
        "The fast SRAM views are characterized at -55 C, the standard cells at -40 C.",
        "The SRAM views are abstract timing models, so the slacks at the SRAM pins,",
        "which rest on their setup, hold and clock-to-output tables, are estimates and",
        "are marked (est.). The arrival and lead depend on the views only through the",
        "A_CLK pin capacitance.",
        "",
        "3. Clock arrival and lead",
        "=========================",
        "",
        "The lead is the mean core flop arrival less the A_CLK arrival, so a positive",
        "lead is an early SRAM clock. The A_CLK arrival and the lead at each corner are",
        "given below. A lead outside the goal of 0.15 to 0.25 ns is marked with an",
        "asterisk, and the last column names the corners at which it falls outside.",
        "The tap buffers are sized for the goal at the slow corner, and the leads at",
        "the typical and fast corners are held against the same goal for information.",
        "",
    ]
    rows = []
    outside_count = 0
    for label in SRAMS:
        arrivals = [f"{reports[corner]['rows'][label]['arrival_ns']:.3f}" for corner in CORNERS]
        leads = []
        outside = []
        for corner in CORNERS:
            lead = reports[corner]["rows"][label]["lead_ns"]
            if lead < LEAD_LOW - 5e-4 or lead > LEAD_HIGH + 5e-4:
                outside.append(corner)
                leads.append(f"{lead:.3f}*")
            else:
                leads.append(f"{lead:.3f}")
        outside_count += bool(outside)
        rows.append([label] + arrivals + leads + [", ".join(outside) if outside else "--"])
    lines += table(["SRAM", "Slow (ns)", "Typ (ns)", "Fast (ns)", "Lead slow", "Lead typ", "Lead fast",
                    "Outside goal"], rows)
    slow_outside = [label for label in SRAMS
                    if not LEAD_LOW - 5e-4 <= slow["rows"][label]["lead_ns"] <= LEAD_HIGH + 5e-4]
    summary = (f"On run {run}, {NUMBERS[len(slow_outside)]} of the nine SRAMs "
               + ("is" if len(slow_outside) == 1 else "are") + " outside the goal at the slow corner"
               + (f" ({', '.join(slow_outside)})" if slow_outside else "")
               + f", and {NUMBERS[outside_count]} at one corner or more.")
    lines += [""] + textwrap.wrap(summary, 80) + [
        "",
        "4. Slack at the SRAM pins",
        "=========================",
        "",
        "The input columns give the worst slack of the paths that end at an SRAM input",
        "(address, data, bit mask and control). The output columns give the worst",
        "slack of the paths that start at the SRAM, its read data to the capture",
        "registers. All slacks are in ns.",
    ]
    for section, corner in enumerate(CORNERS, 1):
        name, conditions = CORNER_TITLES[corner]
        title = f"4.{section} {name} corner"
        lines += ["", title, "-" * len(title), ""]
        lines += textwrap.wrap(f"The worst slacks at the {name.lower()} corner ({conditions}) of run {run} "
                               "are listed below.", 80) + [""]
        rows = []
        negative = []
        for label in SRAMS:
            row = reports[corner]["rows"][label]
            values = [row[key] for key in ("in_setup", "in_hold", "out_setup", "out_hold")]
            rows.append([label] + [f"{value:.3f}" for value in values])
            for key, value in zip(("input setup", "input hold", "output setup", "output hold"), values):
                if value < 0.0:
                    negative.append((label, key, value))
        lines += table(["SRAM", "Input setup (est.)", "Input hold (est.)", "Output setup (est.)",
                        "Output hold (est.)"], rows)
        lines.append("")
        if negative:
            worst = min(negative, key=lambda item: item[2])
            names = ", ".join(f"{label} {key}" for label, key, _ in negative)
            lines += textwrap.wrap(f"The slack is negative for {names}. The worst is {worst[2]:.3f} ns "
                                   f"({worst[0]} {worst[1]}).", 80)
        else:
            lines.append("No slack is negative at this corner.")

    with open(out, "w") as text:
        text.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the SRAM clock table from the corner reports.")
    parser.add_argument("--reports", default="build/flow/reports", help="folder of sram_clock_CORNER.txt")
    parser.add_argument("--run", required=True, help="name of the run, as in runs/runs.rst")
    parser.add_argument("--commit", help="commit of the run's flow, looked up in runs/runs.rst if not given")
    parser.add_argument("--runs", default="runs/runs.rst")
    parser.add_argument("--out", default="doc/sram_clock.rst")
    args = parser.parse_args()

    try:
        reports = {corner: read_report(os.path.join(args.reports, f"sram_clock_{corner}.txt"), corner)
                   for corner in CORNERS}
        commit = args.commit or run_commit(args.run, args.runs)
        write_document(reports, args.run, commit, args.out)
    except (ReportError, OSError) as error:
        print(f"FAIL sram_clock: {error}")
        return 1
    print(f"sram_clock: wrote {args.out} from run {args.run} ({commit})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
